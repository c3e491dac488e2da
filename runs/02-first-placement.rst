First placement of the full design
==================================

``make place THREADS=8`` took the 123,120-cell netlist of run 01 through floorplan, scan swap,
power grid and timing-driven global placement with the scan stitch, repair and legalization (about
45 minutes, most of it in global placement and ``repair_design``).

Floorplan and scan, as the stages printed them::

  floorplan: cells 17612.3 um2, macros 5056.1 um2
  floorplan: die 169.344 x 267.840 um, core 165.024 x 263.520 um at (2.160 2.160)
  floorplan: utilization 52.13%, aspect 1.5969
  floorplan: M7 reservation 864 of 2579 core tracks (33.5%) in 8 bands of 108
  floorplan: pins west 832, east 307, south 122, north 0
  scan_swap: 29481 flops swapped for scan flops, SE on scan_en, SI left for the stitch
  place: chain  0 clk   1837 flops,   4705 um port to port
  place: chain 16 pclk    89 flops,    388 um port to port

The sixteen ``clk`` chains hold 1,837 flops each. The ``pclk`` domain has only 89 scan flops, so
its chain cannot be balanced with the others; the plan's 10% balance holds among the ``clk``
chains only.

The stage reported ``place: slow corner WNS -2525.8 ps, TNS -32880707.4 ps``. Reading the paths
(``place_paths.rpt``) gave three causes, none of them in the core logic:

* ``scan_en`` had its functional 500 ps input budget in the flow SDC. ``repair_design`` drove its
  29,481 SE pins through a chain of about 60 BUFx24 buffers, 2.9 ns long. The sign-off modes
  hold it at 0 (``func``) or time it at the 10 ns shift period (``shift``), so the flow SDC now
  gives it the shift period as a multicycle.
* ``scan_mode`` reached every register through the reset bypass in the reset synchronizer. It is
  a constant in both sign-off modes, and the flow SDC now leaves its paths untimed.
* The ready and valid outputs were gated by the synchronized core reset at the end of its
  29,000-load tree, and ``apb_pready`` by the APB reset's asynchronous arc, which the 943 ps bound
  on ``presetn`` can't cover against a 2 ns output delay.

With the two SDC changes, the same placed database timed again at the slow corner (4 threads):

===========================================  ==========  ==========
Path group                                   Worst       Endpoints failing
===========================================  ==========  ==========
clk, register to register                    +54.3 ps    0
clk, handshake outputs behind the reset      -248.0 ps   9 (dma_flush, cpl_valid, tcp_flush, cmd_ready, tcp_tx_tvalid, dma_wr_valid, dma_wr_req_valid, tcp_rx_tready, dma_rd_req_valid)
reset bound, presetn to apb_pready           -1236.2 ps  1
total negative slack                         -2316.6 ps
===========================================  ==========  ==========

The RTL fix followed: a second copy of the core reset synchronizer's last stage gates the eight
core handshakes and both flushes at the top, and ``apb_pready`` comes straight from its flop, which
the APB reset clears at the next edge. Run 03 places the result. The picture in ``runs/place.png``
is this run's placement density with the macros and the M7 bands.

Not checked in this run: hold, the fast corner, the SLVT share after repair, and congestion.

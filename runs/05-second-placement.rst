Second placement: timing met at placement
=========================================

The RTL and flow-SDC changes that run 02 called for (the port reset copy, ``apb_pready`` straight
from its flop, ``scan_en`` at the shift period and ``scan_mode`` untimed in the flow SDC) went
through ``make place THREADS=8`` from synthesis on (about 65 minutes). The stage printed::

  floorplan: utilization 52.25%, aspect 1.5969
  place: chain  0 clk   1844 flops,   4707 um port to port
  place: chain 16 pclk    89 flops,    388 um port to port
  place: cells 19988.5 um2 over 36839.5 um2 of rows, average 0.543, target density 0.64
  place: slow corner WNS -9.8 ps, TNS -18.9 ps

Two endpoints miss, both handshake outputs behind the reset (``cpl_valid`` -9.8 ps and
``dma_flush`` -9.1 ps): the path runs from the core reset synchronizer, placed near the south
edge, to the west edge. Every register-to-register path in ``clk`` meets. The target for this
stage was 5% of the period (-47 ps).

==========================  =============  =============
Figure                      Run 02         Run 05
==========================  =============  =============
WNS, slow corner            -2525.8 ps     -9.8 ps
TNS, slow corner            -32.9e6 ps     -18.9 ps
failing endpoints           about 29,500   2
cells after repair          n/a            122,887
SLVT share of cells         n/a            15.4%
==========================  =============  =============

Checks on the placed database: ``scripts/check_constraints.tcl`` printed ``check_constraints:
clean`` (no name that matches nothing, no unconstrained endpoint), and
``scripts/check_floorplan.tcl`` printed ``check_floorplan: clean`` (utilization at floorplan
52.25%, aspect 1.5969, pins west 832, east 307, south 122, 16 macros in their rows with keep-outs,
chains of 1,844 to 1,845 flops in ``clk`` and 89 in ``pclk``, 29,761 scan and test enables on
``scan_en``, signals up to M7, M7 reservation 33.5%).

The synthesized netlist of this run still has the port copy of the reset stage merged into the
main stage by Yosys (``rst_port`` is a buffer of ``rst``); the copy now sits in a module of its
own (``isoe_reset_stage``). A synthesis of the changed RTL into a scratch folder keeps it (one
``DFFASRHQNx1`` in ``isoe_reset_stage``, 123,392 cells in all); it has not been placed yet, so the
timing above is from the merged form.

``signoff run signoff/isoe.toml --early build/flow/place.odb -j 4`` gave SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passing in every mode and corner, in
about six and a half minutes::

  PASS  constrained  19 of 19 items passed, 376 s
        note: timed by set_max_delay alone, with no port budget: presetn, rst_n
  PASS  sdc          23 of 23 items passed, 379 s
  figures: timed_endpoints=1.1704e+05 exceptions=16 excepted_endpoints=340 max_delays_ns=0.943

``scripts/scan_flush.sh`` on this run's placed netlist (``place.v``, 128,604 instances, 29,595
scan flops, 166 clock gates) shifted a 1,877-bit pattern through every chain in Icarus, about 20
minutes::

  PASS chain  0 clk  length 1844 as reported, arrives true, 0 inverters on the path
  PASS chain 16 pclk length 89 as reported, arrives inverted, 0 inverters on the path
  17 chains passed, 0 failed

Not run at this stage: hold (no clock tree yet), the fast corner, congestion. The picture
``runs/place.png`` shows this run's placement density, the macros and the M7 bands.

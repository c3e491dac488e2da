Run 13: the third review's RTL through make signoff
===================================================

Run 13 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit a801619, with an empty
build folder. It carries the third review's fixes (T1, T2, T4 to T7), the redesigned power grid
and the synthesis that keeps the RTL's state encodings. Two files of the clone were replaced before
their stages ran, with the versions that later commits landed: ``flow/cts.tcl`` from db75fda (clock
buffers in front of early clock gates, since the first gate balance in a801619 did not converge)
and ``flow/final.tcl`` from the same commit (the layout picture without supply wires), and
``scripts/check_floorplan.tcl`` from 7bbfe50 (pin counts by nearest edge). Everything else is
a801619.

It is not a run of the final RTL. While it ran, the task-end model found a late receive exception
that a one-bit generation cannot stop (*Guanaco-ISOE design review*, section Third review, row
T8), and the fix, a tag that is not allocated again while a receive request names
it, came after this run's synthesis. Its synthesis also still mapped the small register arrays
early, which a later commit reverted for the rtl check.

Stages
------

===================  ==============================  =====================================
Stage                Run 09 (first-freeze RTL)       Run 13
===================  ==============================  =====================================
Synthesis            122,110 cells                   140,277 cells, 24,736.2 um2 with macros
Utilization          52.07% at floorplan             52.93% of the frozen outline
Placement WNS        +43.6 ps                        +12.9 ps (path group), +44.6 ps (clk)
Tree, before repair  setup -190.4 ps, hold TNS       setup -104.9 ps, hold TNS -33,620 ps
                     -50,177 ps (SS)                 (SS)
Hold buffers         15,633                          13,656
Clock gate balance   none                            88 buffers, gate groups -9.9 to +29.3 ps
                                                     from the ungated mean
Global route         WNS +9.8 ps, no overflow        WNS +10.1 ps, hold +9.3 ps (FF), no
                                                     overflow, M6 at 10.2%
Detailed route       0 markers, 6 iterations         0 markers after 50,978, 7,210, 5,335
                                                     and so on; a fresh checker run prints
                                                     675, which sign-off's routing check
                                                     leaves out
Final, extracted     setup +8.0 ps, hold +0.3 ps     setup -8.6 ps (SS), hold -1.3 ps (FF)
                     (FF)
clk register skew    87.6 ps (385.5 to 473.1)        70.7 ps (424.0 to 494.7), 1st to
                                                     99th percentile 52.6 ps
===================  ==============================  =====================================

Sign-off
--------

``signoff run signoff/isoe.toml -j 8 --record``, both modes::

  SIGNOFF FAIL isoe (not signed off): 21 passed; failed: crossings, ir, slack, clocks, record;
  open: rtl, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable only because the clone lay outside the project's usual place. The
``ir``, ``clocks`` and ``record`` checks failed only on pending rows under which nothing failed
any more: the power grid, the APB capture clock's leaf and the record are fixed. The goals passed,
the outline goals among them (die 48,871.2 um2, core aspect 1.6035).

==========================  ===============================  =================================
Item                        Run 09                           Run 13
==========================  ===============================  =================================
IR drop, VDD / VSS          8.78% / 8.42%                    2.06% / 1.93%
Power at TT                 156.5 mW                         160.8 mW
Clock slew at TT            71.9 ps on 6 pins (limit 60)     within the limit
Slew over 0.32 ns (SS)      5,370 pins, worst 16.74 ns       59 pins, worst 0.435 ns
Setup at SS                 +8.0 ps                          -8.6 ps, 25 endpoints
Hold                        +0.3 ps (FF)                     -1.6 ps (SS), -0.9 ps (FF), on
                                                             ``scan_in[0]`` into one SI pin
rtl check                   12 outputs, 4,106 registers      12 outputs, 385 registers
Crossings                   pass                             2 reset entries unmatched
Hold buffers                15,633                           13,656
==========================  ===============================  =================================

The crossings failed because synthesis named each reset synchronizer's second stage after its
output (``u_core_reset.q``) where the entries said ``stage2``; the entries name ``q`` since. The
``rtl`` figures are those of a synthesis that mapped the small register arrays early and let
equal flops merge (``r_bank[1]`` with ``r_address[7]`` of the descriptor group, and the
``skid_keep`` bits behind ``tcp_tx_tkeep``); synthesis now keeps every flop. The worst setup
path runs from the core reset's ``retime2`` through the APB window's write enables into the
window's word registers, whose clock gate's tree arrives about 70 ps before the launching leaf.

The voltage map is ``runs/ir-run13.png`` (VDD left, VSS right, green at no drop, red at 2.5%):
no cell row comes near the limit, and the worst points are at the macros.

Own checks
----------

==============================  ====================================================
Check                           Result
==============================  ====================================================
Scan shift, every chain         17 of 17 chains pass; both damaged copies fail
Clock skew between registers    fails its 60 ps aim at 70.7 ps; gated groups -25.9 to
                                +32.3 ps from the register mean, macros -74.1 to -18.8
Stage margins                   fail: 310, 69 and 39 ps needed against none, 20 and 10
Four-state reset check          passes, 5,235 samples; the damaged copy fails
Floorplan, pin, M7, SLVT        clean on the routed database: die and pin counts as
                                documented, 896 of 2,673 M7 tracks, SLVT 13.4%
==============================  ====================================================

Post-route ECO
--------------

The ECO stage of run 13 passed the routed database on unchanged, since it then handled only
shared tie nets. It was rewritten to repair timing and slew on the routed database and run again
by hand on a copy of run 13's ``droute.odb`` (``flow/eco.tcl`` of main, 10 threads). It first
extracts the database in a session of its own (``flow/eco_extract.tcl``), since extraction drops
the router's patches from the database that it runs on. The extracted slack equalled the final
stage's::

  eco: routed, slow setup WNS    -8.6 ps, TNS    -121.7 ps, hold WNS   -2.7 ps, TNS     -2.7 ps
  eco: routed, fast setup WNS   182.6 ps, TNS       0.0 ps, hold WNS   -1.3 ps, TNS     -2.1 ps
  eco: 59 pins over their slew limit

``repair_design`` then inserted 13 buffers in 9 nets, setup repair resized 6 cells (+5.9 ps
estimated) and hold repair inserted 16 buffers (+2.2 ps). Pin swaps, cloning and buffer removal
are left out, because they move loads between nets whose wires stay.

The first attempt also ran ``repair_tie_fanout`` on a database with no shared tie net, which
replaces every tie cell (4,966 new ones), and stopped on a stale instance handle; the call now
runs only where a tie net is shared. The second and third attempts reached detailed route and
stopped there on the same untouched pin::

  [ERROR DRT-1231] Pin u_rx_parser/h_bhs\[230\]$_DFF_P_/SE does not have access point

That flop's scan enable is net12492, a 38-pin branch of ``scan_en``, and the flop is not among
the cells that the repair changed. A fourth attempt gave every added or resized cell one clear
site on each side during legalization, as the stage does for new tie cells, and stopped on the
same pin. Keeping the wires of nets with more than eight pins among the new cells' neighbours
made no difference either. Both trial changes were taken out again, since neither helped. The
cause is not found. The remedies that have served elsewhere, removing the wires of the failing
pin's nets and routing again, or routing every net again along the kept guides, were not tried
for lack of time. So run 13's setup and hold misses stand. When its route fails, the stage now
passes the routed database on unrepaired, says so in its log, and sign-off then shows the misses.


Run 19: global route's second hold pass through make signoff
=============================================================

Run 19 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit b50e100 with an empty
build folder. Against run 18 it carries global route's second hold pass, which repairs hold again
on the legalized route, and a ``make signoff`` that runs the project's own checks beside the
signoff command. The pending list no longer has the two slew rows that run 18 left stale. Nothing
changed in the clone while it ran.

Stages
------

Synthesis, placement and the tree have the same inputs as in run 18. The tree's hold repair
inserted 14,318 buffers against run 18's 14,304, with the same slack after it.
Global route's first repair left 1.3 ps of hold slack at FF, and the second pass took it to the
10 ps target with 13 more buffers::

  groute: after the first repair, fast setup WNS   207.0 ps, TNS        0.0 ps, hold WNS    1.3 ps, TNS      0.0 ps
  [INFO RSZ-0032] Inserted 13 hold buffers.
  groute: fast setup WNS   207.0 ps, TNS        0.0 ps, hold WNS   10.0 ps, TNS      0.0 ps

===================  ==================================  =================================
Stage                Run 18                              Run 19
===================  ==================================  =================================
Synthesis            141,831 cells and 16 macros         the same
Placement WNS        +3.0 ps                             +3.0 ps
Tree, after repair   setup +23.4 ps (SS), hold -2.6 ps   setup +23.4 ps (SS), hold -2.6 ps
                     (FF), 14,304 hold buffers           (FF), 14,318 hold buffers
Global route         WNS +36.4 ps, hold +4.9 ps (FF),    WNS +36.3 ps, hold +10.0 ps (FF),
                     1,801 hold buffers, 65 slew         1,819 and 13 hold buffers, 55 slew
                     buffers in 40 nets, no overflow     buffers in 34 nets, no overflow,
                                                         172,525 instances
Detailed route       0 markers after 9 iterations        0 markers after 6 iterations
                                                         (36,156, 7,397, 5,900, 237, 9, 0);
                                                         the router's checker printed 714
ECO                  nothing to repair                   2 swaps for hold; the hold miss
                                                         stands, buffering is off
Final, extracted     setup +45.4 ps (SS), hold +0.1 ps   setup +30.4 ps (SS), hold -0.02 ps
                     (FF), +3.3 ps (SS)                  (FF), +2.1 ps (SS)
===================  ==================================  =================================

Hold at FF
----------

The second pass did not carry through detailed route. After extraction one scan path misses hold
at FF by 0.02 ps, in the flow's constraints with ``scan_en`` free::

  final: fast setup WNS   213.6 ps, TNS        0.0 ps, hold WNS   -0.0 ps, TNS     -0.0 ps

  Startpoint: u_rx_place/hold_valid$_SDFFE_PP0P_
  Endpoint: u_dau/u_sg/client_port[0].address[5]$_DFF_P_
     5    5.9   36.4   41.1  286.5 v u_rx_place/hold_valid$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.9    6.5   16.5  303.1 v hold26999/Y (BUFx2_ASAP7_75t_L)
                 6.5    0.1  303.2 v u_dau/u_sg/client_port[0].address[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                               0.0   slack (VIOLATED)

The launch clock comes down the ungated register tree behind its delay buffers, and the capture
clock comes through the SG port's clock gate, so the check sits across two branches of the tree.
That endpoint had +11.1 ps at global route. Comparing each endpoint's hold slack at FF from global
route's estimate with the extracted one, the 586 endpoints that ended within 10 ps of a miss had
lost up to 14.0 ps from global route (99th percentile 11.1 ps, median 4.4 ps)::

  14.02 u_rx_place/cplq_data[34]$_DFF_P_/D          groute 15.57  final  1.55
  11.08 u_dau/u_sg/client_port[0].address[5]$_DFF_P_/SI  groute 11.06  final -0.02

So global route's 10 ps target does not cover the hold loss to extraction, just as its setup
target had to be derived from the setup loss. The post-route ECO found the miss, but its swaps
cannot slow a path that is already LVT, and its buffering stays off while its route stops with
DRT-1231 (below). The fix for the next run is a hold target at global route that covers the loss
(``GROUTE_HOLD_MARGIN``, 15 ps).

Sign-off
--------

``signoff run signoff/isoe.toml -j 8 --record``, both modes, with the own checks beside it::

  SIGNOFF FAIL isoe (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one failed check is ``slack``, on hold at FF in both modes by 0.018 ps, on the path above::

  fail hold/func/FF: -1.8e-05 ns (at least 0), u_rx_place/hold_valid$_SDFFE_PP0P_/QN to u_dau/u_sg/client_port[0].address[5]$_DFF_P_/SI; 1 of 62866 endpoints miss, by 1.8e-05 ns in all
  fail hold/shift/FF: -1.8e-05 ns (at least 0), u_rx_place/hold_valid$_SDFFE_PP0P_/QN to u_dau/u_sg/client_port[0].address[5]$_DFF_P_/SI; 1 of 62853 endpoints miss, by 1.8e-05 ns in all

Both are now rows of ``signoff/pending``. With the two slew rows gone, ``electrical`` and
``clocks`` passed 13 of 13 and 16 of 16 items, as they did when run again on run 18's database.
The sign-off step took 112 (run 18: 93) minutes, with the own checks and a global-route trial on
the same machine.

==========================  ===============================  =================================
Item                        Run 18                           Run 19
==========================  ===============================  =================================
Setup at SS                 +45.4 ps                         +30.4 ps (``func``), +648.8 ps
                                                             (``shift``)
Hold                        +3.3 ps (SS), +0.1 ps (FF)       +2.8 ps (SS), -0.018 ps (FF)
Port registers from mean    17.7 ps (limit 47.2)             18.0 ps
rtl, equiv                  pass                             pass
gatesim                     24 of 24                         24 of 24
Slew over 0.32 ns           none, worst 0.288 ns at SS       none, worst 0.305 ns at SS
Clock slew at TT            44.5 ps                          44.8 ps
IR drop                     2.06% VDD, 1.93% VSS             2.06% VDD, 1.93% VSS
Power at TT                 161.6 mW                         161.6 mW
Coverage                    98.8% lines, 98.05% branches     98.8% lines, 98.05% branches
Mutants                     30 of 30, 18 of 20               30 of 30, 18 of 20
Goals                       6 of 6                           6 of 6 (transmit header 9.7
                                                             cycles, receive 8)
==========================  ===============================  =================================

Setup lost 15 ps against run 18. The worst setup endpoint is now the clock-gate enable
``u_rx_place/u_ahead_gate/u_icg/ENA``, where run 18's was ``u_dau/u_r2t/client_port[1].u_gate``.
Run 19's placement and tree have the same inputs and thread count as run 18's but not quite
the same result: the placed databases differ in their bytes, the tree's hold TNS before repair
differs by 2.7 ps and its repair added 14,318 buffers against 14,304. So after placement the two
runs are not a controlled pair.

Own checks
----------

The own checks ran beside the sign-off command for the first time, and that went wrong at
``check-final``. ``scripts/signoff.sh`` gave the checks half the build's thread count, and the
stamps of the floorplan, scan swap, power grid and placement stages carry the count. So
``make check-final THREADS=4`` found those stages' inputs changed, rebuilt the first three and
deleted the placed database before placement was stopped by hand 27 minutes in; the next check's
``make margins`` started on the floorplan again and was stopped too. The routed, extracted and
final files were not touched, and sign-off, which reads the synthesized netlist and the final
database and GDS, ran on. ``scripts/signoff.sh`` now passes the build's count to every make
call. The floorplan was rebuilt by its own stage script, and the checks left were run by hand
from the scripts that their make targets call, with the build's settings. So the step count at
the end of ``scripts/signoff.sh`` does not stand for this run.

==============================  ====================================================
Check                           Result
==============================  ====================================================
Scan shift, every chain         17 of 17 chains pass; the damaged copies fail
                                (through make, before the fault)
Four-state reset check          passes, 5,235 samples; the damaged copy fails
                                (through make, before the fault)
Floorplan, pin, M7, SLVT        clean (by hand): die 175.392 x 278.640 um, pins west
                                833, east 307, south 122, M7 896 of 2,673 tracks
                                (33.5%), SLVT 13.0% (21,085 of 161,709 cells)
Stage margins                   fail (by hand): placement needs 273 ps and applies
                                none; the tree needs 70 against 74 and global route
                                32 against 51, both covered
Clock skew between registers    fails its 60 ps aim at 60.2 ps (434.1 to 494.3 ps,
                                by hand); the damaged copy fails as it must
Hand-off views                  written (by hand): GDS, LEF, Liberty for SS and FF,
                                netlist, SPEF and both modes' SDC
==============================  ====================================================

The stage margins::

  place   worst u_rx_place/u_ahead_gate/u_icg/ENA  loss 175.5  near 272.9 at u_dau/u_desc/client_port[0].u_gate/u_icg/ENA  needed 273  none
  cts     worst u_rx_place/u_ahead_gate/u_icg/ENA  loss  44.4  near  69.1 at u_cmd_mgr/sg_used[81]                         needed  70  74 covers
  groute  worst u_rx_place/u_ahead_gate/u_icg/ENA  loss  27.5  near  31.6 at u_apb_regs/g_word[3].data_q[11]              needed  32  51 covers

(columns of ``scripts/stage_margins.py`` shortened). The clock skew::

  clock_skew: 32242 clk registers at final, arrival 434.1 to 494.3 ps, mean 458.0 ps, skew 60.2 ps
  clock_skew: 1st to 99th percentile 439.3 to 481.5 ps
  clock_skew: 170 gated groups, means -17.1 to 27.0 ps from the register mean
  clock_skew: FAIL skew 60.2 ps between clk registers, aim 60 ps

The span is again set by ``u_dau/u_desc/client_port[1].data[121]``, now at 494.3 ps, 4.5 ps after
the next register (``client_port[1].mask[69]`` at 489.8 ps). The earliest registers are now
ungated ones of builder 0 at 434.1 ps. Without that one register the span is 55.7 ps. It sits
50 um from its leaf buffer and 5.5 um from a leaf buffer of the same depth, which is the case the
clock tree's stray-register move (on main after this run) takes.

DRT-1231
--------

The post-route ECO's buffering has been off since run 13, because its route stopped with
DRT-1231 on a pin that the repair had not touched. It was reproduced on run 18's routed database
with the stage's buffering forced on: 95 hold buffers to a 6 ps target, 403 neighbouring nets
without their wires, and detailed route stopped 12 minutes into its first iteration::

  [ERROR DRT-1231] Pin u_dau/u_desc/lane\[0\].u_lane/m_mask\[50\]$_DFF_P_/SE does not have access point

The flop, its row neighbours within 12 um and its scan-enable net (``net1515``, 35 pins) are the
same in the routed and the repaired database, apart from fill, and ``net1515`` kept its wires. So
the router stopped on a pin of a net that it was not asked to route, when a worker took that net
up again near a DRC marker. Pin access alone on the repaired database gives every signal pin a
preferred access point. The routed database stores one for every signal pin (565,717), and the
repaired database lacks them only for the 190 pins of the 95 new buffers. The ECO's route runs pin
access again, whose patterns span whole rows, so an unchanged pin can get an access point that
its kept wires do not reach. That is the likely cause, and it is not yet shown. The next probe
routes the repaired database with ``detailed_route -no_pin_access`` after access points are made
for the new cells alone. Each probe needs about 32 GB for 45 minutes and could not run beside
this run's detailed route or sign-off.

Not run or not checked
----------------------

- The hold miss stands in this run. The hold target for global route (``GROUTE_HOLD_MARGIN``,
  15 ps) is not yet on main. A global-route trial of it on the tree with the stray-register move,
  at seven threads, found 5,754 endpoints under the new target and had not finished its hold
  repair when this record was written, so its buffer count and setup cost are not known.
- Five own checks (floorplan, stage margins, clock skew and its damaged copy, views) ran by hand
  after the fault above, from the same scripts and settings as their make targets, and not
  through ``make signoff``. The step count that ``scripts/signoff.sh`` printed (``1 passed, 2
  failed``) counts them as one failure.
- The clock tree change on main (stray registers, late gates) is not in this run.

First full pass to GDS and sign-off
===================================

Run 09 took the first-freeze RTL from synthesis to GDS and through ``make signoff`` in a fresh
clone with an empty build folder, at ``THREADS=8``. The clone was at commit a4b82dc, which differs
from the first freeze only in the clock trunk rule (double spacing, default width). The post-route
ECO stage (commit 92edc77) was added to that clone after the first verdict, and is described
below. The review fixes and the second RTL freeze landed in main while the run went on, so none of
the figures here are of the frozen RTL.

Detailed route
--------------

Run 08 had stalled at 150 to 300 Rect Only markers on M4 and M5, where the double-width trunk
wires met default vias. With the trunk rule at default width and double spacing, the router
converged in six iterations and 53 minutes::

  iteration   markers   time
  0           43,750    16:06
  1            6,516    17:05
  2            4,550    13:12
  3              159     6:06
  4                2     0:35
  5                0     0:01

Wire length is 1.119 m (M2 158 mm, M3 412 mm, M4 269 mm, M5 211 mm, M6 39 mm, M7 29 mm), with
1,529,112 vias. A fresh ``drt::check_drc`` on the whole die still printed 578 markers (353
Lef58EolKeepOut, 81 corner spacing, 76 metal spacing), all at its own tile edges. Sign-off's routing
check, which leaves those out, passed 6 of 6 items, and its DRC deck passed too.

Stages before it
----------------

==============================  =========================================================
Stage                           Result (slow corner unless named)
==============================  =========================================================
Placement                       WNS +43.6 ps, TNS 0
Clock tree                      clk skew 149.5 ps at SS (latency 344 to 494 ps), 99.6 ps at
                                FF; macros -27.9 to +33.2 ps from the register mean; 3,146 of
                                29,595 scan paths change leaf; 15,633 hold buffers; after
                                repair WNS +12.2 ps, FF hold -12.5 ps
Global route                    no overflow (M2 51%, M3 55%, M4 36%, M5 31%, M6 8%, M7 9%);
                                WNS +9.8 ps, hold +9.8 ps at FF; 151,429 instances
Final, OpenRCX per corner       WNS +8.0 ps, hold +12.8 ps at SS and +0.3 ps at FF; clk skew
                                159.6 ps at SS
==============================  =========================================================

Sign-off
--------

``make signoff`` ran ``signoff run signoff/isoe.toml -j 8`` on the final database, both modes::

  SIGNOFF FAIL isoe (not signed off): 22 passed; failed: rtl, ir, clocks, electrical, record;
  open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Slack passed all 39 items (setup and hold in ``func`` and ``shift`` at every corner), with
``setup_slack_ns`` 0.008 and ``hold_slack_ns`` 0.0003. The port registers lay inside the clocks
check's window. Bench, coverage, mutants, gate simulation, equivalence, structure, crossings,
placement, macros, grid, routing, DRC, LVS, parasitics, corners, power, SDC, constraints and
exceptions passed. Power at TT over the workload is 156.5 mW.

The misses:

electrical
  ``slew/func/SS: 5370 pins over; worst u_tx_sched/_13100_/A 16.74 ns (at most 0.32)``. One
  ``TIELOx1`` drove 1,451 buffers that feed constant mask bits of the DAU requests, and 19 more tie
  cells did the same on a smaller scale. Repair leaves tie nets alone. Placement now removes those
  buffers and gives every constant input its own tie cell (``repair_tie_fanout``), and the ECO
  stage does the same on the routed database.
ir
  ``drop/VDD: 8.7769 % (at most 2.5), 61.4 mV at u_dau/u_r2t_lane1/u_macro`` and ``drop/VSS:
  8.4226 %, 59 mV at u_dau/u_desc_lane0_bank0/u_macro``. The worst nodes are the macros at the
  corners of both rows, and the standard-cell rows beside them at the core's west and east edges
  drop 46 mV. The average drop is 6.2 mV, so the grid is weak where the macro rows meet the core
  edges, not everywhere. The power grid needs more straps and vias there; not yet changed.
clocks
  ``slew/func/TT: 71.935 ps (at most 60), u_apb_regs/write_c$_DFF_P_/CLK; 6 of 29612 pins over``,
  on the leaf of the gated APB capture clock (``clknet_2_2_0_u_apb_regs/capture_clock``, a
  ``BUFx12`` driving ten flops and a dummy load). Not yet repaired.
rtl
  ``12 of 629 outputs differ from the RTL`` (``tcp_tx_tkeep`` bits) and ``4106 of 29574
  registers' next states differ``, while ``equiv`` proved the final netlist equal to the
  synthesized one. The cause is under investigation.
record
  ``runs/signoff.csv`` did not exist yet.

Post-route ECO
--------------

The electrical miss was to be fixed on the routed database by the new ECO stage
(``flow/eco.tcl``): remove the 2,909 buffers on the 20 shared tie nets, give each constant input a
tie cell of its own, legalize only the new cells and route the changed nets again. It did not
complete. Three attempts stopped at the first iteration of detailed route, about 15 minutes in::

  [ERROR DRT-1231] Pin u_dau/u_desc/lane\[3\].u_lane/prev_mask\[42\]$_DFF_P_/SE does not have access point

The pin is on a flop that the ECO did not touch. The second attempt also took the wires off the
3,980 nets of every cell beside a new tie cell, and the third kept one site clear on each side of
the tie cells (1,442 nets rewired); both stopped on the same pin. The cause is not found. The fix
stands in the placement stage instead, which run 10 exercised (4,898 tie cells, one per constant
input), and the ECO stage now passes such a database on unchanged.

Own checks
----------

The scan flush through every chain of the final netlist passed in the ``make signoff`` run::

  PASS chain 16 pclk length 89 as reported, arrives inverted, 0 inverters on the path
  17 chains passed, 0 failed

That run was stopped during ``scan-flush-broken`` to try the ECO, so the other own checks were run
afterwards on the same final database, each with its own make target.

=================================  ======================================================
Own check                          Result on run 09's final database
=================================  ======================================================
``make reset-check``               passed; ``reset-check-broken`` failed as it must
``make scan-flush-broken``         both damaged copies (cut, swapped) failed as they must
``make check-final``               clean: utilization 52.07% at floorplan, aspect 1.601, pins
                                   west 832, east 307, south 122, M7 864 of 2,572 tracks
                                   (33.6%), SLVT 13.6% (19,867 of 145,711 cells), chains of
                                   1,844 or 1,845 flops and 89, signals up to M7
``make margins``                   see below
``make rc-fit``                    failed: 11.6% of 36,571 arcs above 20 ps within 10%
                                   (bar 90%; the kit's figures give 7.9%)
``make views``                     GDS, LEF, Liberty for SS and FF (each corner in its own
                                   session), netlist, SPEF and SDC written
=================================  ======================================================

Stage margins (``scripts/stage_margins.py``, slow corner, against the extracted final slack)::

  stage   endpoints  unmatched  margin_ps  needed_ps  dependent  worst_endpoint                                    final_slack_ps  its_loss_ps  flow_margin
  place   58526      30261      655        0          0          u_dau/u_desc/lane[2].u_lane/r_mask[17]$_DFF_P_/D  8.0             231.2        none
  cts     58526      30261      108        11         4          u_dau/u_desc/lane[2].u_lane/r_mask[17]$_DFF_P_/D  8.0             68.6         20 covers
  groute  58526      30261      70         1          2          u_dau/u_desc/lane[2].u_lane/r_mask[17]$_DFF_P_/D  8.0             24.9         10 covers

The largest loss at placement (655 ps) is on scan inputs whose chain neighbour changed with the
restitch after the tree, and those endpoints keep a large slack. The margins that the flow gives
(20 ps at the tree, 10 at global route) cover the loss of every endpoint that depends on them, but
not the loss of the worst final endpoint itself (68.6 and 24.9 ps), and placement has no margin of
its own while that endpoint lost 231.2 ps from it, mostly clock skew that placement does not see.
Which of the two readings the requirement's margin means is not settled yet, so the margins stay
open. The 30,261 unmatched endpoints are the scan inputs and hold-buffered pins whose names change
between stages.

The RC fit misses its bar by far. Per-layer resistance and capacitance alone place only 11.6% of
arcs within 10%, so the estimate's error is not in the per-layer figures; that needs reading before
another fit.


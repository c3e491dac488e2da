First full pass to GDS and sign-off
===================================

Run 09 took the first-freeze RTL from synthesis to GDS and through ``make signoff`` in a fresh
clone with an empty build folder, at ``THREADS=8``. The clone was at commit a4b82dc, which differs
from the first freeze only in the clock trunk rule (double spacing, default width). The post-route
ECO stage (commit a3e789f) was added to that clone after the first verdict, and is described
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

The project's own checks followed in the same ``make signoff`` run (below).

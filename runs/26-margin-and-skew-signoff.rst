Runs 25 to 27: the block signed off
===================================

Run 26 is the first run in which the signoff command and every one of the project's own checks
pass: ``SIGNOFF PASS`` in both modes with the lock checked, and ``11 passed, 0 failed`` from
``make signoff``. Against run 24 it adds three changes to the flow and new checks in the bench:

* placement moves each clock gate to the centre of its registers before its repair (1f6aea1);
* placement repairs setup to 140 ps instead of 120 ps (3a02052);
* the post-route ECO swaps the clock buffer above the latest ``clk`` registers to SLVT when they
  come more than 55 ps after the earliest (47cfe21);
* the bench checks every aborted completion in full and has two new phases (699949f).

Run 25
------

Run 25 was ``make signoff THREADS=8 RECORD=1`` in a fresh clone of d06ffa3, which had the gate
move alone. Its placement ended with exactly the trial's figures in
runs/24-port-model-signoff.rst (WNS +28.1 ps, 170 gates moved up to 70.7 um, 627 cells resized
and 54 buffers inserted), and its slack file held the same 63,560 endpoints with the same slack,
line for line once sorted. The trial's back-end stages ran on the same eight threads, so run 25
would have repeated the trial's 127 ps at placement against the 120 ps margin. It was stopped in
the tree stage to free the machine for run 26.

How run 26 was made
-------------------

``make groute THREADS=8`` ran first in a fresh clone of ec1fca6 (placement margin 140 ps), with an
empty build folder. Before it finished, the clone was moved on to 699949f, which adds the ECO's
skew swaps, their description and the bench's new checks and changes no input of the stages up to
global route. ``make signoff THREADS=8 RECORD=1`` then ran in that clone. Its content stamps found
the floorplan, placement, tree and global route up to date and went on from detailed route. The
clone sat beside the project's lock folder, so the ``lock`` check ran.

Stages
------

::

  place: 170 clock gates moved to the centre of their registers, up to 70.7 um
  place: slow corner WNS 28.1 ps, TNS 0.0 ps
  cts: before repair, slow setup WNS    10.2 ps, TNS        0.0 ps, hold WNS  -48.6 ps, TNS -29307.9 ps
  cts: slow setup WNS    23.9 ps, TNS        0.0 ps, hold WNS   15.1 ps, TNS      0.0 ps
  cts: fast setup WNS   225.5 ps, TNS        0.0 ps, hold WNS    1.5 ps, TNS      0.0 ps
  groute: slow setup WNS    25.6 ps, TNS        0.0 ps, hold WNS   13.9 ps, TNS      0.0 ps
  groute: fast setup WNS   248.6 ps, TNS        0.0 ps, hold WNS   10.0 ps, TNS      0.0 ps
  groute: routed with no overflow, 171826 instances
  eco: routed, fast setup WNS   252.4 ps, TNS       0.0 ps, hold WNS   -0.3 ps, TNS     -0.3 ps
  eco: routed, clk registers at 428.7 to 485.6 ps, skew 56.9 ps against 55 ps
  eco: threshold-voltage swaps in place, 0 for setup, 1 for hold, 8 clock buffers for hold, 1 for skew, 0 for slew
  eco: after swaps, fast setup WNS   252.4 ps, TNS       0.0 ps, hold WNS    2.1 ps, TNS      0.0 ps
  eco: after swaps, clk registers at 428.7 to 482.4 ps, skew 53.7 ps against 55 ps
  final: slow setup WNS    48.7 ps, TNS        0.0 ps, hold WNS   10.9 ps, TNS      0.0 ps
  final: fast setup WNS   252.4 ps, TNS        0.0 ps, hold WNS    2.1 ps, TNS      0.0 ps

With the 140 ps target, placement's repair started from 1,269 endpoints under it (1,010 under
120 ps in run 25), resized 959 cells and inserted 70 buffers (627 and 54). Its worst endpoint
stayed at +28.1 ps, since the repair can't take the ``cpl_valid`` port path further. Detailed route
ended with 0 markers after 8 iterations in 46.7 minutes. The routed database missed hold at FF by
0.3 ps, and its clock skew was above the ECO's 55 ps, so the ECO's swaps ran. The one skew swap
was ``clkbuf_leaf_5_u_dau/u_conn/client_port[0].port_clock``, 56.7 ps after the earliest register.

=========================================  ====================  ====================
                                           Run 24                Run 26
=========================================  ====================  ====================
Placement WNS                              +28.1 ps              +28.1 ps
Tree, setup before repair (SS)             +1.7 ps               +10.2 ps
Tree, setup after repair (SS)              +23.6 ps              +23.9 ps
Hold buffers, tree and global route        12,809, 1,963, 10     13,381, 1,942, 6
Global route, setup (SS) and hold (FF)     +19.5 ps, +10.0 ps    +25.6 ps, +10.0 ps
Instances after global route               171,259               171,826
Routed, setup (SS) and hold (FF)           +36.6 ps, +0.4 ps     +48.7 ps, -0.3 ps
ECO                                        nothing to repair     1 cell and 9 clock
                                                                 buffers to SLVT
Final, setup (SS) and hold (FF)            +36.6 ps, +0.4 ps     +48.7 ps, +2.1 ps
=========================================  ====================  ====================

Sign-off
--------

``signoff run signoff/isoe.toml -j 8 --record``, both modes, with the own checks beside it::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 119 s
  PASS  gatesim      24 of 24 items passed, 1182 s
  PASS  ir           2 of 2 items passed, 1372 s
  PASS  mutants      2 of 2 items passed, 1543 s
  PASS  rtl          7 of 7 items passed, 1732 s
  SIGNOFF PASS isoe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup ``setup_slack_ns=0.048704``, hold ``hold_slack_ns=0.002111``, power 161.51 mW
(``runs/signoff.csv``). IR drop was 2.06% on VDD and 1.93% on VSS. The mutants were caught 30 of 30
and 18 of 20, and 103 and 106 still survive (runs/04-mutants.rst).

==============================  ====================================================
Own check                       Result
==============================  ====================================================
Scan shift, every chain         17 chains passed, 0 failed; the damaged copy fails
Four-state reset check          passes, 5,235 samples; the damaged copy fails
Floorplan, pin, M7, SLVT        clean: M7 896 of 2,673 tracks (33.5%), SLVT 13.5%
                                (21,722 of 161,010 cells)
Clock skew between registers    53.7 ps (428.7 to 482.4 ps) against the 60 ps aim;
                                the damaged copy fails
Stage margins                   cover every stage: placement 93 ps needed against
                                140, the tree 84 against 90, global route 27 against 60
Hand-off views                  written
==============================  ====================================================

Stage margins
-------------

``scripts/stage_margins.py`` on the final stage's extracted slack::

  place   worst u_rx_parser/u_data/u_queue/g_entry[1].u_gate/u_icg/ENA  loss -10.2  near 92.4 at u_rx_parser/k_received[18]$_DFF_P_/D          needed 93  140 covers
  cts     worst u_rx_parser/u_data/u_queue/g_entry[1].u_gate/u_icg/ENA  loss -24.8  near 84.0 at u_rx_parser/k_received[18]$_DFF_P_/D          needed 84   90 covers
  groute  worst u_rx_parser/u_data/u_queue/g_entry[1].u_gate/u_icg/ENA  loss -23.1  near 26.2 at u_apb_regs/g_word[6].data_q[13]$_DFF_P_/D  needed 27   60 covers

(columns shortened; 338 endpoints within 50 ps of the worst, +48.7 ps). The ``h_end`` registers
that needed 127 ps in the trial end more than 50 ps above the worst here, so they no longer count.
The tree's margin is the tightest: 84 ps needed against 90 ps, at an endpoint that lost 67.6 ps
from the tree in run 24 as well.

Run 27: the release commit
--------------------------

Run 27 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of the tag v1.1 (f551848), which
adds only documents, records and the pending list to 699949f, with an empty build folder and the
lock beside it, in one call. Its placement, tree and global-route slack files and the router's
marker counts matched run 26's, and it ended with the same figures::

  eco: threshold-voltage swaps in place, 0 for setup, 1 for hold, 8 clock buffers for hold, 1 for skew, 0 for slew
  final: slow setup WNS    48.7 ps, TNS        0.0 ps, hold WNS   10.9 ps, TNS      0.0 ps
  final: fast setup WNS   252.4 ps, TNS        0.0 ps, hold WNS    2.1 ps, TNS      0.0 ps
  clock_skew: pass, skew 53.7 ps within 60 ps
  stage_margins: every stage's margin covers its loss
  SIGNOFF PASS isoe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  11 passed, 0 failed

The ``runs/signoff.csv`` that it wrote is identical to run 26's, so the file stays as committed.

What stays open
---------------

* ``rc_fit`` stays in ``signoff/pending`` at 27.7% after three attempts (runs/11-rc-fit.rst).
* Hold at FF is met by 2.1 ps, and the ECO acts only on a miss or a skew above 55 ps.
* The ECO's buffering stays off while its route stops with DRT-1231, which was not probed here.
* The tree's margin covers its loss by 6 ps only.

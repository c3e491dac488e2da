Run 24: the complete flow with placement's clock-gate and port models
=====================================================================

Run 24 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit c6a4e54 with an empty
build folder. It is the first complete run in which placement times the clock gates with their
fitted insertion delay and the core ports with what the tree adds to their paths, and repairs
setup to its 120 ps margin. Against run 21, the last complete run, it adds both models and
nothing else that changes a figure. The clone sat beside the project's lock folder, so the
``lock`` check ran.

The command signs it: ``SIGNOFF PASS`` in both modes with the lock checked, setup +36.6 ps and
hold +0.29 ps. Two of the project's own checks fail, so the block is still not signed off.
Placement's stage margin needs 162 ps against the 120 ps that the flow applies, and the clock skew
between ``clk`` registers is 65.4 ps against the 60 ps aim.

Stages of run 24
----------------

Placement and the tree gave exactly the figures of the four-thread trial in
runs/23-port-model.rst::

  place: clock-gate latency model on 170 gates, 81.4 to 151.6 ps before their registers
  place: port model adds 98.1 ps to the core input budgets and 52.1 ps to the output budgets
  place: slow corner WNS 28.1 ps, TNS 0.0 ps
  cts: before repair, slow setup WNS     1.7 ps, TNS        0.0 ps, hold WNS  -48.2 ps, TNS -28868.2 ps
  cts: slow setup WNS    23.6 ps, TNS        0.0 ps, hold WNS   16.4 ps, TNS      0.0 ps
  cts: fast setup WNS   225.5 ps, TNS        0.0 ps, hold WNS    1.4 ps, TNS      0.0 ps
  groute: slow setup WNS    19.5 ps, TNS        0.0 ps, hold WNS   15.8 ps, TNS      0.0 ps
  groute: fast setup WNS   236.0 ps, TNS        0.0 ps, hold WNS   10.0 ps, TNS      0.0 ps
  groute: routed with no overflow, 171259 instances

====================  ====================================  ====================================
Stage                 Run 21 (no model)                     Run 24 (gate and port models)
====================  ====================================  ====================================
Placement             WNS +3.0 ps, no margin                WNS +28.1 ps with both models
Tree, before repair   setup -111.4 ps (SS)                  setup +1.7 ps (SS)
Tree, after repair    setup +26.2 ps, hold -2.6 ps (FF),    setup +23.6 ps, hold +1.4 ps (FF),
                      14,326 hold buffers                   12,809 hold buffers
Global route          setup +36.3 ps, hold +10.0 ps (FF),   setup +19.5 ps, hold +10.0 ps (FF),
                      1,567 and 10 hold buffers,            1,963 and 10 hold buffers,
                      172,315 instances, no overflow        171,259 instances, no overflow
Detailed route        0 markers after 7 iterations          0 markers after 8 iterations,
                                                            48 minutes
Routed, before ECO    setup +50.6 ps, hold -2.5 ps (FF)     setup +36.6 ps, hold +0.4 ps (FF)
ECO                   16 clock-buffer swaps                 nothing to repair
Final, extracted      setup +50.6 ps, hold +2.1 ps          setup +36.6 ps, hold +0.4 ps
====================  ====================================  ====================================

Read against global route's slack (``scripts/stage_margins.py`` with global route's file in the
place of the final one), placement had lost at most 111 ps among the 69 endpoints within 50 ps of
global route's worst, at ``u_tx_sched/u_read/u_tag_gate/u_icg/ENA``, and the tree 68 ps. In
run 23, with the gate model alone, ``u_rx_place/u_out_gate/u_icg/ENA`` had lost 146.3 ps from
placement to global route.

Sign-off
--------

``signoff run signoff/isoe.toml -j 8 --record``, both modes, with the own checks beside it::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        39 of 39 items passed, 971 s
  PASS  rtl          7 of 7 items passed, 1970 s
  PASS  routing      6 of 6 items passed, 3232 s
  SIGNOFF PASS isoe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup ``setup_slack_ns=0.036552``, hold ``hold_slack_ns=0.000289``, power 161.47 mW
(``runs/signoff.csv``). Hold at FF is met by 0.29 ps. The flow's own final timing gave +0.4 ps,
so the ECO found nothing to repair, since it acts only on a miss.

==============================  ====================================================
Own check                       Result
==============================  ====================================================
Scan shift, every chain         17 chains passed, 0 failed; the damaged copy fails
Four-state reset check          passes, 5,235 samples; the damaged copy fails
Floorplan, pin, M7, SLVT        clean: M7 896 of 2,673 tracks (33.5%), SLVT 13.4%
                                (21,474 of 160,443 cells)
Clock skew between registers    fails at 65.4 ps against the 60 ps aim (run 21:
                                54.3 ps); the damaged copy fails
Stage margins                   fail at placement: 162 ps needed against 120; the
                                tree 68 against 90, global route 50 against 60
Hand-off views                  written
==============================  ====================================================

``make signoff`` ends with ``9 passed, 2 failed``.

Stage margins
-------------

``scripts/stage_margins.py`` on the final stage's extracted slack::

  place   worst u_rx_parser/u_data/u_queue/u_head_gate/u_icg/ENA  loss  52.8  near 161.7 at u_dau/u_desc/client_port[3].u_gate/u_icg/ENA  needed 162  120 short
  cts     worst u_rx_parser/u_data/u_queue/u_head_gate/u_icg/ENA  loss -12.9  near  67.6 at u_rx_parser/k_received[18]$_DFF_P_/D          needed  68   90 covers
  groute  worst u_rx_parser/u_data/u_queue/u_head_gate/u_icg/ENA  loss -17.1  near  49.7 at u_apb_regs/read_data_c[13]$_DFFE_PP_/D        needed  50   60 covers

(columns shortened; 291 endpoints within 50 ps of the worst). The models took placement's needed
margin from run 21's 274 ps to 162 ps, and the clock gates' enables are still where it is lost.
The path into ``u_dau/u_desc/client_port[3].u_gate/u_icg/ENA`` starts at the core reset's retiming
register and runs through the reset fan-out, ``u_cpl`` and a last ``AO21x1`` into the gate.
Placement and sign-off read it as follows::

  placement  482.2 arrival, ideal clock; gate clock -151.6 ps (model); AO21x1 drives 0.5 fF, 21.7 ps
  sign-off   launch clock 448.8 ps, data 585.1 ps; gate clock 245.4 ps; AO21x1 drives 13.5 fF, 86.3 ps
             with a 172 ps slew into ENA, setup time 57.2 ps against 41.7 ps

Of the 161.7 ps, 102.9 ps is data path and most of that is the last net, which grew from 0.5 to
13.5 fF. The gate had moved: the tree builder puts every clock gate at the centre of the bounding
box of its registers (169 of the 170 gates moved by more than 5 um, up to 71.9 um, and each ended
within 1 um of that centre), so the enable net that placement timed and repaired short became up to
70 um long after it. The clock gave 51.8 ps more (the gate 28 ps earlier than the model gives for
527 registers, the launch register 24 ps after the register mean), and the slower enable added
15.5 ps of setup time.

Trial: clock gates at their registers at placement
--------------------------------------------------

Placement now moves each clock gate to the centre of the bounding box of its registers, as the
tree builder would, after global placement and before its repair (``flow/place.tcl``, branch
``gate-place``, commit 1f6aea1). The repair then times each enable net at the length that it will
have, and legalization gives the gate a site. A trial took this from run 24's synthesis through
the final stage, with four threads for placement and eight for the stages after it::

  place: 170 clock gates moved to the centre of their registers, up to 70.7 um
  place: slow corner WNS 28.1 ps, TNS 0.0 ps
  cts: before repair, slow setup WNS    12.4 ps, TNS        0.0 ps, hold WNS  -48.6 ps, TNS -29308.1 ps
  cts: slow setup WNS    25.5 ps, TNS        0.0 ps, hold WNS   15.1 ps, TNS      0.0 ps
  groute: slow setup WNS    19.9 ps, TNS        0.0 ps, hold WNS   15.7 ps, TNS      0.0 ps
  groute: routed with no overflow, 171711 instances

Placement's repair started from 1,010 endpoints under its 120 ps target, worst -89.3 ps against
it at a receive-queue gate enable, and resized 627 cells and inserted 54 buffers.

===========================================  ======================  ======================
                                             Run 24                  Trial, gates moved
===========================================  ======================  ======================
Tree, setup before repair (SS)               +1.7 ps                 +12.4 ps
Tree, setup after repair (SS)                +23.6 ps                +25.5 ps
Hold buffers, tree and global route          12,809, 1,963 and 10    13,381, 1,859 and 4
Global route, setup (SS)                     +19.5 ps                +19.9 ps
Largest loss, placement to global route,     110.1 ps (69            71.6 ps (19
within 50 ps of global route's worst         endpoints)              endpoints)
``u_dau/u_desc/client_port[3]`` enable,      151.8 ps                55.7 ps
loss from placement to global route
Final stage, setup (SS) and hold (FF)        +36.6 ps, +0.4 ps       +41.6 ps, +0.6 ps
Placement's needed margin, against the       162 ps, at              127 ps, at
final stage's extracted slack                ``client_port[3]``      ``u_rx_parser/h_end[27]``
===========================================  ======================  ======================

Against the final stage's extracted slack (``scripts/stage_margins.py``, 412 endpoints within
50 ps of the worst, +41.5 ps at ``u_rx_parser/u_data/u_queue/g_entry[0].u_gate/u_icg/ENA``),
the trial needs 127, 66 and 21 ps at placement, the tree and global route. So the gate move takes
placement's need from 162 to 127 ps, 7 ps short of the 120 ps margin. The largest losses are no
longer at clock-gate enables but at the parser's ``h_end`` registers (126.5, 125.5 and 122.2 ps),
which have not been read yet. ``make clock-skew`` on the trial's final database passed at
59.0 ps (427.8 to 486.8 ps, gated group means -17.8 to +20.2 ps from the register mean), 1 ps
inside the aim. The trial had no sign-off run and no other own check.

Clock skew
----------

``make clock-skew`` on the final database::

  clock_skew: 32242 clk registers at final, arrival 427.5 to 493.0 ps, mean 455.5 ps, skew 65.4 ps
  clock_skew: 1st to 99th percentile 436.2 to 477.3 ps
  clock_skew: 5737 ungated registers 435.0 to 458.8 ps
  clock_skew: 170 gated groups, means -19.8 to 20.1 ps from the register mean
  clock_skew: FAIL skew 65.4 ps between clk registers, aim 60 ps

The earliest registers are those below ``u_dau/u_desc/client_port[4].u_gate`` (427.5 ps) and the
latest those below ``u_dau/u_conn/client_port[0].u_gate`` (493.0 ps), two groups of about 525
registers each. The tree's gate balance had brought every group mean to within -9.9 and +21.3 ps of
the ungated mean with placement parasitics. After routing the means spread to -19.8 and +20.1 ps,
and the spread inside each group comes on top. The table that the check writes had been
overwritten by its damaged copy in this run, so the check was run again on the same database to
read it, with the same figures. The damaged copy now writes a table of its own.

Not run or not checked
----------------------

The command's gate-level simulation, mutants and coverage ran as part of the sign-off. Mutant
survivors 103 (``~d_req_ready`` inverted in the parser's ``d_ungranted``) and 106 (``rd_done``
inverted into the read arbiter's tag list) were read again here. The first declares a descriptor
update granted one cycle early when its port register waits two cycles or more for its grant. The
second empties the read arbiter's list of outstanding host-read tags early. That list seems to be
covered by the transmit stream's own list, which holds each PDU until its ``tlast`` beat, and the
list never fills, because at most eight segments wait in the arbiter's queue and eight in the
stream's. Neither was caught by a new test, and neither argument is a proof.

Run 32: the parser's updates wait for the enable verdict, laid out again
========================================================================

An aborted read could carry the bytes of a Data-In that the parser had dropped with code 12. The
check stage issued the task's received count, DataSN and status-taken bit, and ExpStatSN, at its
decision, and judged the enable bit again as the PDU left. A PDU that waited in the stage while a
CONN_CTRL disable or an earlier PDU's failed data digest cleared the bit was dropped but kept its
updates, and the sweep's aborted completion reported its bytes. d6895ec issues those updates only
after the verdict, which is kept while they go out. The bench phases ``digest_drop`` and
``disable_held_writes`` (af57bc1) failed on 0e57a8f with 40 and 16 bytes and pass on d6895ec.

Deferring the updates first cost the receive path 1.14 cycles a header (9.14 against 8.0 in the
workload). Keeping ExpCmdSN and MaxCmdSN at the decision, letting a read wait only for the row that
K has yet to update, and moving the wait for the update's grant from the place register to
placement's completion output (``pc_granted``) brought it back to 8.00. The same layout takes the
fix of the fourth review's F1: the hold exception from ``clk`` to ``pclk`` starts at the ``clk``
registers, so ``scan_en`` keeps its hold check at the ``pclk`` chain.

Run 32 is ``make final THREADS=8`` in a clone of d6895ec with an empty build folder, then ``make
signoff THREADS=8 RECORD=1`` in a clone of 37483eb on the same build folder. The commits between
change the testbench, documents and own-check script only, so no stage was rebuilt.

Stages
------

::

  place: slow corner WNS 28.5 ps, TNS 0.0 ps
  cts: slow setup WNS    75.0 ps, TNS        0.0 ps, hold WNS   17.1 ps, TNS      0.0 ps
  cts: fast setup WNS   226.3 ps, TNS        0.0 ps, hold WNS    6.0 ps, TNS      0.0 ps
  groute: routed with no overflow, 173450 instances
  droute: 702 DRC markers from the router's checker
  eco: threshold-voltage swaps in place, 0 for setup, 3 for hold, 1 clock buffers for hold, 1 for skew, 0 for slew
  final: slow setup WNS    38.5 ps, TNS        0.0 ps, hold WNS   12.0 ps, TNS      0.0 ps
  final: fast setup WNS   224.1 ps, TNS        0.0 ps, hold WNS    2.1 ps, TNS      0.0 ps

The tree inserted 14,258 hold buffers (run 29: 13,702) and global route 2,363. Detailed route took
about 95 minutes, and the ECO needed no new wires. Synthesis gave 142,382 cells (run 29: 142,394).

Sign-off
--------

::

  PASS  slack        39 of 39 items passed, 1293 s
  PASS  drc          3 of 3 items passed, 2134 s
  PASS  mutants      2 of 2 items passed, 2234 s
  PASS  rtl          7 of 7 items passed, 2544 s
  PASS  routing      6 of 6 items passed, 3841 s
  SIGNOFF PASS isoe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  stage_margins: FAIL the flow's margin does not cover the loss at cts
  15 passed, 1 failed

=====================  ==========  ==========
Figure                 Run 29      Run 32
=====================  ==========  ==========
Setup (ns)             0.047868    0.038533
Hold (ns)              0.002376    0.002080
Power (mW)             161.756     161.324
Cell area (um2)        25,171.3    25,640.9
Clock skew (ps)        58.5        52.3
SLVT share             13.8%       13.8%
Receive header rate    8.00        8.00
=====================  ==========  ==========

Mutants: the sampled survivors are 1 (the R2T group's lane bypass with its mask term stuck at 1;
every R2T write has a full mask, so we take it to be equivalent, which we have not proved) and 106
(argued in runs/04-mutants.rst). The own checks passed except the stage margins: ``scan_en`` has a
setup and a hold check at all 32,517 SE pins (worst setup +2,017.3 ps, worst hold +15.9 ps over
both corners), 17 chains shift, the reset simulation and both damaged copies behave, and three
builders give a Data-Out header every 4.98 cycles.

Misses and weaknesses
---------------------

The clock tree's setup margin of 90 ps does not cover this layout: one CRC window register reads
+179.0 ps after the tree on the placement estimate and +73.5 ps extracted, a loss of 105.4 ps. It
is listed as ``stage_margins`` in ``signoff/pending``. Raising the margin changes a stage input, so
it waits for the next layout.

``scan_en`` now reaches its latest SE pin 4,262 ps after its 4 ns launch (run 31, read the same
way: 1,689 ps), through a serial chain of about 70 buffers from the placement and route repairs,
where run 31 had a branching tree. Shift setup still passes with 2.0 ns to spare. We have not
found the cause.

The fifth review of the change (doc/design_review.rst) found G1 (serious, older than this change)
and G2 (minor). Both need a new layout and are open.

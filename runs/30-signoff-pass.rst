Run 30: sign-off on run 29's build after the pending rows went
==============================================================

Run 29's own sign-off failed only on the two slew rows that ``signoff/pending`` still held, and a
second signoff run on its build was stopped unfinished. Run 30 is ``make signoff THREADS=8
RECORD=1`` in a fresh clone of de08130, with ``build`` linked to run 29's build folder. The stage
stamps are content hashes of each stage's inputs, and the commits since d97de1d changed only
``signoff/pending``, the run records, the README and the specification, so ``make final`` found
every stage current and rebuilt nothing. The database signed off is run 29's, which was built from
an empty build folder.

Sign-off
--------

::

  PASS  electrical   13 of 13 items passed, 983 s
  PASS  slack        39 of 39 items passed, 999 s
  PASS  drc          3 of 3 items passed, 2227 s
  PASS  mutants      2 of 2 items passed, 2294 s
  PASS  rtl          7 of 7 items passed, 2531 s
  PASS  routing      6 of 6 items passed, 3941 s
  SIGNOFF PASS isoe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  check_floorplan: clean
  16 passed, 0 failed

The signoff command took 66 minutes at ``-j 8``, and all 16 steps of ``make signoff`` passed. The
figures that ``--record`` wrote to ``runs/signoff.csv`` are the same as run 29's: setup_slack_ns
0.047868, hold_slack_ns 0.002376, 161.76 mW, 142,394 cells at synthesis. The own checks gave run
29's figures again: stage margins of 88, 39 and 22 ps needed against 140, 90 and 60, clock skew
58.5 ps against 60, SLVT 13.8% (22,228 of 161,462), M7 896 of 2,673 tracks, ``scan_en`` worst
slack +5,085.7 ps on 32,515 SE pins, the LEF's eight bands free, 17 chains shifting, 5,235 reset
samples with no control output unknown, and 4.98 cycles per Data-Out header at three builders.

Not checked
-----------

This run did not rebuild the layout. The complete rebuild from an empty build folder is run 29,
whose own sign-off differed only in the two pending rows. The antenna group was not applicable
(the kit has no antenna rules). The equivalence and rtl groups compare with ``scan_en`` and
``scan_mode`` at 0, and 128 of 104,015 compare points of the rtl group rest on 20,000 random
cycles rather than a proof, as the command's notes say. ``rc_fit`` stays pending.

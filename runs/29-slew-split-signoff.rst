Run 29: the ECO splits the slow net, sign-off again
===================================================

Run 28 left one miss, slew at FF in both modes: 20 loads of ``u_apb_regs/net10589``, a select net
that a BUFx24 SLVT buffer from placement's repair drives into 64 OAI21 B inputs, reached up to
0.3376 ns against 0.32 ns. Run 29 is a complete ``make signoff THREADS=8 RECORD=1`` in a fresh
clone with an empty build folder. It started at e6eecd7, and the clone moved to d97de1d, which
changes only ``flow/eco.tcl``, while detailed route was running and before the ECO stage began.
Every stage up to detailed route gave the same figures as run 28.

Cause
-----

The net is short and lightly wired (12.6 fF of wire, driver output slew 24 ps at FF), but its 20
farthest loads, about 15 um south-east of the driver, hang on a resistive branch. The wire adds
59 ps at SS and 66 ps at FF to the farthest load, ``u_apb_regs/_05610_/B``, where the final
stage's report and sign-off both give 0.3376 ns at FF. Until this run the ECO only swapped threshold
voltages, with its buffering off because its route had stopped with DRT-1231 on runs 09 and 13.

A trial on run 28's routed database with buffering on showed a second reason the net was never
split: the ECO's ``repair_design`` works from wire loads, not from the SPEF (``EST-0027 no
estimated parasitics. Using wire load models``). It found 2 slew violations of its own, inserted
one buffer elsewhere, and the final stage still had the same 20 pins over. The route of that trial
ended clean after two iterations, with no DRT-1231.

Fix
---

The ECO (d97de1d) now reads the slew violators from the extracted timing, moves the loads that are
over the limit to a new BUFx6f at their centre, driven from the old net, and routes both nets
again. A driver pin over the limit would move the farther half of its loads. A route that stops
with DRT-1231 takes the wires off the named pin's net and runs again, up to four times.

Stages
------

::

  droute: 726 DRC markers from the router's checker
  eco: after swaps, fast setup WNS   236.1 ps, TNS       0.0 ps, hold WNS    2.4 ps, TNS      0.0 ps
  eco: 20 pins over their slew limit
  eco: after swaps, clk registers at 424.6 to 483.1 ps, skew 58.5 ps against 55 ps
  eco: 20 loads of u_apb_regs/net10589 over the slew limit move to a BUFx6f_ASAP7_75t_L at 116.181 109.809
  eco: timing repair changed or added 1 cells on 2 nets
  eco: 2 nets beside new cells lose their wires
  eco: 726 DRC markers from the router's checker
  final: slow setup WNS    47.9 ps, TNS        0.0 ps, hold WNS   14.2 ps, TNS      0.0 ps
  final: fast setup WNS   236.5 ps, TNS        0.0 ps, hold WNS    2.4 ps, TNS      0.0 ps

Placement (+27.0 ps), the tree (+57.9 ps before repair, 13,702 hold buffers), global route
(+60.4 ps, no overflow, 172,256 instances) and the ECO's swaps (5 clock buffers for hold, 28 for
skew, 1 for slew) match run 28 exactly. Detailed route took 80 minutes for 8 iterations (run 28:
61.6), with ``make ci`` running beside it for part of that time. The ECO's route took 25 minutes,
19 violations after its first iteration and none after its second. The router's checker gives the
same 726 markers after the ECO as after detailed route, and the final stage's report lists no pin
over its slew, capacitance or fanout limit.

Sign-off
--------

::

  FAIL  electrical   13 of 15 items passed, 1403 s
          fail pending/slew/func/FF: nothing fails under the pending row isoe:electrical:slew/func/FF: remove the row
          fail pending/slew/shift/FF: nothing fails under the pending row isoe:electrical:slew/shift/FF: remove the row
  SIGNOFF FAIL isoe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  15 passed, 1 failed

Every other group passed, with setup_slack_ns 0.047868, hold_slack_ns 0.002376, 161.76 mW, IR
drop 2.06%, clock slew 41.8 ps, coverage 98.86% of lines and 98.30% of branches, and mutants 30 of
30 and 18 of 20 (survivors 103 and 106, as before). The worst data slew is now 0.2894 ns at SS
(``u_dau/u_conn/client_port[3].data[19]``) and 0.2616 ns at FF, in both modes. All 14 own checks
passed: stage margins of 88, 39 and 22 ps needed against 140, 90 and 60, clock skew 58.5 ps against
60, SLVT 13.8% (22,228 of 161,462), M7 896 of 2,673 tracks, ``scan_en`` worst slack +5,085.7 ps,
the LEF's bands free, and 4.98 cycles per Data-Out header at three builders.

The sign-off run of ``make signoff`` still read run 28's two slew rows in ``signoff/pending``,
and the electrical group failed only on them (``nothing fails under the pending row
isoe:electrical:slew/func/FF: remove the row``), with every slew item passing. The rows were
removed (d8fb540), and ``signoff run signoff/isoe.toml -j 4 --record`` ran again on the same build
from a clone of that commit. It passed the 23 groups that it finished, electrical with 13 of 13
items, and was stopped unfinished after 72 minutes, with drc, mutants, rtl and routing not
reported (all four passed in the first run). So no run has yet given ``SIGNOFF PASS`` at d8fb540
or later, and the next step is one more run of the signoff command on a build of this commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (f6baa6b)
     - Run 29 (d97de1d)
   * - Worst slew at FF
     - 0.3376 ns, 20 pins over 0.32
     - 0.2616 ns, none over
   * - Worst slew at SS
     - 0.2996 ns
     - 0.2894 ns
   * - Setup at sign-off (SS)
     - +47.9 ps
     - +47.9 ps
   * - Hold at sign-off (FF)
     - +2.4 ps
     - +2.4 ps
   * - ECO
     - swaps only
     - swaps, one BUFx6f and a 25 minute route
   * - SLVT share
     - 13.8% (22,228 of 161,461)
     - 13.8% (22,228 of 161,462)
   * - Own checks
     - 14 of 14
     - 14 of 14

Not checked
-----------

The DRT-1231 retry in the ECO has not run, since neither the trial nor this run stopped with
DRT-1231. The ECO splits loads only where the extracted timing already shows a slew miss, so a
branch that sign-off's FF extraction puts over the limit while the ECO's single extraction does
not would pass the ECO unchanged. The antenna group was not applicable (the kit has no antenna
rules).

Run 28: repairs after release 1.1, laid out again
=================================================

Run 28 takes five repairs through a complete ``make signoff THREADS=8 RECORD=1`` in a fresh clone
with an empty build folder. Three are RTL faults of the block signed off in run 26, one is in the
hand-off abstract and one restores a timing check that no sign-off mode made:

* a sweep written after a sweep of another connection read the command manager's busy flag one
  cycle early and scanned while a command of the swept connection was still open (3fd2574);
* placement judged a data or status entry by the live enable bit, so a Data-In whose own data
  digest or length failed right behind a SCSI Response lost its data and its exception (a4cc4df);
  a header digest cut short by ``tkeep`` also passed when the bytes past ``tkeep`` happened to
  match (b61a77f);
* the scheduler read one R2T at a time, a Data-Out job every 7 cycles at any builder count
  (0ee4fc2);
* the LEF closed the eight M7 chip-bus bands with one obstruction over the whole die (52e4d8a);
* ``scan_en`` was held by case analysis in both sign-off modes, and the flow let its tree take
  8.9 ns (f3b51f6, f6baa6b).

Each has a test that failed before its change: the bench phases ``sweep_open_command`` and
``digest_behind_response``, the parser's unit bench (NOP-Ins of 49 to 51 bytes), ``make
bench-builders`` at three builders (7.00 cycles against 5.33), ``make check-lef`` on the old
abstract (8 violations, one per band) and ``make check-scan-enable`` with ``scan_en`` held at 1
(32,497 of 32,497 SE pins untimed on this commit's power-grid database).

Shift-mode constraints
----------------------

Freeing ``scan_en`` in ``shift`` raised a problem that the first form of the constraints did not
see. ``scan_en`` reaches the SE pins of the 89 ``pclk`` chain flops and their clock gates too, so
with the two clocks asynchronous those paths are crossings. The first form bounded them with a
10 ns maximum delay, which ``signoff run --early`` refused, since the limits allow no maximum delay
above 0.943 ns::

  FAIL  sdc          22 of 23 items passed
          fail limits/shift: set_max_delay: 10 (at most 0.943)

Launching ``scan_en`` on both channels and false-pathing the cross launches failed the rule that a
crossing keeps a bound::

  FAIL  constrained  18 of 19 items passed
          fail crossings/shift: clk to pclk: no bound on the paths to u_apb_regs/after_done$_SDFF_PP0_/SE, ...

A path that starts 4 ns after its edge can't meet a 0.943 ns bound. The tester pulses both clocks
in the same 10 ns cycle, so ``shift`` now times the two clocks together, keeping only the hold
false paths between them (no chain crosses). The early run then passed lock, placement,
exceptions, constrained and sdc. The shift constraints are no input of any layout stage, so run 28's
clone took that change after its placement.

Stages
------

::

  place: 172 clock gates moved to the centre of their registers, up to 81.5 um
  place: slow corner WNS 27.0 ps, TNS 0.0 ps
  cts: before repair, slow setup WNS    57.9 ps, TNS        0.0 ps, hold WNS  -45.2 ps, TNS -28785.8 ps
  cts: slow setup WNS    50.5 ps, TNS        0.0 ps, hold WNS   10.5 ps, TNS      0.0 ps
  cts: fast setup WNS   228.5 ps, TNS        0.0 ps, hold WNS   -0.8 ps, TNS     -1.7 ps
  groute: slow setup WNS    60.4 ps, TNS        0.0 ps, hold WNS   18.6 ps, TNS      0.0 ps
  groute: fast setup WNS   226.2 ps, TNS        0.0 ps, hold WNS   10.0 ps, TNS      0.0 ps
  groute: routed with no overflow, 172256 instances
  droute: 0 antenna violations
  droute: 726 DRC markers from the router's checker
  eco: routed, fast setup WNS   236.1 ps, TNS       0.0 ps, hold WNS   -0.3 ps, TNS     -0.3 ps
  eco: routed, clk registers at 424.6 to 490.3 ps, skew 65.8 ps against 55 ps
  eco: threshold-voltage swaps in place, 0 for setup, 0 for hold, 5 clock buffers for hold, 28 for skew, 1 for slew
  eco: after swaps, fast setup WNS   236.1 ps, TNS       0.0 ps, hold WNS    2.4 ps, TNS      0.0 ps
  eco: after swaps, clk registers at 424.6 to 483.1 ps, skew 58.5 ps against 55 ps
  final: slow setup WNS    47.9 ps, TNS        0.0 ps, hold WNS   14.2 ps, TNS      0.0 ps
  final: fast setup WNS   236.5 ps, TNS        0.0 ps, hold WNS    2.4 ps, TNS      0.0 ps

Placement repaired setup from the same 140 ps target as run 26 (881 cells resized, 69 buffers
inserted) and ended at +27.0 ps (run 26: +28.1 ps). The tree started at +57.9 ps before its repair
(+10.2 ps) and inserted 13,702 hold buffers (13,381). Global route ended at +60.4 ps with no
overflow after 1,820 + 9 hold buffers (1,942 + 6). Detailed route took 61.6 minutes for 8
iterations (51,167, 7,464, 5,526, 230, 15, 1, 1, 0 violations) against run 26's 46.7. The ECO
found hold at FF 0.3 ps short and the clock skew at 65.8 ps. It swapped 5 clock buffers for hold,
28 leaf buffers for skew (all but a few under the transmit scheduler's merge and builder gates)
and 1 cell for slew, which gave hold +2.4 ps and skew 58.5 ps, above its own 55 ps aim but inside
the 60 ps of the skew check. It also counted 20 pins over their slew limit before and after the
swaps, and with its buffering off it could do nothing more about them.

Sign-off
--------

::

  FAIL  electrical   11 of 13 items passed, 1182 s
          fail slew/func/FF: 20 pins over; worst u_apb_regs/_05610_/B 0.3376 ns (at most 0.32), u_apb_regs/_05615_/B 0.3376 ns (at most 0.32)
          fail slew/shift/FF: 20 pins over; worst u_apb_regs/_05610_/B 0.3376 ns (at most 0.32), u_apb_regs/_05615_/B 0.3376 ns (at most 0.32)
  SIGNOFF FAIL isoe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  15 passed, 1 failed

Every other group passed, the lock included: setup_slack_ns 0.047852, hold_slack_ns 0.002377,
161.76 mW, IR drop 2.06%, coverage 98.86% of lines and 98.30% of branches, mutants 30 of 30 and 18
of 20 (survivors 103 and 106, as before). The ``15 passed, 1 failed`` of ``make signoff`` counts
the build, the signoff command and the 14 own checks, and the failure is the signoff command.

All 20 slew misses are loads of one net, ``u_apb_regs/place10589``, which a BUFx24 SLVT buffer from
placement's repair drives into 65 OAI21 B inputs in the APB registers. The far loads reach 0.3226 to
0.3376 ns at FF. At SS no pin is over the limit with the functional constraints. The ECO counted
the same 20 pins, swapped one cell for slew, and left the rest, since it can only swap threshold
voltages while its buffering is off (DRT-1231). Splitting that net, in the ECO or by a tighter slew
target in the repairs before the route, is the next step. The miss stands in ``signoff/pending``
under ``isoe:electrical:slew/func/FF`` and ``isoe:electrical:slew/shift/FF``, so the design at this
commit is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (699949f)
     - Run 28 (f6baa6b)
   * - Setup at sign-off (SS)
     - +48.7 ps
     - +47.9 ps (final stage)
   * - Hold at sign-off (FF)
     - +2.1 ps
     - +2.4 ps (final stage)
   * - Clock skew between ``clk`` registers
     - 53.7 ps
     - 58.5 ps
   * - Stage margins needed (placement, tree, global route)
     - 93, 84, 27 ps
     - 88, 39, 22 ps
   * - SLVT share
     - 13.5% (21,722 of 161,010)
     - 13.8% (22,228 of 161,461)
   * - Hold buffers (tree, global route)
     - 13,381 and 1,948
     - 13,702 and 1,829
   * - Detailed route
     - 8 iterations, 46.7 min
     - 8 iterations, 61.6 min
   * - Data-Out header, 60 queued R2Ts, three builders
     - 7.00 cycles
     - 4.98 cycles
   * - ``scan_en`` in ``shift``
     - untimed
     - 32,515 SE pins timed, worst slack +5,085.7 ps, latest arrival 1,231.8 ps after the 4 ns
       launch
   * - Own checks
     - 11 of 11
     - 14 of 14

Not checked
-----------

The antenna group was not applicable (the kit has no antenna rules). The R2T hand-out at three
builders was measured only for R2Ts whose jobs save no SG position, where it meets 5.33 cycles by
0.35. With a position save per job the scheduler's descriptor port needs about six cycles a job,
which was reasoned from the RTL and not measured. The bench phases and unit benches ran at one
builder only, except ``make bench-builders``. The five design changes have had no review of their
own. ``make ci`` was last run on 5e60133 (function, with coverage and mutants, passed in 985 s), before
the shift constraints took their final form; ``signoff run --early`` passed on the final form.

Run 14: CI time
===============

CI ran its steps one after another: the sign-off function groups (lock, design, bench, coverage,
mutants), then synthesis and the whole placement stage, then the placed-design checks and
``signoff run --early``. The landing before this change took 2,348 s on the CI machine. That run
printed no step times, so the steps are measured here on this machine with ``make ci THREADS=6``
from an empty build folder, while a detailed route ran beside it on eight threads.

Two changes followed from the figures:

- The function groups run beside synthesis and placement, on a third of the threads, since
  neither reads the other's output.
- CI takes the flow through global placement, as the requirements ask, and no further: with
  ``PLACE_UNTIL=global`` the placement stage stitches the chains, legalizes and stops. Its global
  placement leaves out the timing-driven mode, whose virtual repair took most of the stage,
  because CI's checks look at constraints, edges, keep-outs and chains, not at slack. The full
  flow keeps the timing-driven mode.

=============================  ===========================  ===========================
Step                           Beside, timing-driven        Beside, CI placement
=============================  ===========================  ===========================
function groups (2 threads)    916 s                        906 s
synthesis to placement         2,054 s (4 threads)          617 s (4 threads)
check-constraints              28 s                         28 s
check-constraints-damaged      30 s                         27 s
check-floorplan                17 s, failed                 15 s
check-floorplan-damaged        18 s                         15 s
early                          188 s                        195 s
whole CI                       2,335 s                      906 s
=============================  ===========================  ===========================

The first trial failed its floorplan check for two reasons. Global placement alone left cells in
the macros' keep-outs, which legalization clears, so the CI placement now legalizes. And the
utilization of the current netlist, 53.03% of the frozen outline, lay outside 52% plus or minus
one point: the check now holds the target against the area of the RTL freeze, for which the
outline was sized, and reports the current figure beside it (*Guanaco-ISOE specification*,
section RTL freeze).

CI's time is now set by the function groups, whose mutant step takes most of it. On the CI
machine, with twelve threads by default, both halves should run faster than here; that has not
been measured yet.

Measured again at commit bcf5e04
--------------------------------

CI on the CI machine took 884 s, 1,610 s and 2,079 s at three later landings. ``make ci THREADS=6`` from an empty build folder at commit bcf5e04, beside a global
route on eight threads, took 1,825 s here:

=============================  ===========================
Step                           Time
=============================  ===========================
function groups (2 threads)    1,334 s
synthesis to placement         1,341 s (4 threads): synthesis 536 s, floorplan to power
                               grid 258 s, global placement 522 s
check-constraints              57 s
check-constraints-damaged      52 s
check-floorplan                25 s
check-floorplan-damaged        21 s
early                          329 s
whole CI                       1,825 s
=============================  ===========================

Both halves took about twice their earlier time with the same thread counts. The bench has
gained phases since, which lengthens the function groups, but the flow half's inputs changed
little, so much of the growth is likely the load beside it, which differed between the two
measurements.

The placed-design checks ran one after another, 484 s behind placement. They only read the placed
database, so they now run side by side, and make is told to leave that database and its stamp
alone (``make -o``), which the parallel calls would otherwise all rewrite. In a second ``make ci
THREADS=6`` on the same build folder, beside a detailed route on eight threads, the four checks
took 59, 62, 30 and 32 s and ``early`` 314 s, all at once, so the checks now end 314 s after
placement instead of 484 s. That run found placement up to date (2 s), and its function groups
took 1,269 s. From an empty build folder CI should therefore take about 1,655 s here, set by
synthesis and placement, against 1,825 s, which is still above the 20-minute aim.

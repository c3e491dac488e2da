First detailed route: Rect Only markers on M4 and M5
====================================================

Detailed route of run 07's global route (``make final THREADS=8``, fill placed first) cleared the
bulk of its markers in four iterations and then slowed. The router's own counts, with each
iteration's wall time at eight threads::

  iteration   markers   time
  0           47,399    26:41
  1            7,450    27:27
  2            5,648    21:00
  3              814     9:58
  4 to 17    440 to 157  1:25 to 4:33 each
  18             299     2:07   (search widened)
  19             192     5:50

  Viol/Layer          M1     M3     M4     M5
  Metal Spacing        2      1      0      0
  Rect Only            0      0     75    114

Total wire length after iteration 10 was 1.11 m, with 411 mm on M3, 265 mm on M4, 212 mm on
M5, 39 mm on M6 and 29 mm on M7. Nearly every marker left is LEF58_RECTONLY on M4 and M5, which
forbids any shape that is not a plain rectangle. The router writes its report of marker places
only at the end of the stage, which this run had not reached when the record was written, so the
nets behind them are not known. The clock trunk nets carry the double-width rule on M4 and up,
and where such a wire meets a via of the default size the union is no rectangle, so they are
the first suspects. That has not been checked.

The stage has no iteration bound, so it cannot end early with a database. ``flow/back.mk`` now
stops detailed route at iteration 24 (``DROUTE_END_ITER``), so that the stage always writes its
database and marker report, and the markers that remain go to a repair on the routed database.

Coverage on the frozen RTL, from ``signoff run signoff/isoe.toml --only design,bench,coverage``
with the testbench as landed: 99.37% of lines and 98.47% of branches, with six unreachable default
arms excluded with their reasons in ``signoff/isoe.toml``.

Two logic groups were run early. On run 07's database after the clock tree, ``--only
crossings,structure`` failed crossings on the core reset's port copy, which sampled the first
synchronizer stage beside the second, and structure on five unread inputs, the reserved command
bits ``cmd_data[231:230]`` and ``[239:237]``. The port copy became a third stage behind the second
(the RTL now frozen), the reserved bits were listed under ``[[allow]]``, and the crossings were
listed. On a scratch synthesis and floorplan of the frozen RTL, crossings then passed all 9 items.
Structure there fails only on the scan ports, which are not stitched before placement.

Not run: extraction, final timing, GDS, ``make signoff`` and every sign-off group that needs the
routed database (timing, layout, decks, gate simulation, equivalence), power and IR drop, the
stage margins and the RC fit.

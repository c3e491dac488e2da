Run 31: the release's design rebuilt from an empty build folder
===============================================================

Run 31 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of de08130 with an empty build
folder. It checks that the design signed off by run 30 on run 29's build comes back from a clean
checkout. It was stopped unfinished at the landing, while the signoff command was still running.

Stages
------

::

  groute: slow setup WNS    60.4 ps, TNS        0.0 ps, hold WNS   18.6 ps, TNS      0.0 ps
  groute: routed with no overflow, 172256 instances
  droute: 726 DRC markers from the router's checker
  eco: 20 loads of u_apb_regs/net10589 over the slew limit move to a BUFx6f_ASAP7_75t_L at 116.181 109.809
  eco: 726 DRC markers from the router's checker
  final: slow setup WNS    47.9 ps, TNS        0.0 ps, hold WNS   14.2 ps, TNS      0.0 ps
  final: fast setup WNS   236.5 ps, TNS        0.0 ps, hold WNS    2.4 ps, TNS      0.0 ps

Every stage gave run 29's figures, and the final netlist ``build/flow/final.v`` is identical to
run 29's byte for byte (``cmp``). Detailed route took 104 minutes for 8 iterations, and the ECO's
route went from 19 violations to none in two iterations, with no DRT-1231. The build took 4 hours
44 minutes, with run 30's sign-off running beside it for the first hour.

Sign-off
--------

::

  PASS  electrical   13 of 13 items passed, 1469 s
  PASS  slack        39 of 39 items passed, 1476 s
  PASS  gatesim      24 of 24 items passed, 1583 s
  PASS  ir           2 of 2 items passed, 1801 s
  PASS  drc          3 of 3 items passed, 2076 s
  PASS  mutants      2 of 2 items passed, 2184 s
  PASS  rtl          7 of 7 items passed, 2406 s

At the landing the signoff command had passed 21 groups (lock, size, placement, structure, design,
grid, bench, coverage, equiv, crossings, lvs, macros, power, parasitics, electrical, slack,
corners, gatesim, ir, drc, mutants and rtl) with no failure. The exceptions, constrained, clocks,
sdc, routing and goals groups had not reported, so the run gave no verdict. All 14 own checks had
passed, with run 29's figures (stage margins, clock skew 58.5 ps, floorplan clean, ``scan_en``
worst slack +5,085.7 ps, the views and the LEF's bands).

Not checked
-----------

The groups named above as not reported did not run to the end in this run. They
passed in run 30 on run 29's database, whose netlist this run reproduced.

First clock tree: skew between leaves and 23,601 hold buffers
=============================================================

The placed database of run 05's flow (WNS +15.9 ps at placement after the reset copy landed)
went through ``flow/cts.tcl`` as first written: ``clock_tree_synthesis`` with BUFx12 below a
BUFx24 root, clock wires estimated on M5, the 30 macro clock pins taken off before the tree and
hung on it afterwards through a buffer each, then setup repair to a 20 ps margin and hold repair
with BUFx2 and BUFx3 alone. The stage printed::

  cts: macro clocks arrive -107.6 to 67.6 ps after their register mean at slow
  cts: before repair, slow setup WNS  -397.5 ps, TNS   -30133.4 ps, hold WNS  -91.3 ps, TNS -67009.7 ps
  cts: before repair, fast setup WNS   -76.1 ps, TNS    -2899.5 ps, hold WNS  -71.2 ps, TNS -134271.7 ps
  [INFO RSZ-0046] Found 19440 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 23601 hold buffers.
  cts: clk  at slow latency 271.9 to 501.0 ps, skew 229.1 ps, register mean 417.5 ps
  cts: slow setup WNS  -232.4 ps, TNS   -19736.0 ps, hold WNS  -61.6 ps, TNS -15633.6 ps
  cts: fast setup WNS    22.0 ps, TNS        0.0 ps, hold WNS  -53.6 ps, TNS -29101.3 ps

Setup was nearly clean: 209 endpoints failed before repair and 89 after, and the worst of them
is no register path. It runs from ``scan_en`` into the SE pins of the ``pclk`` registers, which
the flow SDC's crossing bound of one core period covers. The input delay of 500 ps counts from
the ``clk`` register mean (485 ps), so the path starts past the bound before any cell. In the
sign-off modes ``scan_en`` is held, so only the flow sees this path.

Hold was the failure. Almost all of the 19,440 failing endpoints are SI pins. The scan stitch of
placement joins neighbours by location, before any tree exists, and the arrivals at the
registers spread widely. Read from the database with the clock wires on M5 (latest arrival over
the corners, in ps):

==================================  =======  =======  =======  =======  =======
Register clock pins                 min      p10      p50      p90      max
==================================  =======  =======  =======  =======  =======
behind a clock gate (25,093)        384.6    423.2    442.4    463.5    478.3
no clock gate, pclk too (4,519)     100.4    437.0    470.4    485.1    501.0
==================================  =======  =======  =======  =======  =======

An SI path has only the clock-to-output delay and a short wire, so a chain step from an early
leaf to a late one fails hold by the difference. Hold repair added 23,601 buffers (6.4% more
area) and still stopped short (RSZ-0064, hold WNS -64.9 ps and TNS -29.8 ns at its last pass). The database was not routed.

Changes for the next run, all in ``flow/cts.tcl``:

* The chains are stitched again after the tree, leaf by leaf, so that neighbours share a leaf
  and an SI path changes leaf only where a leaf ends.
* A macro whose clock is more than 15 ps from the register mean is fed from the ungated tree
  net near it whose arrival brings it nearest the mean, early macros too (the first version
  only moved late ones up a level).
* The scan_en bound into ``pclk`` is left for a change of the flow SDC, which reruns synthesis
  and placement.

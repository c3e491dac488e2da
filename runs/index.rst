Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner with the
flow SDC. Hold, overflow and DRC stay empty until a run reaches those stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - 01
     - synthesis, BUILDERS 2 then 1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 123,120
     - 01-first-synthesis.rst
   * - 02
     - global placement
     - -2525.8 (scan_en tree)
     - -32.9e6
     - not run
     - n/a
     - n/a
     - 123,120 before repair
     - 02-first-placement.rst
   * - 03
     - top-level testbench on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 03-first-bench.rst
   * - 04
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 04-mutants.rst
   * - 05
     - global placement
     - -9.8
     - -18.9
     - not run
     - n/a
     - n/a
     - 122,887 placed
     - 05-second-placement.rst
   * - 06
     - clock tree
     - -232.4 (scan_en into pclk)
     - -19736.0
     - -53.6 at FF after 23,601 buffers
     - n/a
     - n/a
     - not counted
     - 06-first-clock-tree.rst
   * - 07
     - global route
     - -179.8 (scan_en into pclk); registers met
     - -14672.5
     - +9.1 at FF, +18.6 at SS
     - 0
     - n/a
     - 146,538 instances
     - 07-clock-tree-and-global-route.rst
   * - 08
     - detailed route, iteration 19 when recorded
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 192 router markers (Rect Only, M4 and M5)
     - 146,538 instances
     - 08-first-detailed-route.rst
   * - 09
     - sign-off of the first-freeze RTL (``make signoff`` from an empty build folder)
     - +8.0 (sign-off, extracted)
     - 0
     - +0.3 at FF (sign-off)
     - 0
     - 0 router markers; sign-off DRC and routing pass
     - 122,110 at synthesis; 151,429 instances after global route
     - 09-first-signoff.rst
   * - 10
     - placement of the frozen RTL
     - -33.5
     - -80.7
     - not run
     - n/a
     - n/a
     - 135,723 at synthesis
     - 10-frozen-rtl.rst
   * - 11
     - RC fit on run 09's extracted database, three attempts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - run 09's
     - 11-rc-fit.rst
   * - 12
     - power grid and clock tree studies on run 09's and run 10's databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - run 09's and run 10's
     - 12-grid-and-clock-studies.rst
   * - 13
     - sign-off of the third review's RTL (``make signoff`` from an empty build folder)
     - -8.6 (sign-off, extracted)
     - -121.7
     - -1.6 at SS, -0.9 at FF (sign-off)
     - 0
     - 0 router markers; sign-off DRC and routing pass
     - 140,277 at synthesis; 168,937 instances after global route
     - 13-final-rtl.rst
   * - 14
     - CI, twice, from an empty build folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14-ci-time.rst
   * - 15
     - placement of the final RTL, with the fitted table's alpha 0 and then with alpha 0.3
     - -729.0, then +3.0
     - -210,502.2, then 0
     - not run
     - n/a
     - n/a
     - 141,847 at synthesis
     - 15-final-rtl-placement.rst
   * - 16
     - sign-off of the final RTL (``make signoff`` from an empty build folder)
     - +22.3 (sign-off, extracted)
     - 0
     - +0.5 at FF, +4.2 at SS (sign-off)
     - 0
     - 0 router markers; sign-off DRC and routing pass
     - 141,847 at synthesis; 172,532 instances after global route
     - 16-final-rtl-signoff.rst
   * - 17
     - sign-off of the final RTL with the restitch fix (``make signoff`` from an empty build folder)
     - +24.2 (sign-off, extracted)
     - 0
     - +1.3 at FF, +3.0 at SS (sign-off)
     - 0
     - 0 router markers; sign-off DRC and routing pass
     - 141,847 at synthesis; 172,540 instances after global route
     - 17-restitch-fix-signoff.rst
   * - 18
     - sign-off with the clock tree's leaf repair and global route's slew margin (``make signoff`` from an empty build folder); release 1.0
     - +45.4 (sign-off, extracted)
     - 0
     - +0.1 at FF, +3.3 at SS (sign-off)
     - 0
     - 0 router markers; sign-off DRC and routing pass
     - 141,847 at synthesis; 172,490 instances after global route
     - 18-leaf-repair-signoff.rst
   * - 19
     - sign-off with global route's second hold pass (``make signoff`` from an empty build folder)
     - +30.4 (final stage, extracted)
     - 0
     - -0.02 at FF (one scan path), +2.1 at SS (final stage)
     - 0
     - 0 router markers
     - 141,831 standard cells and 16 macros at synthesis; 172,525 instances after global route
     - 19-hold-second-pass-signoff.rst
   * - 20
     - sign-off with the tree's stray-register move and the ECO's clock-buffer hold swaps (``make signoff`` from an empty build folder); SIGNOFF PASS, own stage margins fail
     - +41.7 (sign-off, extracted)
     - 0
     - +0.75 (sign-off); +0.8 at FF, +7.0 at SS after 27 ECO swaps (final stage)
     - 0
     - 0 router markers; sign-off DRC and routing pass
     - 141,831 standard cells and 16 macros at synthesis; 172,412 instances after global route
     - 20-clock-buffer-hold-signoff.rst
   * - 21
     - sign-off with the tree and global-route margins at 90 and 60 ps (``make signoff`` from an empty build folder); SIGNOFF PASS, own stage margin fails at placement only; with it, the clock-gate latency model at placement, measured on its tree and tried through the tree
     - +50.6 (sign-off, extracted); trial at the tree +23.1
     - 0
     - +2.1 (sign-off); trial at the tree +5.9 at FF
     - 0
     - 0 router markers after 7 iterations; sign-off DRC and routing pass
     - 141,831 standard cells and 16 macros at synthesis; 172,315 instances after global route; trial 10,814 hold buffers at the tree against 14,326
     - 21-gate-latency-model.rst
   * - 23
     - detailed route, cut off in its second iteration when the machine was shut down (``make signoff`` from an empty build folder, with placement's clock-gate model); with it, placement's port model, measured on its tree and tried through global route
     - +10.8 (global route); trial +19.5
     - 0
     - +10.0 at FF (global route)
     - 0
     - not reached
     - 141,831 standard cells and 16 macros at synthesis; 170,424 instances after global route; trial 12,809 hold buffers at the tree against 10,812
     - 23-port-model.rst
   * - 24
     - sign-off with placement's clock-gate and port models (``make signoff`` from an empty build folder); SIGNOFF PASS, own checks fail at placement's stage margin (162 ps needed against 120) and clock skew (65.4 ps against 60)
     - +36.6 (sign-off, extracted)
     - 0
     - +0.29 (sign-off); +0.4 at FF (final stage)
     - 0
     - 0 router markers after 8 iterations; sign-off DRC and routing pass
     - 141,831 standard cells and 16 macros at synthesis; 171,259 instances after global route; 12,809 hold buffers at the tree
     - 24-port-model-signoff.rst
   * - 25
     - placement (``make signoff`` from an empty build folder, with the clock-gate move); stopped in the tree stage, since its placement matched the trial of run 24's record exactly
     - +28.1 (placement)
     - 0
     - not reached
     - n/a
     - not reached
     - 141,831 standard cells and 16 macros at synthesis
     - 26-margin-and-skew-signoff.rst
   * - 26
     - sign-off with the clock-gate move, a 140 ps placement margin and the ECO's skew swaps; SIGNOFF PASS and all 11 own checks pass (clock skew 53.7 ps, stage margins 93, 84 and 27 ps needed against 140, 90 and 60); the block is signed off
     - +48.7 (sign-off, extracted)
     - 0
     - +2.1 (sign-off); -0.3 at FF before the ECO
     - 0
     - 0 router markers after 8 iterations; sign-off DRC and routing pass
     - 141,831 standard cells and 16 macros at synthesis; 171,826 instances after global route; 13,381 hold buffers at the tree
     - 26-margin-and-skew-signoff.rst
   * - 27
     - sign-off of the release commit v1.1 (``make signoff`` from an empty build folder); SIGNOFF PASS and all 11 own checks pass, with run 26's figures
     - +48.7 (sign-off, extracted)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0 router markers; sign-off DRC and routing pass
     - as run 26
     - 26-margin-and-skew-signoff.rst
   * - 28
     - sign-off after the repairs of the sweep wait, placement's entries, the short header digest, the R2T hand-out, the LEF bands and ``scan_en`` in ``shift`` (``make signoff`` from an empty build folder); every signoff group passes but slew at FF (20 pins of one net at 0.3376 ns against 0.32), all 14 own checks pass; not signed off
     - +47.9 (final stage, extracted)
     - 0
     - +2.4 (final stage); -0.3 at FF before the ECO
     - 0
     - 0 router markers after 8 iterations
     - 172,256 instances after global route; 13,702 hold buffers at the tree
     - 28-repairs-signoff.rst
   * - 29
     - sign-off with the ECO moving the 20 slow loads of run 28's net to a new buffer (``make signoff`` from an empty build folder); every slew item passes (worst 0.289 ns), electrical fails only on the two stale pending rows, all 14 own checks pass; the rows are removed, and a second signoff run on the same build passed the 23 groups it finished before it was stopped
     - +47.9 (sign-off, extracted)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0 router markers after 8 iterations and after the ECO's 2; sign-off DRC and routing pass
     - 172,256 instances after global route, one more after the ECO; 13,702 hold buffers at the tree
     - 29-slew-split-signoff.rst
   * - 30
     - ``make signoff`` on run 29's build, every stage current, after the stale pending rows were removed; ``SIGNOFF PASS`` with 28 groups, all 16 steps pass
     - +47.9 (sign-off, extracted)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0 router markers; sign-off DRC and routing pass
     - as run 29
     - 30-signoff-pass.rst
   * - 31
     - ``make signoff`` from an empty build folder at de08130; every stage as run 29 and the same final netlist; stopped at the landing with 21 signoff groups and all 14 own checks passed and none failed, before a verdict
     - +47.9 (final stage, extracted)
     - 0
     - +2.4 (final stage)
     - 0
     - 0 router markers after 8 iterations and after the ECO's 2; sign-off DRC passes
     - as run 29
     - 31-release-rebuild.rst
   * - 32
     - ``make final`` from an empty build folder at d6895ec (the parser's updates wait for the enable verdict, hold exception from the ``clk`` registers), then ``make signoff`` at 37483eb; ``SIGNOFF PASS`` with 28 groups, 15 of 16 steps (stage margins short at the tree)
     - +38.5 (sign-off, extracted)
     - 0
     - +2.1 (sign-off)
     - 0
     - 702 router markers after detailed route, none new from the ECO; sign-off DRC and routing pass
     - 173,450 instances after global route; 142,382 cells at synthesis
     - 32-parser-updates-signoff.rst
   * - 33
     - ``make final`` from an empty build folder at 5e4c236 (the sweep waits for open receive packets, a packet begun on a disabled connection is dropped, no row read skipped behind it, tree margin 130 ps), then ``make signoff`` at bc234c2; ``SIGNOFF PASS`` with 28 groups, 15 of 16 steps (stage margins short at placement)
     - +63.7 (sign-off, extracted)
     - 0
     - +2.0 (sign-off)
     - 0
     - 631 router markers after detailed route, none new from the ECO; sign-off DRC and routing pass
     - 171,963 instances after global route; 142,536 cells at synthesis
     - 33-open-packet-sweep-signoff.rst

The pictures are made by the flow and reduced for this folder: ``place.png`` from
``build/flow/place.png`` of run 15 (alpha 0.3) with ``convert -resize 50% -colors 64``, and
``final.png`` from ``build/flow/final.png`` of run 33 with ``convert -colors 64``. The voltage maps
``ir-run09.png`` and ``ir-run13.png`` are drawn by ``scripts/ir_map.py`` from sign-off's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of those runs. ``signoff.csv`` holds the figures
that ``signoff run --record`` wrote in run 33.

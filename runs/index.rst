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

The pictures are made by the flow and scaled down for this folder: ``place.png`` from
``build/flow/place.png`` of run 10 and ``final.png`` from ``build/flow/final.png`` of run 09, each
with ``convert -resize 50% -colors 64``.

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

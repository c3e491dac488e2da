First synthesis and the builder count
=====================================

The whole RTL was synthesized with ``make synth`` (ORFS Yosys, slow corner, LVT then SLVT,
``-noabc`` with an empty adder map, four threads). The plan fixes ``BUILDERS`` once, from this
count, at the value that comes nearest 50,000 cells.

The first run, at the planned two builders, counted 129,315 cells and 23,262 um2 including
5,056 um2 of macros (Yosys ``stat`` in ``build/synth/cells_by_module.txt``). One builder is about
5,300 cells, so no legal value comes near the planned size. We set ``BUILDERS = 1``, the nearest,
and synthesized again. The second run gave the table below (``scripts/cells_by_unit.py`` on
``build/synth/isoe.v``).

==============  ========  =======  ======
Unit            Cells     Flops    Macros
==============  ========  =======  ======
dau             40,010    13,819   16
rx_parser       24,402    5,258    0
tx_stream       17,187    3,112    0
tx_sched        16,528    3,094    0
cmd_mgr         8,871     1,204    0
rx_place        8,070     1,856    0
apb_regs        5,689     860      0
cpl             2,323     289      0
top and resets  40        5        0
total           123,120   29,497   16
==============  ========  =======  ======

Cell area is 17,612 um2 against the plan's 9,000 um2, and macro area 5,056 um2 as planned. The
difference is mostly flops: 29,497 of them, of which 13,819 are in the descriptor access unit (one
port register per client with 256 bits of data and 256 of mask in the descriptor and connection
groups, and the R, M, W and previous-write registers of each 64-bit lane). 17,082 of the cells are
inverters that Yosys puts on the flops' QN outputs, and 10,295 are ABC buffers.

Consequences:

* The outline at 52% is 165.0 by 263.5 um of core instead of 130 by 208 um.
* At one builder the transmit side reaches a header every 16 cycles at best, which the
  specification accepts for one builder (a header every 16 cycles), but the locked goal
  ``bench_tx_header_cycles`` of 8.0 assumes two builders. That goal stands in
  ``signoff/pending``.
* Reducing the descriptor access unit's port registers (for example by carrying the write mask
  as word enables instead of 256 bits) is the main lever on size, before RTL freeze.

The frozen RTL: review fixes, bench, synthesis and placement
============================================================

The second design review gave six cases (*Guanaco-ISOE design review*, section Second review,
rows S1 to S6). Cases 1 and 4 held only for the plan and needed rules in the specification, with
``cmd_flush`` as the one new port. Cases 2, 3, 5 and 6 changed the RTL. The bench gained a phase for
each case inside the existing twelve runs, since the sign-off design check allows no more.

Bench
-----

On the design before the fixes, four of the six phases failed with the bench's own lines::

  BENCH FAIL phase error_free: Data-Out on conn 11 for task host_id 34 (tag 0, conn 11) after its exception completion
  BENCH FAIL phase sg_resume_rx: receive took 0.362 beats a cycle at interleaved SG offsets
  BENCH FAIL cmd_ready changed at 1575.364 ns, 0.300 ns after the last rising edge of clk

and the ``disable`` phase of ``sweep`` failed on an enable taken during a sweep. The first SG fix
reached 0.929 beats a cycle; placement then lost one cycle at every change of task and up to 15 at
each 4 KB entry boundary, where the two tasks' speculative SG reads evicted each other. The second
fix keeps the left task's position in placement's look-ahead register and stops that eviction.

``signoff run signoff/isoe.toml --only design,bench,coverage,mutants -j 3`` on the frozen RTL:

==========================  ==============  =============
Item                        First freeze    Frozen RTL
==========================  ==============  =============
Bench runs                  12 of 12        12 of 12
``bench_tx_header_cycles``  9.51            9.7
``bench_rx_header_cycles``  8.0             8.0
Receive, long SG lists      not measured    1.000 beats a cycle
Transmit, long SG lists     not measured    1.000 beats a cycle
Lines covered               99.4%           98.9%
Branches covered            98.5%           98.3%
Mutants, all modules        27 of 30        30 of 30
Mutants, control logic      18 of 20        19 of 20
==========================  ==============  =============

The transmit figure moved because the bench now holds ``presetn`` low for longer at power-up, which
shifts its random host-read latencies; with the old power-up the bench gives 9.51 on the frozen
RTL as well. The
survivors were in ``isoe_dau_lane`` (a forwarding condition), ``isoe_rx_parser`` (two) and the
descriptor group's arbiter. Three bench phases then caught three of them, giving 30 of 30 and 19
of 20; the one left changes only timing that the specification leaves free, as far as was found
(runs/04-mutants.rst).

Synthesis and outline
---------------------

``make floorplan``: 19,284.2 um\ :sup:`2` of cells and 5,056.1 um\ :sup:`2` of macros, 135,723
cells, against 17,530.2 um\ :sup:`2` and 123,120 at the first freeze. The outline's derivation gives
a core of 171.072 x 274.320 um (51.87%, aspect 1.604), now held by the floorplan script.

Placement
---------

``make place THREADS=4`` followed by the constraint and floorplan checks and ``signoff run --early``:

============================  ============================================================
Check                         Result
============================  ============================================================
Slow corner                   WNS -33.5 ps, TNS -80.7 ps
Constants                     832 TIEHI and 4,066 TIELO cells, one for each constant input
Floorplan check               clean: utilization 51.87%, west 833, east 307, south 122 pins,
                              M7 896 of 2,673 tracks (33.5%), SLVT 14.2%, chains of 1,975 or
                              1,976 flops and 91
Constraint check              clean
``signoff run --early``       lock, placement, exceptions, constrained and sdc passed
============================  ============================================================

The three failing endpoints are ``cmd_ready``, ``cpl_valid`` and ``cmd_flush``, all from the port
copy of the core reset (``u_core_reset_stage/g_port_copy.port_reset``). It is now an ordinary scan
flop behind two retiming flops, and its output crosses the scan-mode mux and three buffers to reach
both edges, 448 ps against the 415 ps that the command port leaves. At placement the bar is the
estimate's error, and repair after the clock tree has not yet run on this RTL. The path is the
first thing to read in the next routed run.

Not run on the frozen RTL: the clock tree and every later stage, and the full sign-off.

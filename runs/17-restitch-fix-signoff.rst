Run 17: the final RTL through make signoff with the restitch fix
================================================================

Run 17 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 4ef715f with an empty
build folder. Against run 16 it carries the scan restitch that stops at a buffer with other
loads, the bench's power-up check of ``cmd_flush`` from edge 4, the bench phase
``long_sg_entry``, and the structure configuration without the stale entry. Nothing changed in
the clone while it ran.

Stages
------

Synthesis, placement and the tree up to the restitch are those of run 16, since none of their
inputs changed. Only chain 3's tail differs after the restitch, and from there on the figures
move by a few picoseconds.

===================  ==================================  =================================
Stage                Run 16                              Run 17
===================  ==================================  =================================
Synthesis            141,847 cells                       141,847 cells
Placement WNS        +3.0 ps                             +3.0 ps
Tree, after repair   setup +14.2 ps (SS), hold -11.1 ps  the same
                     (FF), 14,381 hold buffers
Global route         WNS +36.5 ps, hold +2.2 ps (FF),    WNS +36.6 ps, hold +5.4 ps (FF),
                     1,813 hold buffers                  1,820 hold buffers, no overflow
Detailed route       0 markers after 8 iterations        0 markers after 8 iterations
                                                         (51,747, 7,986, 6,314, 325, 19,
                                                         1, 1, 0)
Post-route ECO       7 swaps for slew, 62 to 50 pins     7 swaps for slew, 58 to 42 pins
Final, extracted     setup +22.3 ps (SS), hold +0.5 ps   setup +24.2 ps (SS), hold +1.3 ps
                     (FF)                                (FF), +3.0 ps (SS)
===================  ==================================  =================================

Sign-off
--------

``signoff run signoff/isoe.toml -j 8 --record``, both modes::

  SIGNOFF FAIL isoe (not signed off): 23 passed; failed: equiv, rtl; open: clocks, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``equiv`` and ``rtl`` failed only on their pending rows::

  fail pending/registers: nothing fails under the pending row isoe:equiv:registers: remove the row
  fail pending/*: nothing fails under the pending row isoe:rtl: remove the row

So the final netlist now equals the synthesized netlist and the RTL, and the rows are gone. With
them removed the verdict would have been ``SIGNOFF OPEN``, with clock slew and slew the only
misses of the command. Gate-level simulation passes 24 of 24.

==========================  ===============================  =================================
Item                        Run 16                           Run 17
==========================  ===============================  =================================
Setup at SS                 +22.3 ps                         +24.2 ps
Hold                        +4.2 ps (SS), +0.5 ps (FF)       +3.0 ps (SS), +1.3 ps (FF)
Port registers from mean    19.5 ps (limit 47.2)             19.2 ps
rtl check                   1 register                       pass
equiv check                 1 register                       pass
gatesim                     12 of 24                         24 of 24
structure                   5 of 6                           6 of 6
Slew over 0.32 ns (SS)      44 pins, worst 0.396 ns          37 pins, worst 0.338 ns
Clock slew at TT            69.1 ps on 2 pins                62.9 ps on 2 pins (limit 60)
IR drop                     2.06% VDD, 1.93% VSS             2.06% VDD, 1.93% VSS
Power at TT                 161.6 mW                         161.6 mW
Coverage                    98.8% lines, 98.05% branches     98.8% lines, 98.05% branches
Mutants                     30 of 30, 18 of 20               30 of 30, 18 of 20
==========================  ===============================  =================================

The remaining misses have the same causes as in run 16:

- ``clocks``: the leaf ``clkbuf_2_2_0`` of the APB window's capture clock still drives registers
  from 5 to 98 um north of the core edge, and ``u_apb_regs/address_c[4]/CLK`` sees 62.9 ps at
  TT.
- ``electrical``: 33 of the 37 pins lie in the APB registers. Three nets carry nearly all of
  them. The window decode's 72-load buffer ``place13711`` gives 0.320 to 0.334 ns. The address
  flop ``address_c[4]`` drives its decode and, through the restitched chain, the scan input of
  ``address_c[2]`` 96 um south on the same wide leaf. The descriptor response bit
  ``d_rsp_data[31]`` runs 123 um from the north row to the APB registers and gives the worst
  pin, 0.338 ns at ``place10834/A``. Global route repaired slew to its limit on its own
  parasitics. A new global route of run 16's database read these pins at 262 to 310 ps, 11 to
  30% below their extracted slew, so the repair saw no miss there.

Own checks
----------

``scripts/signoff.sh`` ends with ``8 passed, 3 failed``: the sign-off step (on its stale
pending rows), the stage margins and the clock skew failed. The hand-off views were written.

==============================  ====================================================
Check                           Result
==============================  ====================================================
Scan shift, every chain         17 of 17 chains pass; the damaged copies fail
Four-state reset check          passes, 5,235 samples; the damaged copy fails
Floorplan, pin, M7, SLVT        clean: die 175.392 x 278.640 um, pins west 833, east
                                307, south 122, M7 896 of 2,673 tracks (33.5%), SLVT
                                13.0% (21,066 of 161,724 cells)
Stage margins                   fail: placement needs 279 ps and applies none, the
                                tree needs 74 against 69, global route 51 against 39
Clock skew between registers    fails its 60 ps aim at 85.5 ps (411.9 to 497.4 ps);
                                ``u_tx_sched/data_ttt[0]`` alone arrives at 411.9 ps,
                                and the next register at 436.8 ps
Hand-off views                  written: GDS, LEF, Liberty for SS and FF, netlist,
                                SPEF and both modes' SDC
==============================  ====================================================

The tree and global-route margins were met by run 16's worst endpoint and are still met by run
17's (losses of 42.6 and 15.5 ps on ``u_dau/u_r2t/client_port[1].u_gate/u_icg/ENA``). They are
now short because of an endpoint within 50 ps of the worst, the APB read-data capture
``u_apb_regs/read_data_c[11]``, which loses 73.5 ps from the tree and 50.7 ps from global route.
It lies on the long response nets above.

Fixes that followed
-------------------

Both clock misses and most slew misses come from two faults of the tree builder and from global
route's slew repair reading its parasitics at face value. The tree now moves a register that
hangs on a trunk net to the nearest leaf below it, and splits a leaf whose registers span more
than 70 um. Global route repairs slew to 25% below the limit. On run 16's placement the tree
with these changes gave a register skew of 52.5 ps against 71.0 ps (both on placement
parasitics), with setup and hold at the tree as before, and global route kept no overflow at
+36.3 ps after 64 slew buffers in 38 nets (run 16: 21 in 13). That trial, still with the tree and
global-route margins of 69 and 39 ps, went on through detailed route (0 markers after 6
iterations: 51,790, 7,976, 5,994, 231, 10, 0) to the post-route ECO's extraction::

  eco: routed, slow setup WNS    34.7 ps, TNS       0.0 ps, hold WNS    2.7 ps, TNS      0.0 ps
  eco: routed, fast setup WNS   207.9 ps, TNS       0.0 ps, hold WNS   -1.1 ps, TNS     -2.1 ps
  eco: 0 pins over their slew limit

Against run 17's 58 pins at the same point, no pin is over the slew limit in the flow's view, and
setup gains 10.5 ps. Hold at FF misses by 1.1 ps, which the in-place swaps did not fix. The
trial has not been through the final stage or sign-off, so its clock slew at TT and its skew
after extraction are not measured.

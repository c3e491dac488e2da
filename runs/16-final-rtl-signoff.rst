Run 16: the final RTL through make signoff
==========================================

Run 16 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 19f854b with an empty
build folder. It is the first complete run of the final RTL (third review, T1 to T8), with the
synthesis that keeps every flop and the RTL's state encodings, the tree and global-route setup
margins of 69 and 39 ps, and the fitted RC table at placement. While detailed route ran, the
clone was moved to commit 8070cfb, whose only changes are the post-route ECO's scripts
(``flow/eco.tcl``, the new ``flow/eco_swap.tcl``, and the ECO stamp in ``flow/back.mk``), so the
ECO stage and everything after it ran as in 8070cfb and the earlier stages as in both commits.
The own checks' first ``make`` then found the ECO stamp's new input list and ran the ECO and
final stages again. They wrote the same ``final.odb`` and ``final.gds``, byte for byte, as the
ones that sign-off had read (sha256 f8876c1c and 1417f33a in its report).

Stages
------

===================  ==================================  =================================
Stage                Run 13 (third review without T8)    Run 16 (final RTL)
===================  ==================================  =================================
Synthesis            140,277 cells                       141,847 cells, 24,955.1 um2 with
                                                         macros
Utilization          52.93% of the frozen outline        53.40%
Placement WNS        +12.9 ps                            +3.0 ps
Tree, before repair  setup -104.9 ps, hold TNS           setup -111.4 ps, hold TNS
                     -33,620 ps (SS)                     -42,082 ps (SS)
Tree, after repair   setup +5.1 ps (SS), hold +4.2 ps    setup +14.2 ps (SS) against the
                     (FF), margin 20                     69 ps target, hold -11.1 ps (FF)
Clock gate balance   88 buffers                          153 buffers, gated groups -9.9 to
                                                         +34.6 ps from the ungated mean
Hold buffers         13,656                              14,381 at the tree, 1,813 at global
                                                         route
Global route         WNS +10.1 ps, hold +9.3 ps (FF)     WNS +36.5 ps, hold +2.2 ps (FF),
                                                         no overflow, M6 at 11.5%
Detailed route       0 markers                           0 markers after 35,957, 7,255,
                                                         5,404, 252, 12, 5, 5
Post-route ECO       passed on unchanged                 no setup or hold miss, 7 swaps for
                                                         slew (62 to 50 pins in the flow's
                                                         view)
Final, extracted     setup -8.6 ps (SS), hold -1.3 ps    setup +22.3 ps (SS), hold +0.5 ps
                     (FF)                                (FF)
===================  ==================================  =================================

The tree's setup repair stopped at +14.2 ps against its 69 ps target (RSZ-0062), and its hold
repair reached +10.0 ps in its own estimate, which legalization then cut to -11.1 ps. Global
route repaired both again, and from there the route lost 14.2 ps of setup and 1.7 ps of hold.

Sign-off
--------

``signoff run signoff/isoe.toml -j 8 --record``, both modes::

  SIGNOFF FAIL isoe (not signed off): 19 passed; failed: gatesim, equiv, structure, crossings,
  slack, clocks; open: rtl, electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults, record

Setup and hold pass in both modes at every corner: +22.3 ps at SS, +0.5 ps hold at FF, and the
port registers within 19.5 ps of the clk mean. ``slack`` and ``crossings`` failed only on their
pending rows, under which nothing failed any more, so those rows are gone. The goals pass. IR
drop is 2.06% on VDD and 1.93% on VSS at 161.6 mW. DRC, LVS, routing and the grid pass.

==========================  ===============================  =================================
Item                        Run 13                           Run 16
==========================  ===============================  =================================
Setup at SS                 -8.6 ps, 25 endpoints            +22.3 ps
Hold                        -1.6 ps (SS), -0.9 ps (FF)       +4.2 ps (SS), +0.5 ps (FF)
rtl check                   12 outputs, 385 registers        1 register
equiv check                 pass                             1 register
gatesim                     pass                             12 of 24 (every test on the
                                                             synthesized netlist from seed2)
Slew over 0.32 ns (SS)      59 pins, worst 0.435 ns          44 pins, worst 0.396 ns
Clock slew at TT            within the limit                 69.1 ps on 2 pins (limit 60)
Power at TT                 160.8 mW                         161.6 mW
==========================  ===============================  =================================

The new failures, each read to its cause:

- ``equiv`` and ``rtl`` list one register, ``cursor_left[29]`` of builder 0. The synthesized
  netlist equals the RTL there (a Yosys proof on the builder, all 885 registers and outputs).
  The final netlist does not: the scan restitch after the tree walks back from each
  ``scan_out`` across buffers, and on chain 3 it crossed ``load_slew19933``, a placement repair
  buffer whose output also feeds ``_08831_/B`` in the carry chain into ``cursor_left[29]``.
  Reconnecting the chain's tail moved that logic input from ``entry_len[27]`` to
  ``segment_len[22]``, so after a seek the bytes left in a large SG entry can be off by 2^29. The
  walk now stops at a buffer whose net has other loads. Only chain 3's tail changes on run 16's
  placement (``wire19932/A`` instead of ``load_slew19933/A``). ``make cts`` on run 16's placement
  with the fixed script leaves ``load_slew19933/A`` on ``entry_len[27]``, and its timing lines
  equal run 16's (setup +14.2 ps at SS, hold -11.1 ps at FF before global route). The testbench did not see the
  fault in gate-level simulation of the final netlist, since no run sought near the end of an SG
  entry with high length bits. A new phase of run ``write_r2t`` (``long_sg_entry``) sends R2Ts
  that start a few hundred bytes before the end of SG entries of 0x1800_0020 to 0x6800_0100
  bytes and continue into the next entry. It passes on the RTL and fails on run 16's final
  netlist in all four starts, on the 0x2800_0040 case::

    host read address 000000027802198b length 700, expected ... length 320

  The miswired gate shows only when bit 27 of the entry length is set, bit 27 of the offset is
  clear and ``segment_len[22]`` is 0, and no run reaches ``segment_len[22]`` = 1, which needs a
  segment of 4 MiB.
- ``gatesim`` failed every test on the synthesized netlist from its second random start, at
  the first edge::

    1: ERROR cmd_ready high at edge 1 after cmd_flush rose

  The bench judged ``cmd_flush`` before reset had reached the ports, where a netlist started
  from random state may show any level (the partner flush register has no reset). The check now
  starts at the sample at edge 4 at power-up, as the bench's other reset checks do. On run 16's
  netlists, ``signoff run --only gatesim,bench`` then passes 24 of 24 and 16 of 16.
- ``structure`` failed on the ``[[allow]]`` entry for the reserved command bits, which matched
  nothing, since the flops that synthesis now keeps read those bits. The entry is gone and
  ``--only structure`` passes 6 of 6.
- ``clocks``: the leaf of the APB window's capture clock in the core domain reaches 69.1 ps at
  ``u_apb_regs/address_c[4]/CLK``. That leaf buffer (``clkbuf_2_2_0``) drives 11 sinks from 5 to
  98 um north of the core edge: placement pulled ``address_c[1]`` and ``address_c[4]`` toward
  their decode loads in the middle of the die, while the other address flops sit by the APB pins.
  The tree does not bound a leaf's span yet.
- ``electrical``: 41 of the 44 slew misses lie in the APB registers, on the fanout of the window
  address flops (``address_c``), which placement repair buffered against estimated wires.

Own checks
----------

``scripts/signoff.sh`` ends with ``8 passed, 3 failed``: sign-off, stage margins and clock skew
failed.

==============================  ====================================================
Check                           Result
==============================  ====================================================
Scan shift, every chain         17 of 17 chains pass; both damaged copies fail
Stage margins                   fail at placement: 282 ps needed and none applied;
                                the tree needs 56 and global route 33, which the
                                flow's 69 and 39 cover
Clock skew between registers    fails its 60 ps aim at 84.3 ps (410.4 to 494.7 ps);
                                one register (``u_tx_sched/data_ttt[0]``) hangs on a
                                trunk net of its gated tree beside 14 leaf buffers and
                                arrives 25 ps before any other, and without it the
                                span is 58.8 ps; gated groups -17.5 to +25.6 ps from
                                the register mean, macros -88.1 to +8.1
Four-state reset check          passes, 5,235 samples; the damaged copy fails
Floorplan, pin, M7, SLVT        clean on the routed database: die and pin counts as
                                documented, 896 of 2,673 M7 tracks, SLVT 13.0%
Hand-off views                  written: GDS, LEF, Liberty for SS and FF (each in a
                                session of its own), netlist, SPEF and both modes' SDC
==============================  ====================================================

Post-route ECO
--------------

The ECO stage now first swaps cells between their LVT and SLVT versions in place. The two
versions of each cell have the same footprint, pins and metal in the kit's LEF and differ only in
the implant layer, so a swap needs no route and the SPEF still holds. Setup misses get L to SL
swaps on their paths while hold keeps a 5 ps guard, hold misses get SL to L swaps while setup
keeps 20 ps, and the drivers of nets with slew misses go to SL. Buffering follows only if misses
remain, and stays off while its route stops with DRT-1231.

On a copy of run 13's routed database the swaps took setup from -8.6 to +5.9 ps (56 swaps) and
the slew misses from 59 to 44 (9 swaps), with no route. They did nothing for hold, since the
failing hold paths there run from a flop straight into an SI pin or through LVT cells only. In
run 16 the stage found no setup or hold miss and made 7 swaps for slew.

Three more probes of DRT-1231 ran on run 13's database. Routing the failing pin's net again on
the unchanged database succeeded at that pin, so the pin has an access point there. Putting fill
back before the ECO's route, as the routing stage does, stopped on the same pin as before. So did
a fresh OpenROAD session that read the repaired database, written just before the route, placed
fill and routed it, so the cause lies in the repaired database and not in the session's state.
The flop's neighbours within 2 um and its scan-enable net are the same before and after the
repair, apart from fill. The cause is still not found.

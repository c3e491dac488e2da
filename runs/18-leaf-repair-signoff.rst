Run 18: the leaf repair and slew margin through make signoff
=============================================================

Run 18 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit c392ec9 with an empty
build folder. Against run 17 it carries the clock tree's leaf repair (a register on a trunk net
moves to the nearest leaf, a leaf wider than 70 um is split), global route's slew repair to 25%
below the limit, and the stage margins set from run 17 (74 ps at the tree, 51 ps at global
route). Nothing changed in the clone while it ran.

Stages
------

Synthesis and placement are those of runs 16 and 17, since none of their inputs changed. The
tree moved ``u_tx_sched/data_ttt[0]`` from a trunk net to a leaf and split both wide leaves of
the APB window's capture clock::

  cts: u_tx_sched/data_ttt\[0\]$_DFF_P_ moved from trunk net clknet_1_0__leaf_u_tx_sched\/data_gclk to leaf clknet_leaf_21_u_tx_sched\/data_gclk, 8.0 um from its buffer
  cts: leaf clknet_2_2_0_u_apb_regs\/capture_clock spanned 92.9 um, 3 registers moved to clknet_split_0
  cts: leaf clknet_2_3_0_u_apb_regs\/capture_clock spanned 96.1 um, 1 registers moved to clknet_split_1

===================  ==================================  =================================
Stage                Run 17                              Run 18
===================  ==================================  =================================
Synthesis            141,847 cells                       141,847 cells
Placement WNS        +3.0 ps                             +3.0 ps
Tree, after repair   setup +14.2 ps (SS), hold -11.1 ps  setup +23.4 ps (SS), hold -2.6 ps
                     (FF), 14,381 hold buffers           (FF), 14,304 hold buffers
Global route         WNS +36.6 ps, hold +5.4 ps (FF),    WNS +36.4 ps, hold +4.9 ps (FF),
                     1,820 hold buffers, 21 slew         1,801 hold buffers, 65 slew
                     buffers, no overflow                buffers in 40 nets, no overflow
Detailed route       0 markers after 8 iterations        0 markers after 9 iterations
                                                         (52,528, 7,815, 6,101, 310, 17,
                                                         3, 2, 2, 0)
Post-route ECO       7 swaps for slew, 58 to 42 pins     nothing to repair, database passed
                                                         on unchanged
Final, extracted     setup +24.2 ps (SS), hold +1.3 ps   setup +45.4 ps (SS), hold +0.1 ps
                     (FF), +3.0 ps (SS)                  (FF), +3.3 ps (SS)
===================  ==================================  =================================

The post-route ECO found nothing to do::

  eco: routed, slow setup WNS    45.4 ps, TNS       0.0 ps, hold WNS    3.3 ps, TNS      0.0 ps
  eco: routed, fast setup WNS   214.2 ps, TNS       0.0 ps, hold WNS    0.1 ps, TNS      0.0 ps
  eco: 0 pins over their slew limit
  eco: no tie net has more than one load and timing is met, the database is passed on unchanged

The router's own ``drt::check_drc`` on the routed database printed 792 markers (483
Lef58EolKeepOut, 112 metal spacing, 104 corner spacing, 80 end-of-line spacing, 13 minimum
width), although the route itself ended with none. In run 09 such markers lay at the checker's
own tile edges. Run 18's were not located. Sign-off's routing and DRC checks pass (below).

Sign-off
--------

``signoff run signoff/isoe.toml -j 8 --record``, both modes::

  SIGNOFF FAIL isoe (not signed off): 25 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both failed checks failed only on their pending rows, and every slew item passed::

  fail pending/slew/*: nothing fails under the pending row isoe:clocks:slew/*: remove the row
  fail pending/slew/*: nothing fails under the pending row isoe:electrical:slew/*: remove the row
  slew/func/TT  44.494 ps (at most 60), u_apb_regs/write_data_c[29]$_DFF_P_/CLK; 0 of 32343 pins over
  slew/func/SS  0 pins over; worst place10893/A 0.2876 ns (at most 0.32)

So the command found no miss in the design, and both rows are removed. Without them no check of
the command would have failed on the same results, but sign-off has not been run again to show
it. The sign-off step took 93 minutes on this machine (run 17: about 55). ``clocks`` ended after
69 minutes and ``routing`` after 93.

==========================  ===============================  =================================
Item                        Run 17                           Run 18
==========================  ===============================  =================================
Setup at SS                 +24.2 ps                         +45.4 ps
Hold                        +3.0 ps (SS), +1.3 ps (FF)       +3.3 ps (SS), +0.1 ps (FF)
Port registers from mean    19.2 ps (limit 47.2)             17.7 ps
rtl, equiv                  pass                             pass
gatesim                     24 of 24                         24 of 24
Slew over 0.32 ns           37 pins at SS, worst 0.338 ns    none, worst 0.288 ns at SS
Clock slew at TT            62.9 ps on 2 pins (limit 60)     44.5 ps
IR drop                     2.06% VDD, 1.93% VSS             2.06% VDD, 1.93% VSS
Power at TT                 161.6 mW                         161.6 mW
Coverage                    98.8% lines, 98.05% branches     98.8% lines, 98.05% branches
Mutants                     30 of 30, 18 of 20               30 of 30, 18 of 20
Goals                       6 of 6                           6 of 6 (transmit header 9.7
                                                             cycles, receive 8)
==========================  ===============================  =================================

Setup gained 21 ps. The worst setup endpoint is the same clock-gate enable
``u_dau/u_r2t/client_port[1].u_gate/u_icg/ENA``. The worst hold paths are
``u_rx_place/token_word[83]`` to ``u_rx_place/cplq_data[83]/D`` at FF (+0.06 ps) and a scan path
into ``u_dau/u_conn/client_port[3].data[115]/SI`` at SS (+3.3 ps).

Own checks
----------

``scripts/signoff.sh`` ends with ``8 passed, 3 failed``: the sign-off step (on its stale pending
rows), the stage margins and the clock skew failed. The hand-off views were written.

==============================  ====================================================
Check                           Result
==============================  ====================================================
Scan shift, every chain         17 of 17 chains pass; the damaged copies fail
Four-state reset check          passes, 5,235 samples; the damaged copy fails
Floorplan, pin, M7, SLVT        clean: die 175.392 x 278.640 um, pins west 833, east
                                307, south 122, M7 896 of 2,673 tracks (33.5%), SLVT
                                13.0% (21,088 of 161,674 cells)
Stage margins                   fail: placement needs 284 ps and applies none; the
                                tree needs 63 against 74 and global route 34 against
                                51, both covered
Clock skew between registers    fails its 60 ps aim at 60.7 ps (435.6 to 496.3 ps);
                                the damaged copy fails as it must
Hand-off views                  written: GDS, LEF, Liberty for SS and FF (each in a
                                session of its own), netlist, SPEF and both modes' SDC
==============================  ====================================================

The clock skew fell from 85.5 to 60.7 ps. The early register of run 17 now sits on a leaf. The
span is set at both ends by single groups: the previous-row registers of descriptor lane 0
behind ``u_dau/u_desc/lane[0].u_lane/u_prev_gate`` arrive first at 435.6 ps, and
``u_dau/u_desc/client_port[1].data[121]`` alone arrives last at 496.3 ps, 5.4 ps after the next
register. Without that register the span is 55.3 ps. The 1st to 99th percentile span is 43.0 ps
(439.1 to 482.1 ps), and the gated groups lie -18.6 to +25.3 ps from the register mean::

  clock_skew: 32242 clk registers at final, arrival 435.6 to 496.3 ps, mean 457.8 ps, skew 60.7 ps
  clock_skew: 170 gated groups, means -18.6 to 25.3 ps from the register mean
  clock_skew: FAIL skew 60.7 ps between clk registers, aim 60 ps

The stage margins::

  place   worst u_dau/u_r2t/client_port[1].u_gate/u_icg/ENA  loss 205.5  near 283.4 at u_dau/u_desc/client_port[1].u_gate/u_icg/ENA  needed 284  none
  cts     worst u_dau/u_r2t/client_port[1].u_gate/u_icg/ENA  loss  30.1  near  62.5 at u_tx_stream/u_header_crc/window[99]   needed  63  74 covers
  groute  worst u_dau/u_r2t/client_port[1].u_gate/u_icg/ENA  loss   9.2  near  33.3 at u_cpl/place_stale                     needed  34  51 covers

(columns of ``scripts/stage_margins.py`` shortened). The margins that the flow applies at the
tree and at global route are now checked by a complete run and cover its losses.

Hold at FF
----------

Hold at FF is met by 0.1 ps, less than in runs 16 and 17 (+0.5 and +1.3 ps). Global route repaired hold to its 10 ps
target, but legalizing the 1,801 new buffers and routing their nets again left 4.9 ps, and
detailed route and extraction took most of the rest. The worst global-route endpoints at FF were
the SG macros' write data (``u_dau/u_sg_lane1/u_macro/wd_in[15]`` at 3.3 ps) and the PDU header
registers ``u_tx_sched/u_merge/pdu_header[*]``. Global route now repairs hold a second time
against the legalized route. On run 18's tree at six threads (its first pass gave the same 4.9
ps as run 18) the second pass found 12 endpoints, added 11 buffers and ended at +9.8 ps at FF
with setup still at +36.4 ps::

  groute: after the first repair, fast setup WNS   207.1 ps, TNS        0.0 ps, hold WNS    4.9 ps, TNS      0.0 ps
  groute: fast setup WNS   207.1 ps, TNS        0.0 ps, hold WNS    9.8 ps, TNS      0.0 ps

That change lands after this run and has not been through a complete run.

Not run or not checked
----------------------

- Sign-off has not been run on the release commit, which removes the two slew rows. From that
  commit, ``signoff run --only clocks,electrical -j 6`` ran on run 18's build folder, beside the
  run's own checks: ``electrical`` passed 13 of 13 items and ``clocks`` 16 of 16, the latter
  after release 1.0 was tagged::

    PASS  electrical   13 of 13 items passed, 1052 s
    PASS  clocks       16 of 16 items passed, 3549 s
    SIGNOFF PARTIAL isoe (not signed off): 2 passed; not run: lock, design, bench, ...

- DRT-1231, which keeps the ECO's buffering off, is still unexplained. Pin access on run 18's
  placement before and after an ECO-like change (2,980 hold buffers and a new legalization) found
  an access point for every pin, so that probe does not reproduce it. No probe ran on the routed
  database, since detailed route and sign-off used the memory.

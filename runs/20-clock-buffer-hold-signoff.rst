Run 20: the tree's stray-register move and the ECO's clock-buffer hold swaps through make signoff
=================================================================================================

Run 20 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 87eb7f1 with an empty
build folder. Against run 19 it carries the clock tree's stray-register move and late-gate feed,
and ``make signoff``'s own checks now call make with the build's thread count. During placement,
before the ECO stage ran, the clone was brought to commit bcf5e04. That commit changes the ECO's
swap script (``flow/eco_swap.tcl``), the pending list and the documents, none of which is an
input of the stages that had run, so those stages stand as a build of bcf5e04 would make them.

The ECO's new tier answers run 19's hold miss. A hold path of LVT cells can't be slowed in
place, so the ECO swaps the clock buffer above the capture register from LVT to SLVT, which
clocks the register a few picoseconds earlier, where every sink under that buffer keeps 20 ps of
setup slack on its inputs and 5 ps of hold slack on its outputs. Tried on run 19's final
database with its extracted parasitics, it swapped 11 clock buffers, and hold at FF went from
-0.02 to +2.03 ps with setup at SS unchanged::

  tier: before, fast setup WNS  205.22 ps, TNS       0.0 ps, hold WNS  -0.02 ps, TNS    -0.02 ps
  eco: clock buffer clkbuf_4_14__f_u_dau\/u_sg\/client_port\[0\].port_clock goes to BUFx24_ASAP7_75t_SL for hold at u_dau/u_sg/client_port\[0\].address\[5\]$_DFF_P_/SI
  tier: after, slow setup WNS   30.41 ps, TNS       0.0 ps, hold WNS   6.50 ps, TNS     0.00 ps
  tier: after, fast setup WNS  205.22 ps, TNS       0.0 ps, hold WNS   2.03 ps, TNS     0.00 ps

So the two hold rows left the pending list before this run's sign-off, which judges them.

The other answer considered, a hold target of 15 ps at global route to cover run 19's loss from
global route to extraction, was not taken. Its trial on the same tree found 5,754 endpoints under
that target (against 1,664 under 10 ps in run 19) and had not finished the first hold repair
after 55 minutes, where run 19's whole global-route stage took 62 minutes.

Stages
------

Synthesis and placement have the same inputs as in run 19 and gave the same figures. The tree
moved 83 stray registers to a nearer leaf of the same depth and fed 5 late clock gates one level
up, as in its trial on run 18's placement::

  cts: 83 stray registers moved to a nearer leaf
  cts: 154 clock buffers in front of early clock gates, 5 late gates fed one level up
  cts: clk  at slow latency 344.4 to 497.3 ps, skew 152.9 ps, register mean 442.8 ps

(run 19: 344.4 to 506.9 ps over every clock sink, gates and macros included). Global route
repaired hold at FF to 0.4 ps in its first pass and to the 10 ps target in its second::

  groute: after the first repair, fast setup WNS   207.4 ps, TNS        0.0 ps, hold WNS    0.4 ps, TNS      0.0 ps
  [INFO RSZ-0032] Inserted 19 hold buffers.
  groute: fast setup WNS   207.4 ps, TNS        0.0 ps, hold WNS    9.9 ps, TNS      0.0 ps

===================  ==================================  =================================
Stage                Run 19                              Run 20
===================  ==================================  =================================
Synthesis            141,831 cells and 16 macros         the same
Placement WNS        +3.0 ps                             +3.0 ps
Tree, after repair   setup +23.4 ps (SS), hold -2.6 ps   setup +23.4 ps (SS), hold -2.6 ps
                     (FF), 14,318 hold buffers           (FF), 14,312 hold buffers
Global route         WNS +36.3 ps, hold +10.0 ps (FF),   WNS +36.2 ps, hold +9.9 ps (FF),
                     1,819 and 13 hold buffers, 55 slew  1,692 and 19 hold buffers, 60 slew
                     buffers in 34 nets, no overflow,    buffers in 37 nets, no overflow,
                     172,525 instances                   172,412 instances
Detailed route       0 markers after 6 iterations        0 markers after 8 iterations
                     (36,156, 7,397, 5,900, 237, 9, 0);  (51,276, 8,090, 5,964, 340, 38,
                     the router's checker printed 714    2, 2, 0); the router's checker
                                                         printed 757
ECO                  2 swaps for hold; the hold miss     7 data-cell and 20 clock-buffer
                     stands, buffering is off            swaps for hold; hold -3.5 to
                                                         +0.8 ps (FF), -0.8 to +7.0 ps (SS)
Final, extracted     setup +30.4 ps (SS), hold -0.02 ps  setup +41.7 ps (SS), hold +0.8 ps
                     (FF), +2.1 ps (SS)                  (FF), +7.0 ps (SS)
===================  ==================================  =================================

The route left more hold to the ECO than run 19's did. After extraction, hold missed at both
corners, by 3.5 ps at FF (TNS -14.2 ps) and 0.8 ps at SS. The ECO's swaps of data cells from SLVT
to LVT took 7 cells, and the new tier swapped 20 clock buffers, most of them in the SG and
connection port clocks of the descriptor access unit::

  eco: routed, fast setup WNS   217.0 ps, TNS       0.0 ps, hold WNS   -3.5 ps, TNS    -14.2 ps
  eco: threshold-voltage swaps in place, 0 for setup, 7 for hold, 20 clock buffers for hold, 0 for slew
  eco: after swaps, slow setup WNS    41.7 ps, TNS       0.0 ps, hold WNS    7.0 ps, TNS      0.0 ps
  eco: after swaps, fast setup WNS   217.0 ps, TNS       0.0 ps, hold WNS    0.8 ps, TNS      0.0 ps

The final stage's own extraction gives the same figures, with setup at +41.7 ps at SS (run 19:
+30.4 ps). At global route's estimate the clk register skew was 42.9 ps (445.3 to 488.2 ps;
``scripts/clock_skew.tcl`` with ``STAGE=groute`` on this run's database, run 19: 57.8 ps).


Sign-off
--------

``signoff run signoff/isoe.toml -j 8 --record``, both modes, with the own checks beside it::

  PASS  slack        39 of 39 items passed, 1825 s
  SIGNOFF PASS isoe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check of the command passes, hold included (``hold_slack_ns=0.000751``, setup
``setup_slack_ns=0.041702``, power 161.58 mW). ``lock`` is not applicable in the clone, which has
no lock folder beside it.

Own checks
----------

==============================  ====================================================
Check                           Result
==============================  ====================================================
Scan shift, every chain         17 of 17 chains pass; the damaged copy fails
Four-state reset check          passes, 5,235 samples; the damaged copy fails
Floorplan, pin, M7, SLVT        clean: M7 896 of 2,673 tracks (33.5%), SLVT 13.1%
                                (21,100 of 161,596 cells)
Clock skew between registers    passes at 53.6 ps (434.6 to 488.3 ps; run 19: 60.2);
                                the damaged copy fails as it must
Stage margins                   fail: placement needs 289 ps and applies none; the
                                tree needs 84 against 74, global route 57 against 51
Hand-off views                  written
==============================  ====================================================

The stage margins::

  place   worst u_dau/u_r2t/client_port[1].u_gate/u_icg/ENA  loss 209.2  near 288.0 at u_dau/u_desc/client_port[1].u_gate/u_icg/ENA  needed 289  none
  cts     worst u_dau/u_r2t/client_port[1].u_gate/u_icg/ENA  loss  33.8  near  83.0 at u_cmd_mgr/sg_used[157]                          needed  84  74 short
  groute  worst u_dau/u_r2t/client_port[1].u_gate/u_icg/ENA  loss  11.3  near  56.9 at u_apb_regs/read_data_c[12]                      needed  57  51 short

(columns of ``scripts/stage_margins.py`` shortened). The worst endpoint itself lost only 33.8 and
11.3 ps from the tree and global route; the shortfalls are at endpoints within 50 ps of it.

DRT-1231
--------

Two probes on run 18's routed database with 95 forced hold buffers, the case that reproduces the
stop, tested whether the ECO route's fresh pin access strands the kept wires:

- ``detailed_route -no_pin_access`` in a fresh session on the repaired database stopped at once
  on an assertion in the router's guide processing, because the router keeps its pin access in
  its own data and has none unless pin access ran in the same session.
- ``pin_access`` on the routed database before the repair, in the session that then repaired and
  routed it, did not help. Detailed route ran pin access again on the repaired database (528
  unique instance patterns against 556 before the repair) and stopped 11 minutes into its first
  iteration on the same pin::

    [ERROR DRT-1231] Pin u_dau/u_desc/lane\[0\].u_lane/m_mask\[50\]$_DFF_P_/SE does not have access point

The cause is still not found, and the ECO's buffering stays off. The clock-buffer swaps above
need no route.

Not run or not checked
----------------------

- The stage margins check fails, so the design is not signed off by the project's own checks,
  and ``stage_margins`` stays in the pending list with run 20's figures. ``rc_fit`` stays too.
- Hold at sign-off is +0.75 ps, a thin margin.
- DRT-1231 is not explained, and the ECO's buffering stays off.

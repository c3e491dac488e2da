Power grid and clock tree studies on runs 09 and 10
===================================================

Run 09 failed sign-off's ``ir`` check at 8.78% on VDD and 8.42% on VSS, and its ``clk`` tree left
150 to 160 ps between the earliest and latest clock pins at SS (``report_clock_latency``), with
15,633 hold buffers. Both were studied on existing databases before the next full run, so that the
next run could take all the fixes at once.

Power grid
----------

Sign-off's drop report for run 09::

  Net              : VDD
  Total power      : 1.56e-01 W
  Average IR drop  : 6.21e-03 V
  Worstcase IR drop: 6.14e-02 V
  Percentage drop  : 8.78 %

The voltage map (``runs/ir-run09.png``, drawn by ``scripts/ir_map.py`` from sign-off's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, VDD left and VSS right, green at no drop, red at
2.5% and white above) shows the middle band at 2 to 5 mV and every cell row in the two macro rows
between 12 and 46 mV. The cause is where the current is. Sign-off gives each regfile 8.83 mW and
each SRAM 6.98 mW, the specification's 3 and 4 mW on top of the 5.8 and 2.9 mW that the kit's
placeholder Liberty views give for their clock pins, so the 16 macros draw 138 of the 157 mW, all of
it in the two rows. That current reached the macros from the M9 pins through M8 straps every
41 um, M7 pairs only between the reserved bands (none within 20 um of the west and east edges),
M6 straps every 5.4 um and 0.12 um M5 straps over the macros.

Each change was judged on run 09's routed database. An OpenROAD session removed the grid, built
the candidate, set sign-off's instance powers and layer resistances, and fed the net at its M9
pins as sign-off does, then ran ``analyze_power_grid``. The same session on the unchanged grid gave
sign-off's 8.78% exactly. The session script was a study aid and is not kept in the repository.

==============================================================  ==============================
Grid                                                            Worst drop
==============================================================  ==============================
run 09's grid                                                   VDD 8.78% (3.04% with the
                                                                macros at 3 and 4 mW alone)
M7 and M9 pairs in the half gaps at both core edges, M8 every   VDD 3.21% (1.10% with the
half band period                                                macros at 3 and 4 mW alone)
the same with M8 every band period, macros at 3 and 4 mW alone  VDD 1.29%
and M5 straps over the macros 0.312 um wide                     VDD 2.95%
and M6 every 2.7 um                                             VDD 1.93%
the same as ``flow/pdn.tcl`` now builds it                      VDD 1.95%, VSS 1.82%
==============================================================  ==============================

A separate M6 grid over the macros alone was tried too. pdngen then cut the core's M6 straps over
the macros and left the new ones joined to nothing above, so 16 macros were unconnected
(PSM-0069), and the denser core M6 was kept instead. Run 09's groute had M6 at 8% of its signal
capacity, so the second M6 pair takes tracks that were free.

Clock tree
----------

``report_clock_latency`` counts the clock gates' own clock pins and the macros, which arrive
earlier than the registers, so its range overstates the skew between registers. The registers'
arrivals were read per clock-gate group instead, first with a study script and then with
``scripts/clock_skew.tcl``.

==========================================  ==========  ============  =================  ================
Tree                                        Registers   Spread (ps)   Gated group means  Ungated
==========================================  ==========  ============  =================  ================
run 09, after the tree (placement RC)       29,511      402.7-486.2   405.4-475.7        448.2-486.2
run 09, final (extracted)                   29,511      385.5-473.1   389.2-466.6        431.4-473.1
frozen RTL (run 10), after the tree         31,618      396.9-517.4   401.5-515.6        454.2-495.1
the same, ``-balance_levels``               31,618      396.9-517.4   401.5-515.6        454.2-495.1
the same, early gates fed from later nets   31,618      not kept      -70.5 to +51.2 ps  mean 484.7
                                                                      from ungated
the same, buffers in front of early gates   31,618      441.8-507.7   -13.4 to +27.2 ps  447.2-482.2
                                                                      from all
==========================================  ==========  ============  =================  ================

The tree builder balanced the 170 gated subtrees against the 5,178 ungated registers only
coarsely, and the spread between registers was almost entirely the spread between gate groups:
inside a group the registers lay within 4 to 24 ps. ``-balance_levels`` changed nothing. Feeding an
early gate from a later tree net near it did not converge in three rounds, because the moved gates
loaded the leaf nets, which moved the ungated mean from 466 to 485 ps. A clock buffer in front of
each gate whose group is more than 10 ps early, one more per round while it stays early, converged
in four rounds with 129 buffers and took the spread from 120.5 to 65.9 ps (1st to 99th percentile
447.5 to 485.1 ps). The remaining spread comes from gate groups up to 27 ps late, which a buffer
cannot pull in. The skew check's aim is 60 ps, so it still fails at this stage. These figures use
placement estimates of the tree wires; the extracted figures come with the next full run.

What was not done
-----------------

The late gate groups were left as they are. The APB capture clock's leaf, 71.9 ps against the
60 ps clock slew limit at TT in run 09, was not addressed in these studies.

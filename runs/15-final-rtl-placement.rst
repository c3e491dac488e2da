Run 15: the final RTL to placement
==================================

Run 15 placed the RTL with the allocation rule of review row T8 (merged at commit 8799022), in
this machine's build folder with four threads, to time the new paths before a full run. Synthesis
gave 141,847 cells and 20,001.7 um2 of cells, 53.40% of the frozen core, whose 52% target holds
for the second freeze's area (51.87%).

The first placement read the fitted estimation table of run 11, which sets ``set_routing_alpha 0``
so that Steiner trees are of minimum length, as the router builds them. Placement then missed by
729 ps::

  place: slow corner WNS -729.0 ps, TNS -210502.2 ps

The worst path ran from the ``scan_en`` port through 178 buffers in a chain, 10.1 ns in all.
Repair had buffered the 32,000-load net along its tree, and a minimum-length tree of a net that
large is one long path. With the tools' default alpha of 0.3 restored after the table, and the
fitted per-um figures kept::

  place: slow corner WNS 3.0 ps, TNS 0.0 ps

==============================  ===================  ===================
Item                            alpha 0              alpha 0.3
==============================  ===================  ===================
WNS, all groups                 -729.0 ps            +3.0 ps
WNS, clk                        from ``scan_en``     +28.1 ps
TNS                             -210,502.2 ps        0
==============================  ===================  ===================

The worst path at alpha 0.3 is the scan-mode bypass from ``rst_n`` to ``cpl_valid`` under its
maximum delay, as in run 13 (+12.9 ps there). No path into the command manager's mask of named
tags is among the 20 worst of any group. The fit's figures were not measured at alpha 0.3, so the
RC fit's 27.7% holds only for the trees it was fitted on. The run stopped at placement.

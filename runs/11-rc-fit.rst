RC fit against the extraction of run 09
=======================================

We compared the placement estimate with OpenRCX on one database, run 09's ``final.odb``. Its
``final_slow.spef`` gives the extracted side. ``estimate_parasitics -placement`` on the same netlist
and placement gives the estimated side. Both go through the same delay calculator
(``dmp_ceff_elmore``, the session default) at the slow corner. The wire delay of an arc runs from a
net's driver pin to one of its load pins, the worse of rise and fall, with no cell delay in it.
Every timing-graph wire arc is read on both sides, so the arcs and load pins are the same.
36,571 signal arcs on 2,353 nets are above 20 ps extracted. Run 09's own fit put 11.6% of them
within 10%, and the kit's figures put 7.9% within.

Diagnosis
---------

The error is both a bias and a spread. With the kit's figures the median ratio of estimated to
extracted delay is 0.545. The natural log of that ratio has a mean of -0.65 and a standard
deviation of 0.48, and with the bias taken out only 19.1% of arcs would be within 10%.

Most of the arcs are on wide nets. 92% sit on nets of 16 loads or more (repair buffers, enables and
the 8 tie nets with 3,901 arcs), and the bias grows with the load count:

============  ======  ==========================  ============
Loads         Arcs    Median ratio, kit figures   Within 10%
============  ======  ==========================  ============
1 or 2        662     1.00                        34%
3 to 8        1,875   1.06                        36%
9 to 16       574     0.85                        22%
17 to 32      8,452   0.61                        3%
33 to 64      16,131  0.49                        2%
65 or more    8,877   0.47                        13%
============  ======  ==========================  ============

Net length explains little, since every length class from 20 to 160 um has a median near 0.5.
Nets routed mostly on M5 to M7 read 1.14 and those on M2 to M4 read 0.52. Routed length is within
2% of Steiner length on the median net above the threshold (10th to 90th percentile 0.98 to 1.09),
so the total wire is right and the capacitance is too. The extracted capacitance per routed um
is 1.07 times the kit's layer figures on the median net. Coupling is treated alike on both sides.
The SPEF holds 114.3 pF of coupling against 85.5 pF to ground, and ``read_spef`` grounds the
coupling at a factor of 1, which is what the kit's per-um figures assume.

The resistance is where the estimate goes wrong. Vias carry 40% of the extracted resistance of the
median net above the threshold (61% over all nets), and the estimator has no vias. The extracted
resistance is 0.93 times the kit's layer and via figures summed over the routed wire, so
OpenRCX and the kit agree per layer. It is the routed shape of a dense net that the estimate
misses. For example, ``u_apb_regs/net6414`` (a BUFx10 driving 43 loads, 64 um routed, 61 um
Steiner) reaches its farthest load, 21.1 um away, over 33.2 um of M2 and M3 and 64 vias, which
come to 2.29 kohm at the kit's figures. Its extracted wire delay is 56.2 ps and the kit estimate
is 20.5 ps. The router builds these nets as a staircase with a via at every turn, so the driver
to load path is both longer and more resistive than the Steiner path.

The tree shape adds to it. Placement estimates on trees that trade length for shorter driver to
load paths (routing alpha 0.3). With minimum-length trees (alpha 0), as the router builds, the kit
figures read a median of 0.652 and the log spread falls from 0.48 to 0.37. What remains is mostly
between nets (log variance 0.111) rather than between the loads of one net (0.027).

Attempts
--------

Each attempt is one set of signal wire figures, estimated on the same database and read against
the same extracted delays. Placement reads no per-layer figure, and the first two attempts leave
clock wires at the kit figures.

#. Per-layer figures weighted by layer use, with vias counted per layer change. The per-layer
   resistance, capacitance and via resistance fitted to the extraction are summed over the routed
   wire and vias of each net above the threshold, weighted by its arcs, and divided by its
   Steiner length in each direction (h 0.0539 and v 0.0736 kohm/um, h 0.182 and v 0.179 fF/um).
   This addresses the missing vias and the M2 and M3 mix.
#. Resistance fitted to the arc delays. Net totals count every via, including those to pins off the
   path, so the first attempt over-reads short nets. The capacitance stays at the fit to totals,
   so that drivers see their extracted load, and the two resistances are chosen to put the most
   arcs within 10%. Six basis estimates (one direction's resistance and at most one direction's
   capacitance set at a time) give each arc's delay for any figures to within about 2%
   (h 0.0300 and v 0.0706 kohm/um).
#. Minimum-length Steiner trees, with the resistance fitted again as in the second attempt. This
   addresses the tree shape. The table sets ``set_routing_alpha 0`` ahead of its wire figures
   (h 0.0309 and v 0.0597 kohm/um, h 0.190 and v 0.185 fF/um). This is what ``make rc-fit`` now
   writes to ``flow/tech/rc_fit.tcl``, and placement sources it.

Letting the capacitance go free as well gives 25% and 34% in the linear model for the second and
third attempts, but only at about 0.09 fF/um, half the extracted figure, so we kept it tied to
the totals.

==========================  ==========  ============  =============  =============
Figures                     Within 10%  Median ratio  Median error   90th pct error
==========================  ==========  ============  =============  =============
Kit                         7.9%        0.545         46.0%          72.3%
Run 09 fit                  11.6%       0.709         36.1%          68.4%
1. Layer use and vias       18.5%       1.051         29.4%          78.9%
2. Fitted to arc delays     19.8%       0.883         26.1%          66.4%
3. Minimum-length trees     27.7%       0.953         19.6%          56.8%
==========================  ==========  ============  =============  =============

The third row is from ``scripts/rc_fit.tcl``, the command behind ``make rc-fit``, run with
``THREADS=4`` on a folder that holds run 09's final database, SDC and SPEF. Its report reads::

  nets    by   figures  count  within   share  median     p5    p95  err50  err90
  signal  arc  kit      36571    2875    7.9%   0.545  0.220  1.034  46.0%  72.3%
  signal  arc  fitted   36571   10146   27.7%   0.953  0.541  1.772  19.6%  56.8%
  signal  net  kit       2353     422   17.9%   0.732  0.332  1.339  31.9%  61.6%
  signal  net  fitted    2353     503   21.4%   1.149  0.667  2.231  25.4% 100.1%

  signal wires: h 3.092e-02 kohm/um 1.898e-01 fF/um, v 5.974e-02 kohm/um 1.848e-01 fF/um, kit 3.232e-02 kohm/um 1.733e-01 fF/um
  rc_fit: FAIL 27.7% of 36571 signal arcs above 20 ps within 10% with the fitted figures (bar 90%, kit figures 7.9%)

The first two rows of attempts come from one ``estimate_parasitics -placement`` each, with the
figures above set by ``set_wire_rc -signal``, read by the same arc walk as ``scripts/rc_fit.tcl``.

What limits it
--------------

The placement estimator takes one resistance and one capacitance per um in each direction for all
signal nets, with no vias and no per-net layer. The residue of the third attempt follows pin
density. Nets with fewer than one load per 20 um of Steiner length read a median of 1.76, and nets
with more than 0.8 loads per um read 0.77. One figure cannot serve both. The loads of one net
also scatter by about 17% (log standard deviation) around that net's own bias, so even a figure
per net would put only 74% of the arcs within 10%. We do not expect 90% within 10% from this estimator on this
block, and ``rc_fit`` stays listed as a miss with the third attempt's figure.

Not checked
-----------

The table has not been through a placement run yet. Minimum-length trees also change the trees
that repair and timing-driven placement see, and the next placement run will show what that does
to buffering and slack. The fit is of run 09's first-freeze netlist, and the frozen RTL has not
been routed yet. The fast-corner SPEF was not compared.

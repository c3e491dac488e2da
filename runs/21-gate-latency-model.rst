Run 21: renewed tree and global-route margins, and placement's clock-gate latency model
=======================================================================================

Run 21 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 0e11ebd with an empty
build folder. Against run 20 it changes only the setup repair targets of the tree and of global
route, from 74 and 51 ps to 90 and 60 ps (``flow/back.mk``), which cover run 20's needed 84 and
57 ps. It also gives a study of placement's loss made on run 21's databases. The clone sat beside
the project's lock folder, so the ``lock`` check ran and passed.

Stages of run 21
----------------

Synthesis, placement and the tree's build had the same inputs as run 20 and gave the same
figures (placement WNS +3.0 ps; the tree moved 83 stray registers, put 154 clock buffers in front
of early gates and fed 5 late gates up; clk latency 344.4 to 497.3 ps at the slow corner). Only
the repairs differ:

===================  ==================================  =================================
Stage                Run 20 (74 and 51 ps)               Run 21 (90 and 60 ps)
===================  ==================================  =================================
Tree, after repair   setup +23.4 ps (SS), hold -2.6 ps   setup +26.2 ps (SS), hold -2.6 ps
                     (FF), 14,312 hold buffers           (FF), 14,326 hold buffers
Global route         WNS +36.2 ps, hold +9.9 ps (FF),    WNS +36.3 ps, hold +10.0 ps (FF),
                     1,692 and 19 hold buffers, 60 slew  1,567 and 10 hold buffers, 66
                     buffers in 37 nets, no overflow,    buffers in 39 nets, no overflow,
                     172,412 instances                   172,315 instances
Detailed route       0 markers after 8 iterations        0 markers after 7 iterations
                                                         (50,991, 8,229, 6,314, 303, 17, 4,
                                                         0)
===================  ==================================  =================================

Neither repair reached its target: the tree's stopped at +26.2 ps against 90 ps and global
route's at +36.3 ps against 60 ps, as in earlier runs. The post-route ECO made 16 clock-buffer swaps and took
routed hold at FF from -2.5 to +2.1 ps, and the final stage's extracted timing gave setup +50.6 ps
at SS (run 20: +41.7 ps) and hold +2.1 ps at FF (run 20: +0.8 ps)::

  eco: routed, fast setup WNS   219.1 ps, TNS       0.0 ps, hold WNS   -2.5 ps, TNS     -4.2 ps
  eco: threshold-voltage swaps in place, 0 for setup, 0 for hold, 16 clock buffers for hold, 0 for slew
  final: slow setup WNS    50.6 ps, TNS        0.0 ps, hold WNS    2.5 ps, TNS      0.0 ps
  final: fast setup WNS   219.1 ps, TNS        0.0 ps, hold WNS    2.1 ps, TNS      0.0 ps

``scripts/stage_margins.py`` on the final stage's extracted slack (the same files that
``make margins`` reads) gives::

  place   worst u_rx_parser/h_hint_valid  loss 107.7  near 273.1 at u_dau/u_desc/client_port[1].u_gate/u_icg/ENA  needed 274  none
  cts     worst u_rx_parser/h_hint_valid  loss  42.6  near  82.0 at u_cmd_mgr/sg_used[100]                          needed  83  90 covers
  groute  worst u_rx_parser/h_hint_valid  loss  15.7  near  55.6 at u_apb_regs/read_data_c[4]                       needed  56  60 covers

(columns shortened; 319 endpoints within 50 ps of the worst). The renewed margins of the tree and
of global route cover run 21's losses, and placement still applies none.

Sign-off
--------

``signoff run signoff/isoe.toml -j 8 --record``, both modes, with the own checks beside it::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        39 of 39 items passed, 1229 s
  SIGNOFF PASS isoe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup ``setup_slack_ns=0.050633``, hold ``hold_slack_ns=0.0021``, power 161.59 mW
(``runs/signoff.csv``).

==============================  ====================================================
Own check                       Result
==============================  ====================================================
Scan shift, every chain         17 chains passed, 0 failed; the damaged copy fails
Four-state reset check          passes, 5,235 samples; the damaged copy fails
Floorplan, pin, M7, SLVT        clean: M7 896 of 2,673 tracks (33.5%), SLVT 13.1%
                                (21,193 of 161,499 cells)
Clock skew between registers    passes at 54.3 ps (ungated registers 434.6 to
                                465.5 ps, 170 gated groups -17.9 to +24.4 ps from
                                the mean); the damaged copy fails
Stage margins                   fail at placement only: 274 ps needed, none applied;
                                the tree 83 against 90, global route 56 against 60
Hand-off views                  written
==============================  ====================================================

``make signoff`` ends with ``10 passed, 1 failed``, so the block is not signed off by the
project's own checks. The one miss is placement's margin, which this run's flow did not apply.

Placement's loss
----------------

Placement times with ideal clocks. A clock gate's clock pin then arrives with the registers, but
the tree balances every gated group's registers against the ungated ones, so on the built tree
the gate's clock pin arrives earlier by the gate's delay and its gated subtree. The enable path
into the gate loses that much from placement on, and run 20's largest loss from placement to
sign-off, 288.0 ps, was at such an enable.

``scripts/gate_latency.tcl`` measured this insertion delay on run 21's tree database
(``GATE_STAGE=cts``, placement parasitics, slow corner)::

  gate_latency: 170 clock gates measured on the cts database
  gate_latency_fit: a 7.7 ps, b 15.94 ps per doubling; 170 gates, insertion 87.7 to 175.3 ps;
    fit error median 8.9 ps, 90th percentile 20.4 ps, largest 24.6 ps

It grows with the count of registers below the gate, from about 90 ps at 24 to 32 registers to
167 to 170 ps at the 527 to 529 registers of the DAU client-port gates. The fit,
insertion = 7.7 ps + 15.9 ps x log2(registers), is ``flow/gate_latency_fit.tcl``, written by
``scripts/gate_latency_fit.py`` (``make gate-latency``). The generator fails on a table line with a
field that is not a number and on a table of fewer than 10 gates; both were tried.

``flow/gate_latency.tcl`` gives each gate's clock pin the model's latency before its registers,
and its gated output a latency of zero, so that the registers below it stay where ideal clocks
put them. A small netlist confirmed that OpenSTA carries a pin latency down to the registers
below that pin, which is why the gated output gets its own zero. Placement sets the model before
global placement and keeps it to its end, where it now writes its own slack for the stage margins
with its own estimation RC. Until this change the tree stage wrote placement's slack, with the
kit's RC where placement uses the fitted table, so earlier runs' placement losses were read on a
slightly different estimate from the one that placement saw.

On run 21's placed database, timed with the model (a probe, not a flow stage), the largest loss
from placement to global route among the 118 endpoints within 50 ps of global route's worst went
from 260.4 ps (``u_dau/u_desc/client_port[0].u_gate/u_icg/ENA``) to 109.5 ps
(``u_tx_sched/u_read/tag_read[0]``, a register fed from the ``dma_`` inputs). Against run 21's
extracted final slack, the same probe gives placement's needed margin as follows::

  placement's RC, with the model   loss 77.9   near 104.8 at u_dau/u_desc/client_port[1].u_gate/u_icg/ENA  needed 105  120 covers
  kit RC, with the model           loss 107.7  near 152.5 at u_apb_regs/read_data_c[14]                     needed 153  120 short
  kit RC, no model (the flow's)    loss 107.7  near 273.1 at u_dau/u_desc/client_port[1].u_gate/u_icg/ENA  needed 274  none

So on run 21's own placement, a margin of 120 ps read with placement's own estimate covers the loss
to sign-off. That placement was made without the model; a placement made with it is another
placement, which the next complete run measures.

Trial through the tree
----------------------

A trial took branch ``gate-latency`` (the model, and a setup repair at placement to
``PLACE_SETUP_MARGIN`` = 120 ps) from run 21's synthesis through placement and the tree, on four
threads, so its placement differs from run 21's for the thread count as well. Placement's repair
found 630 endpoints under 120 ps, worst -36.4 ps against the target, resized 366 cells (300 of
them to another threshold voltage), inserted 46 buffers and cloned 2, and left 5 endpoints under
the target, the worst ``cpl_valid``, a max-delay port path::

  place: clock-gate latency model on 170 gates, 80.8 to 151.8 ps before their registers
  place: slow corner WNS 76.6 ps, TNS 0.0 ps

=======================================  ===================  ===========================
At the tree                              Run 21, no model     Trial
=======================================  ===================  ===========================
Setup before the tree's repair (SS)      -111.4 ps            -10.2 ps
Endpoints under the 90 ps target         615                  89
Setup after repair (SS)                  +26.2 ps             +23.1 ps
Hold after repair (FF)                   -2.6 ps              +5.9 ps
Hold TNS before repair (FF)              -64,418 ps           -35,905 ps
Hold buffers                             14,326               10,814
Stray registers moved                    83                   67
Largest loss, placement to tree,         228.4 ps             169.5 ps
within 50 ps of the tree's worst         (skid gate enable)   (``u_rx_place/u_skid_gate/
                                                              u_icg/ENA``)
=======================================  ===================  ===========================

The tree starts far closer to its target and adds a quarter fewer hold buffers. Setup after the
tree's repair is about the same. Run 22, the first complete run with the model (``make signoff``
on eight threads in a fresh clone of ea56ae4), gave exactly the trial's figures through the tree
(placement WNS +76.6 ps; tree -10.2 ps before repair, +23.1 ps and +5.9 ps at FF after it, 10,814
hold buffers), so the drop comes from the model and not from the thread count.

What is left
------------

- The enable of ``u_rx_place/u_skid_gate`` comes from the ``dma_wr_ready`` input. On the trial's
  tree its path carries two hold buffers that the tree's hold repair put on that input (about
  63 ps), launches from the reference register of the port budgets, 35 ps after the clk register
  mean, and meets the gate's clock pin 153 ps before the mean, against the model's 119.5 ps.
  Placement models none of the first two.
- Placement's margin of 120 ps covers run 21's placement read with the model and placement's
  RC (105 ps needed), but the trial, with a placement made under the model, lost 169.5 ps from
  placement to the tree at the skid gate's enable (read with the kit's RC, as the tree stage then
  wrote placement's slack), so it may not cover a placement made with the model. What the model leaves out is its own error (up to 24.6 ps), the 5% derate on the clock
  paths, which ideal clocks don't carry, the tree's spread, and at the ports the tree's hold
  buffers on inputs and the registers' distance from the mean arrival that the port budgets
  count from. ``stage_margins`` stays in the pending list.
- No complete run has used the model yet; the next ``make signoff`` will be the first, and it
  measures placement's loss with it.
- The fit comes from the tree's estimate, not from extraction. ``make gate-latency`` on a final
  database fits it to extracted arrivals.

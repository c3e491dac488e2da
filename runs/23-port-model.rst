Run 23: the clock-gate model through global route, and placement's port model
==============================================================================

Run 23 is ``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 20af269 with an empty
build folder, the first complete run with placement's clock-gate latency model and its 120 ps
repair target. Against run 21 it adds only that model and two changes that leave the figures as
they were (one walk below a clock gate for the flow and the measuring script, and the shared
endpoint-slack writer in the final stage). Its placement and tree gave the figures of the trial
recorded in runs/21-gate-latency-model.rst, so the model's effect does not depend on the thread
count.

The run stopped in the second iteration of detailed route, when its machine was shut down, so it
has no final stage and no sign-off. Its figures through global route stand below. Run 24 repeats
the complete flow with the port model that this record derives.

Stages of run 23
----------------

====================  ====================================  ====================================
Stage                 Run 21 (no model)                     Run 23 (gate model, 120 ps)
====================  ====================================  ====================================
Placement             WNS +3.0 ps                           WNS +76.6 ps with the model, worst
                                                            ``cpl_valid``
Tree, before repair   setup -111.4 ps (SS)                  setup -10.2 ps (SS)
Tree, after repair    setup +26.2 ps, hold -2.6 ps (FF),    setup +23.1 ps, hold +5.9 ps (FF),
                      14,326 hold buffers                   10,812 hold buffers
Global route          setup +36.3 ps, hold +10.0 ps (FF),   setup +10.8 ps, hold +10.0 ps (FF),
                      1,567 and 10 hold buffers,            2,986 and 17 hold buffers,
                      172,315 instances, no overflow        170,424 instances, no overflow
====================  ====================================  ====================================

Global route's worst paths run from ``u_rx_place/queue_read_ptr`` to the clock-gate enables of the
receive data queue (``u_rx_parser/u_data/u_queue``), at +10.8, +18.0 and +21.9 ps. They lost
67 to 79 ps from placement, of which 12 to 25 ps came after the tree.

Where placement's loss is left
------------------------------

With the gate model, the loss from placement to the tree (placement's own slack file against the
tree's, both with placement parasitics) is largest at the ports. Among the 48 endpoints within
60 ps of the tree's worst::

  loss   place    tree   endpoint
  167.3  212.2    44.8   u_rx_place/u_skid_gate/u_icg/ENA
  155.9  206.9    51.0   u_rx_place/u_out_gate/u_icg/ENA
  127.6  195.0    67.4   u_tx_sched/u_read/tag_read[0]$_SDFFE_PP0P_/D
  125.9  150.3    24.4   u_tx_sched/u_read/read_valid[1]$_SDFF_PP0_/D

Both gates take their enable from ``dma_wr_ready``, and the ``u_read`` registers from
``dma_rd_last`` and ``dma_rd_valid``. The tree's path from ``dma_wr_ready`` shows the two parts
that placement does not see::

  476.5 ^ u_tx_sched/u_read/seg_entry[0][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  425.0  901.5 v input external delay
   25.7  936.9 v hold24554/Y (BUFx2_ASAP7_75t_L)
   33.8  970.8 v input19288/Y (BUFx2_ASAP7_75t_L)
   37.9 1008.6 v u_rx_place/hold24555/Y (BUFx2_ASAP7_75t_L)

The input delay counts from the late arrival of the reference register that the port budgets name
(476.5 ps), while the capture registers arrive early at 404.1 ps on average, and the tree's hold
repair put 61.4 ps of buffers on the input. With ideal clocks all three are zero. At global route
only four endpoints lie within 50 ps of the worst, and ``u_rx_place/u_out_gate/u_icg/ENA``
(+60.6 ps) still carries a 146.3 ps loss from placement, above the 120 ps margin.

Placement's port model
----------------------

The fix models those parts at placement, as the gate model does for the clock gates. On run 23's
tree, ``scripts/gate_latency.tcl`` now also reads the reference register's early and late arrival
(412.7 and 476.5 ps), the registers' mean early and late arrival (404.1 and 464.8 ps) and, for each
core input, the hold buffers on its worst setup path. Ten inputs reach logic beyond their port
register, with 0 to 99.1 ps of padding and a median of 25.7 ps. Placement adds
476.5 - 404.1 + 25.7 = 98.1 ps to the core input budgets and 464.8 - 412.7 = 52.1 ps to the core
output budgets, through ``flow/gate_latency_fit.tcl`` and ``constraints/isoe_flow.sdc``, and only
before the tree is built. The same reading renewed the gate fit to 9.2 ps + 15.75 ps per doubling
(170 gates, median error 9.9 ps, largest 27.1 ps).

A trial of the model ran on four threads from an empty build folder (commit 9286ffc, which differs
from c6a4e54 on main only in comments and documents) through global route:

==========================================  ======================  ===========================
                                            Run 23                  Trial with the port model
==========================================  ======================  ===========================
Placement WNS, with its models              +76.6 ps                +28.1 ps (``cpl_valid``)
Placement repair                            46 buffers, 366 sized   47 buffers, 563 sized
Tree, setup before repair (SS)              -10.2 ps                +1.7 ps
Tree, setup and hold after repair           +23.1 ps, +5.9 ps       +23.6 ps, +1.4 ps
Hold buffers at the tree                    10,812                  12,809
``u_rx_place/u_skid_gate/u_icg/ENA``, tree  +44.8 ps                +81.0 ps
``u_rx_place/u_out_gate/u_icg/ENA``, tree   +51.0 ps                +78.9 ps
Largest loss, placement to tree, within     167.3 ps (48            65.8 ps (27 endpoints,
60 ps of the tree's worst                   endpoints)              a receive-queue gate)
Global route, setup (SS)                    +10.8 ps                +19.5 ps
Hold buffers at global route                2,986 and 17            1,963 and 10
==========================================  ======================  ===========================

The two gates fed by ``dma_wr_ready`` gained about 30 ps at the tree, because placement's repair
now worked on their paths. The cost is about 2,000 more hold buffers at the tree, since the
repaired input paths are shorter.

Not run or not checked
----------------------

Run 23 has no detailed route, final stage or sign-off, so its loss from placement to extracted
sign-off was not measured. The losses above run to the tree and to global route only. The trial's
losses from placement to global route were not computed before its build folder was lost, so the
trial shows the model's effect at the tree and only the worst slack at global route.

The input term uses the median padding of ten inputs. An input with more padding than the median
(``dma_rd_last`` has 68.9 ps, the largest is 99.1 ps) still loses more at the tree than placement
allows for. Like the gate fit, the port model comes from a single tree (run 23's), and a tree
built after a placement with the model can differ from it.

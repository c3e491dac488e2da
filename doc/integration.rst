==============================
Guanaco-ISOE integration notes
==============================

``isoe`` is one flat hard block, the iSCSI initiator offload engine of one 100GbE port. The NIC
places two instances, each between the host DMA engine and the TCP offload engine (TOE) of its
port, with the command queue manager and an APB bridge as its other partners. Ports and registers
are specified in *Guanaco-ISOE interface*. This note gives what the chip must provide around the
block.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Pin
     - Expected
   * - ``clk``
     - 1.0604 GHz (0.943 ns), the clock of the host DMA, TOE, command and completion interfaces
   * - ``pclk``
     - 200 MHz (5.0 ns), asynchronous to ``clk``
   * - ``rst_n``
     - Active low, may be asserted and released at any time, low across at least one rising edge
       of ``clk``
   * - ``presetn``
     - Active low, may be asserted and released at any time, together with the APB master's reset,
       low across at least one rising edge of ``pclk``

Both resets are synchronized inside the block, so they need no timing relation to their clocks.
Each reset is asserted inside the block at a clock edge, two or three edges after its pin falls, so
its clock must keep running while the pin is low. At power-up the port gating and the flushes are
unknown until ``clk`` has run for two edges with ``rst_n`` low, and the APB outputs until ``pclk``
has run for three edges with ``presetn`` low.

The block's partners on the ``clk`` interfaces must share ``clk`` itself, or its phase at the
boundary, because all ports are timed as a synchronous interface. Each reset may be applied alone.
A core reset keeps the APB side answering, and an APB reset leaves core traffic running. The APB
master must be reset with ``presetn``, because an access open at an APB reset gets no answer.

In ``shift`` mode both clocks run at 10 ns and are pulsed in the same tester cycle, ``scan_mode``
is 1, and the tester holds ``rst_n`` and ``presetn`` high. ``scan_en`` is 1 while the chains shift,
and it is timed from a launch 4 ns after the ``clk`` edge to every scan flop and clock gate, of
both domains. There are 17 chains, 0 to 15 in ``clk`` and 16 in ``pclk``.

Flush rules
===========

``cmd_flush``, ``dma_flush`` and ``tcp_flush`` are high while the core is in reset, and fall one edge after the
core ports open, as tabled in *Guanaco-ISOE interface*, section Resets. The partners must follow
these rules, or stale data from before the reset will be taken as new.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Partner
     - Rule while the flush is high
   * - Host DMA engine (``dma_flush``)
     - Drop all outstanding reads of this engine, including beats not yet returned. Discard a
       taken write request whose beats are incomplete, and write beats taken ahead of a request
       that was not taken. Perform only writes whose request and every beat were taken before the
       flush rose, so that the first write after the flush starts at a request of its own.
   * - TOE (``tcp_flush``)
     - Abort an open transmit packet. Discard the rest of an open receive packet and offer the next
       receive beat as the start of a packet. Close the engine's TCP connections.
   * - Command queue manager (``cmd_flush``)
     - Abandon a command of which some beats have been taken. After a clock edge at which the flush
       is high, the next beat offered must be a header beat, of that command restarted or of the
       next one. A header beat taken at the last edge at which the flush is high starts a command,
       and its SG beats follow. ``cmd_ready`` stays low for at least two edges after the flush
       rises, so the queue manager sees the flush before any beat can be taken.

Every task is lost at a core reset without a completion, and host software logs in again before it
enables a connection.

Write visibility
================

An accepted write (the request and all its beats) must be visible to the host before any completion
that is posted after it. The engine posts the completion of a task that can have written to the
host (from placement, or an aborted completion of a sweep) only after the host DMA engine has taken
every earlier write request and beat, and relies on this rule for the host to read the data once it
sees the completion.

In the other direction, every host read of a write task has returned and every PDU of the task has
been taken by the TOE (its ``tcp_tx_tlast`` beat) before the task's completion is posted. Host
software may therefore reuse the task's buffers as soon as it sees the completion, and the TOE never
carries a PDU of that task after it.

Outline, pins and routing
=========================

The die is 175.392 by 278.640 um, with the core 2.16 um inside each edge. The outline was fixed
at RTL freeze from the synthesized area of the frozen RTL (see *Guanaco-ISOE specification*,
section RTL freeze).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layers
   * - West, upper half
     - ``cmd_``, ``cpl_``
     - 390
     - M4 and M6
   * - West, lower half
     - ``dma_``, ``dma_flush``
     - 443
     - M4 and M6
   * - East
     - ``tcp_tx_``, ``tcp_rx_``, ``tcp_flush``
     - 307
     - M4 and M6
   * - South
     - ``apb_``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_``
     - 122
     - M5

The north edge has no pins. Pins are kept clear of the spans beside the corner macros, so on the
west edge they sit between 46.4 and 240.6 um from the bottom, on the east edge between 32.7 and
240.4 um, and on the south edge between 21.3 and 162.4 um from the west corner. These figures
are printed by the floorplan stage, and the floorplan check compares the die and the pin counts
above with the database. Exact positions are in the LEF.

The block routes signals on M1 to M7. A third of its M7 tracks is kept free for chip buses that
cross it, in eight vertical bands, evenly spaced across the width and running the full height.
Each band is 112 tracks (7.168 um) wide and the bands repeat every 21.38 um, so they take 896 of
the core's 2,673 M7 tracks (33.5%). Chip buses may cross on M7 inside the bands only.
Between the bands M7 carries the block's power pairs and signals. M8 and M9 inside the block carry
only power.

The port budgets in *Guanaco-ISOE interface* are the part of the cycle left to the chip side,
with the partners' registers at the far end. They assume each input driven by a cell no weaker than
``BUFx4_ASAP7_75t_L`` and no more than 5 fF on each pin.

Power
=====

The supply pins are the block's M9 straps, VDD and VSS, 1.6 um wide and running the full core
height. There are nine pairs: one in each of the seven gaps between the reserved M7 bands (about
21.38 um apart) and one near each side edge, about 4.9 um inside the core. The chip grid must land
on them. The M8 and M9 mesh inside the block feeds M7 pairs under the M9 pairs, and from there the
M6 and M5 straps and the M1 and M2 rails. Macros are fed by M5 straps over their M4 supply bars.

The specification limits static IR drop to 2.5% on each rail, and in a hierarchy that limit is
shared between the levels because their drops add. Measured from the block's M9 pins, with every
regfile at 8.8 mW and each SRAM at 7.0 mW (the specification's 3 and 4 mW on top of their
placeholder Liberty power), the block drops 2.06% on VDD and 1.93% on VSS at 161.6 mW (runs 16 to 19, as in run 13).
That leaves the chip's grid up to those pins 0.44% of the supply (3.1 mV) on VDD and 0.57% on VSS.
If the chip needs a larger share, the block must be signed off again at the smaller one. The drop
figures rest on the macros' assumed power and are estimates.

Hand-off views
==============

``make views`` writes the views into ``build/views`` from the final routed and extracted
database. Each Liberty view is written in an OpenROAD session of its own, with only that corner
loaded, because with both corners loaded the fast view takes the slow clock-to-output and hides
hold misses at the chip level. The views are written without the ports' driving cell, so the chip
applies its own drivers.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``final.gds``
     - Layout of the block. The regfile and SRAM macros are abstract in the kit and appear as empty
       cells where the kit has no layout for them.
   * - LEF
     - ``isoe.lef``
     - Abstract with the signal pins and the power pins on M9. Every layer that the block uses is
       obstructed over the whole outline, except M7, where the eight reservation bands are left
       free and the rest is obstructed. ``make check-lef`` compares the M7 obstructions with the
       bands and the M7 metal of the final database.
   * - Liberty
     - ``isoe_slow.lib``, ``isoe_fast.lib``
     - Timing model of the block at SS and FF. Arcs through the regfiles and the SRAM rest on their
       typical-only models with a 10% derate, so they are estimates, and each file says so in its
       first lines.
   * - Netlist
     - ``final.v``
     - Verilog of the final block, with scan inserted
   * - SPEF
     - ``final_slow.spef``, ``final_fast.spef``
     - Parasitics from OpenRCX extraction of the routed block, per corner
   * - SDC
     - ``isoe_func.sdc``, ``isoe_shift.sdc``, ``final.sdc``
     - Constraints for the ``func`` and ``shift`` modes, and the flow's constraints as the last
       stage read them

Which figures are estimates: every timing figure that passes through a macro (the regfiles and
the SRAM have typical-only views), the macro power (the specification's 3 and 4 mW on top of the
kit's placeholder Liberty power), and therefore the IR drop.

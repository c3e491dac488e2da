==========================
Guanaco-ISOE specification
==========================

Design
======

Guanaco-ISOE is the iSCSI initiator offload engine of one 100GbE port on our storage NIC. It sits
between the host DMA engine and the TCP offload engine (TOE), and the NIC carries two of them, one
per port. The host posts SCSI commands on a 256-bit command queue. The engine turns each command
into a task, sends the SCSI Command and Data-Out PDUs to the TOE, writes Data-In into host memory
and posts a 128-bit completion when the task ends.

The engine handles the full-feature phase of RFC 7143. It sends SCSI Command, Data-Out and NOP-Out
PDUs and receives Data-In (with status when the S bit is set), R2T, SCSI Response, NOP-In and
Reject. Login and text negotiation stay in host software, which writes the negotiated values into
the connection table through the APB window and then enables the connection. From the accelerator
in "Design of a Giga-bit Hardware Accelerator for the iSCSI Initiator" we keep the descriptor
memory with base-plus-offset addressing, the pending-command, R2T and scatter-gather tables and the
on-the-fly CRC32C, at 128-bit width.

The block is flat, with top module ``isoe``, in ASAP7 at 1.06 GHz. It was sized at about 50,000
standard cells and 16 macros, and it synthesizes to 135,723 cells at RTL freeze with the one
builder that the sizing rule chose (see Size and builder count, which tables the first synthesis). There is one level and no hardened partition, because a block of
this size still routes flat in less time than a partition would save. Ports, formats and registers
are specified in *Guanaco-ISOE interface*, and the chip-level rules in *Guanaco-ISOE integration
notes*.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Job
   * - Command manager
     - ``isoe_cmd_mgr``
     - Takes command beats, allocates a task tag and SG entries, writes the descriptor and SG rows
       and appends the task to its connection's pending list
   * - Transmit scheduler
     - ``isoe_tx_sched``
     - Pops tasks in CmdSN order inside the MaxCmdSN window, takes R2Ts and NOP-Out requests, and
       hands jobs to the builders in turn
   * - Transmit PDU builder (``BUILDERS`` of them)
     - ``isoe_tx_builder``
     - Builds the 48-byte BHS of each PDU of a job, walks the SG list and issues host reads
   * - Host read arbiter
     - ``isoe_tx_read_arbiter``
     - Passes the ``dma_rd_req_`` port between builders in job order, queues the segment lengths and
       lists the task tag of every read until its data is back
   * - PDU merge
     - ``isoe_tx_pdu_merge``
     - Merges the builders' PDUs into one queue in job order
   * - Transmit stream
     - ``isoe_tx_stream`` (with ``isoe_tx_stream_align`` and ``isoe_tx_stream_fifo``)
     - Sends header, header digest, data, pad and data digest on ``tcp_tx_`` at one beat a cycle
   * - CRC32C (four instances)
     - ``isoe_crc32c``
     - 16 bytes a cycle with any first and last byte, one-cycle state loop, digest two cycles after
       the last beat
   * - Receive parser
     - ``isoe_rx_parser`` (with ``isoe_rx_parser_port``, ``_fifo`` and ``_data``)
     - Checks each received PDU, updates descriptor and connection rows, stores R2Ts and requests
       NOP-Out answers
   * - Receive placement
     - ``isoe_rx_place``
     - Walks the SG list to the buffer offset from the task's kept SG position and writes Data-In
       to the host on ``dma_wr_``
   * - Completion
     - ``isoe_cpl``
     - Posts completions on ``cpl_``, frees tags and SG entries, and sweeps disabled connections
   * - Descriptor access unit (DAU)
     - ``isoe_dau``
     - Four memory groups, each with an arbiter and a read-modify-write pipeline
   * - APB registers
     - ``isoe_apb_regs``
     - APB slave in ``pclk``, core registers, connection enables and the indirect memory window

Memories, clock gates and synchronizers sit behind the wrappers ``isoe_rf128x64``,
``isoe_rf64x64``, ``isoe_sp256x64``, ``isoe_clock_gate``, ``isoe_sync`` and ``isoe_reset_sync``.
Shared constants (DAU operation codes, client slices, row field positions, exception codes) are in
``isoe_pkg``.

The transmit pipeline runs from the command manager through the pending list, the scheduler, the
builders and the PDU merge to the transmit stream. The receive pipeline runs from the parser through
placement to completion. The two pipelines meet only in the memories, and all memory accesses go
through the DAU.

The parameter ``BUILDERS`` (1 to 3, planned 2) is the one sizing parameter. It is set once, from
the cell count of the first synthesis, to the value that comes nearest 50,000 cells. That rule gave
``BUILDERS = 1``, which is the top level's default.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Domain
   * - ``clk``
     - 0.943 ns (1.0604 GHz)
     - ``rst_n``
     - Everything except the APB half of ``isoe_apb_regs``
   * - ``pclk``
     - 5.0 ns
     - ``presetn``
     - APB slave and the APB-side registers

The clocks are asynchronous. Each reset pin sets a two-stage ``isoe_reset_sync`` in its domain
asynchronously, and the synchronizer releases synchronously. Its output then passes through two
plain flops (``retime1`` and ``retime2`` in ``isoe_reset_stage``) before it reaches any synchronous
reset, clock-gate enable, port gate or flush, so the reset is asserted at a clock edge as well. The
synchronized reset (``rst`` or ``prst``) therefore rises at the second or third rising edge after
the reset pin falls, and falls at the fourth or fifth after it rises. Only the synchronizer flops
have an asynchronous reset. Every other flop uses a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. The two plain flops have no reset at all, since the synchronizer fills
them with ones within two edges, and they are scan flops like the rest. Each clock-gate enable is
ORed with its domain's synchronized reset, so that gated registers see the reset edge.

We retime the assertion because the partners keep running through a core reset. If the
synchronizer output drove the port gates and flushes directly, they would change at the moment
``rst_n`` fell, which can be inside the setup window of the TOE's or the host DMA engine's
registers. Two partner flops could then take different values of ``tcp_flush``, or go metastable,
and the two sides could disagree on whether that edge moved a beat. The synchronous-reset flops of
both domains, the APB outputs among them, would see the same kind of change on their inputs.
``rst_n`` has no timed arrival, so static timing never checks such a path, and RTL simulation shows
a clean edge. Behind ``retime2`` every one of these paths starts at a flop of its own clock and is
timed like any other. ``retime1`` takes the synchronizer output, which can rise just before an edge,
and has a whole cycle to settle before anything samples it. The price is two more cycles before the
logic and the ports stop, which changes nothing for the partners, and a clock that must run while
the reset pin is low.

Every state that a reset must clear is kept in flops: the 256-bit task tag free map, the 256-bit
SG free map, the R2T FIFO pointers and the 64-bit connection-enable vector. Rows in the regfiles
and SRAMs are not cleared. A connection's row is trusted only while its enable bit is set, and
the enable writes the connection's pending count as zero. A descriptor row is rewritten in full
when its tag is allocated.

A core reset alone clears all core flops and leaves the APB half running. From the edge at which
the core reset rises, the ready and valid outputs of the core ports are forced low after their port
registers, so no port accepts a transfer while the logic behind it is in reset. The forcing and the
three flushes are driven by three port copies of the reset (``g_copy[i].port_reset`` in
``u_core_reset_stage``), one for each pin group: command and completion, host DMA, and TCP. Each
copy loads only the gates of its own group, so it is placed at those pins. The copies must stay off
the reset tree, which reaches every register, because behind the end of that tree the handshakes
missed their port budgets by up to 248 ps (run record *First placement of the full design*), and a
single copy that served both die edges still missed by 33.5 ps (run record *The frozen RTL: review fixes,
bench, synthesis and placement*). Synthesis would merge the equal copies, so they carry the keep attribute. Each copy
loads ``retime1 | retime2``.
It samples ``retime1`` at the same edge as ``retime2``, so the ports close at the edge at which the
core reset rises, and the OR holds it one edge longer, so the ports open exactly one edge after the
core registers leave reset. ``retime1`` falls one edge after the synchronizer output, which is
released synchronously, so on release both flops see the same clean value. For example, when the
first rising edge of ``clk`` after ``rst_n`` rises already sees it high, the core reset falls at
edge 4, the core registers run from edge 5, the ports open at edge 5 and the flushes fall at edge 6.
The full tables are in *Guanaco-ISOE interface*, section Resets. ``cmd_flush``, ``dma_flush`` and
``tcp_flush`` are high while the ports are forced and for one cycle more, and the queue manager,
the host DMA engine and the TOE then drop what was open with this engine, as set out in
*Guanaco-ISOE integration notes*. Every task is lost without a completion, and software logs in
again before it enables a connection.

An APB reset alone restores the APB-side registers and drops an open APB access, while the core
keeps running. APB accesses to core registers cross by a request level, an acknowledge level and a
busy level, each through ``isoe_sync``. The APB copy of busy resets to busy, so after an APB reset
no request is raised until the core has been seen idle, and a late acknowledge of an access from
before the reset cannot complete a new one. An access that finds the core in reset, or that the
core reset cuts short, completes with ``apb_pslverr``. The exact outcomes are tabled in
*Guanaco-ISOE interface*, section Resets.

Modes and scan
==============

Two modes are signed off. In ``func``, ``clk`` runs at 0.943 ns and ``pclk`` at 5.0 ns with
``scan_en`` and ``scan_mode`` held at 0. In ``shift``, both clocks run at 10.0 ns with
``scan_mode``, ``rst_n`` and ``presetn`` held at 1, and ``scan_en`` is timed from the tester's
4 ns launch to every SE pin of the scan flops and clock gates. The tester pulses both clocks in
the same cycle, so ``shift`` times them together. The flow's constraints leave
``scan_en`` and ``scan_mode`` free, so that repair sees the shift paths through the clock gates.

Every flop is a scan flop except the stages of ``isoe_sync`` and ``isoe_reset_sync``. Sixteen
chains run in ``clk`` and one (chain 16) in ``pclk``, balanced to within 10%. They are first
stitched after placement in vertical strips that start and end near the scan pins on the south
edge, and cut again from the same flops once the clock tree stands, leaf by leaf, so that two
neighbours in a chain share a clock leaf except where a leaf ends. A step between leaves is a
hold path with almost no data delay, and the first tree showed that stitching by location alone
costs about 20,000 of them (runs/06-first-clock-tree.rst). At each chain's end the cut crosses
only buffers that serve the chain alone. A repair buffer whose output also feeds logic stays
where it is, because moving its input moves the logic with it, as happened to one carry input
of builder 0 in run 16 (runs/16-final-rtl-signoff.rst). No chain
crosses a domain, so no lockup latch is needed. Clock gates are ``ICGx*_ASAP7_75t_L`` behind
``isoe_clock_gate`` with their test enable on ``scan_en``. In ``scan_mode`` the reset pins drive
the synchronized resets directly, so that reset is controllable from the tester. When a test leaves
``scan_mode`` after a core reset, it must hold ``scan_mode`` high until edge 6 after ``rst_n``
rises, when the two retiming flops and the port copy have emptied. Dropping it earlier closes the
ports again for a cycle and raises the flushes between clock edges.
The scan shift simulation through every chain (``make scan-flush``) runs on the final netlist in
``make signoff``. In run 16 all 17 chains shift, and both damaged copies fail.

Timing exceptions
-----------------

``scan_en`` only changes between shift cycles. The sign-off ``shift`` mode times it from its 4 ns
input delay against the 10 ns shift clock, which leaves its tree, to every scan flop and clock
gate, about 5.9 ns after the 28 ps uncertainty and the SE setup time. The flow's constraints time
it against ``clk``, where a plain one-cycle check would ask for the whole tree in 0.943 ns, a
budget that no mode has. They give it the same 4 ns input delay and a setup multicycle of 10 core
cycles (9.43 ns), so the tree gets 5.43 ns in the flow, less than in sign-off, and a hold
multicycle of 9, which keeps the hold check at the launch edge. ``make check-scan-enable`` loads
the ``shift`` constraints and fails unless every SE pin has a setup and a hold check from
``scan_en``.
Every timing exception is listed below with its reason.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Exception
     - Constraints
     - Reason
   * - Setup multicycle 10 and hold multicycle 9 from ``scan_en``
     - flow only
     - As above
   * - Maximum delay of 9.43 ns and minimum delay of 0 from ``scan_en`` to the ``pclk``
       registers, in place of the crossing bound
     - flow only
     - ``scan_en`` is launched with the ``clk`` channel and changes only between shift cycles, so its
       paths to the SE pins of the ``pclk`` registers are no data crossing and get the same ten core
       cycles as in the ``clk`` domain, with the hold check at the launch edge
   * - False path from ``scan_mode`` to the outputs
     - flow only
     - ``scan_mode`` is static in both sign-off modes, and its path through the reset bypass to an
       output cannot meet two 500 ps port budgets in one cycle
   * - Maximum delay of 0.943 ns from ``rst_n`` and ``presetn``, no hold check
     - flow, ``func``
     - The resets are asserted asynchronously and must reach their synchronizer and the scan-mode
       bypass within one core period. A release that misses removal at the first stage is resolved
       by the second.
   * - Maximum delay of 0.943 ns between ``clk`` and ``pclk`` each way, no hold check
     - flow, ``func``
     - The clocks are asynchronous and every crossing ends at an ``isoe_sync`` first stage or on
       data held stable behind one. In the flow the hold exception from ``clk`` starts at its
       registers, so that ``scan_en``, whose input delay is against ``clk``, keeps its hold check
       at the ``pclk`` SE pins
   * - No hold check from the ``clk`` registers to ``pclk``, nor from ``pclk`` to ``clk``
     - ``shift``
     - The tester pulses both clocks in the same 10 ns cycle, so ``shift`` times them together,
       and ``scan_en`` reaches the ``pclk`` registers within that cycle. No chain crosses, so a
       path between the domains carries no shift data. The exception starts at the ``clk``
       registers, so that the ``scan_en`` port keeps its hold check at the ``pclk`` chain

Memories
========

.. list-table::
   :header-rows: 1

   * - Table
     - Rows x bits
     - Macros
     - Row address
     - Organisation
   * - Descriptors
     - 256 x 256
     - 8 x ``fakeregfile_128x64`` (1R1W, bit mask)
     - task tag
     - two banks by tag bit 7, four 64-bit lanes
   * - Connections
     - 64 x 256
     - 4 x ``fakeregfile_64x64``
     - connection id
     - four 64-bit lanes
   * - R2Ts
     - 64 x 128
     - 2 x ``fakeregfile_64x64``
     - R2T slot
     - two 64-bit lanes
   * - Scatter-gather (SG)
     - 256 x 128
     - 2 x ``fakeram_256x64`` (single port, no mask)
     - SG index
     - two 64-bit lanes

Lane *k* holds row bits [64k+63:64k]. A row is a string of 32-bit words, word *k* at bits
[32k+31:32k], and multi-byte fields are stored as little-endian numbers. The builders and the
parser convert them to and from the big-endian wire order. The kit's regfile model has other
ports, so the project keeps a simulation model for each macro (``macros/``). A read samples
its address at the clock edge that ends DAU stage A, a write lands at the edge that ends stage W,
and a read and a write of one row at the same edge return the old row.

Descriptor row
--------------

A descriptor holds the command as the host gave it. CmdSN is not stored, because the pop returns
it. Once the SCSI Command PDU is built, the CDB words are no longer needed and hold the transfer
state instead, and bit 252 says which of the two the words hold. Bit 253 is set when the parser
accepts the task's status, so that a later PDU naming the same task fails the ITT check (see
Receive path).

A task moves data in one direction, so it needs only one byte count. The words that the other
direction would use hold the task's SG position instead: the index of the entry in which the
task's last walk ended and the buffer offset at which that entry starts. A read keeps placement's
position in word 0 and bits 127:120, and a write keeps the builders' position in words 1 and 2.
The build writes words 0 to 3 as zero, and a start offset of 0 means that no position is kept and
the walk starts at the first entry. Bits of words 0 to 3 that the table gives to neither of a
task's fields are not used after build.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Row bits
     - Word
     - Field
   * - 127:0
     - 0 to 3
     - CDB bytes 0 to 15 (byte *i* at bits [8i+7:8i]), until the command PDU is built
   * - 31:0
     - 0
     - After build, write: bytes sent, immediate and Data-Out together
   * - 31:0
     - 0
     - After build, read: start offset of the SG entry of placement's position
   * - 63:32
     - 1
     - After build, read: Data-In bytes received
   * - 63:32
     - 1
     - After build, write: start offset of the SG entry of the builders' position
   * - 95:64
     - 2
     - After build, read: next expected DataSN
   * - 71:64
     - 2
     - After build, write: SG index of the builders' position
   * - 111:96
     - 3
     - After build, write: next expected R2TSN
   * - 119:112
     - 3
     - After build, write: outstanding R2T count
   * - 127:120
     - 3
     - After build, read: SG index of placement's position
   * - 191:128
     - 4, 5
     - LUN
   * - 223:192
     - 6
     - Expected data transfer length in bytes
   * - 229:224
     - 7
     - Connection id
   * - 230
     - 7
     - R (read)
   * - 231
     - 7
     - W (write)
   * - 234:232
     - 7
     - ATTR (task attribute)
   * - 242:235
     - 7
     - First SG index
   * - 250:243
     - 7
     - Next-pending link (task tag)
   * - 251
     - 7
     - Link valid
   * - 252
     - 7
     - Command PDU built (words 0 to 3 hold the transfer state)
   * - 253
     - 7
     - Status taken (word 7 bit 29). Set in the update that accepts a Data-In with S or a SCSI
       Response, cleared when the tag is allocated again.
   * - 254
     - 7
     - Generation (word 7 bit 30), see Tag reuse
   * - 255
     - 7
     - Reserved

Connection row
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Row bits
     - Word
     - Field
   * - 0
     - 0
     - HeaderDigest is CRC32C
   * - 1
     - 0
     - DataDigest is CRC32C
   * - 2
     - 0
     - InitialR2T
   * - 3
     - 0
     - ImmediateData
   * - 31:8
     - 0
     - MaxRecvDataSegmentLength declared by the target (the limit on PDUs we send), 1 to
       2\ :sup:`24` - 1. Values below RFC 7143's minimum of 512 (the workload uses 72) are
       accepted, and 0 is not allowed.
   * - 55:32
     - 1
     - MaxBurstLength
   * - 87:64
     - 2
     - FirstBurstLength
   * - 127:96
     - 3
     - Next CmdSN (the CmdSN of the next appended task)
   * - 159:128
     - 4
     - ExpCmdSN from the target
   * - 191:160
     - 5
     - MaxCmdSN from the target
   * - 223:192
     - 6
     - ExpStatSN (the next StatSN we expect, sent in each PDU)
   * - 231:224
     - 7
     - Pending list head (tag)
   * - 239:232
     - 7
     - Pending list tail (tag)
   * - 248:240
     - 7
     - Pending count (0 to 256)
   * - 7:4, 63:56, 95:88, 255:249
     - 0, 1, 2, 7
     - Reserved

R2T row
-------

The R2T table is a circular FIFO of 64 slots. The parser writes at the tail and the scheduler takes
from the head, and both 7-bit pointers are flops cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Row bits
     - Word
     - Field
   * - 31:0
     - 0
     - Target Transfer Tag
   * - 63:32
     - 1
     - Buffer offset
   * - 95:64
     - 2
     - Desired data transfer length
   * - 103:96
     - 3
     - Task tag
   * - 109:104
     - 3
     - Connection id of the PDU that carried the R2T
   * - 127:110
     - 3
     - Reserved

SG row
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Row bits
     - Word
     - Field
   * - 63:0
     - 0, 1
     - Host address
   * - 95:64
     - 2
     - Length in bytes
   * - 103:96
     - 3
     - Next SG index
   * - 104
     - 3
     - Last entry of the task's list
   * - 111:105
     - 3
     - Reserved
   * - 127:112
     - 3
     - Host command id, the same in all entries of a task

Descriptor access unit
======================

The DAU has four groups, one per table (D descriptors, C connections, R R2Ts, S scatter-gather).
Each group has one round-robin arbiter over its clients' port registers and a five-stage pipeline,
and grants one request a cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - P
     - Request held in the client's port register at the DAU
   * - 2
     - A
     - Grant, read address and enable to the macros
   * - 3
     - R
     - Read data registered, with forwarding from M, W and the previous-edge write
   * - 4
     - M
     - Operation applied, result registered
   * - 5
     - W
     - Write data and mask into the write port, response to the client

A request is taken at an edge where the client's valid and the port register's ready are both
high, and its response (``rsp_valid``) is high in cycle 5, the fifth cycle after that edge, when
there is no contention. The response carries the row as it was read, before the operation. A client
that issues a dependent update on the response therefore completes one read-modify-write every
five cycles from issue, which meets the specification's bound of five cycles for a dependent
descriptor update. Every request gets one response, in grant order. The ready of a port register
is a flop that is high while the register is empty, so one client issues at most every other
cycle, and the group reaches one grant a cycle only with requests from two or more clients.

The ordering rule is that a read, and the read of a read-modify-write, sees every write granted
before it. Because the macro read samples at the end of A and the write lands at the end of W, a
row read in R can miss up to three earlier writes, and R merges them in from three sources, oldest
first and each under its mask:

.. list-table::
   :header-rows: 1

   * - Grant of the earlier write
     - Where it is when the later request is in R
     - Source
   * - 1 cycle earlier
     - M, result being computed
     - M result
   * - 2 cycles earlier
     - W, on the write port
     - W register
   * - 3 cycles earlier
     - Written at the edge at which the later read sampled, so the macro returned the old row
     - Register of the previous edge's row, data and mask
   * - 4 or more cycles earlier
     - In the macro
     - Macro data

For example, two appends to one connection granted three cycles apart would, without the third
source, both read the old next CmdSN, and two tasks would share a CmdSN. With it, read-modify-writes
to one row can be granted on consecutive cycles or at any spacing, and a group sustains one update a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 14 58 20

   * - Code
     - Operation
     - Effect on the row
     - Groups
   * - 0
     - ``DAU_READ``
     - None
     - All
   * - 1
     - ``DAU_WRITE``
     - Masked write straight to the macros' bit mask. The SG group writes the whole row.
     - All
   * - 2
     - ``DAU_MERGE``
     - Masked write computed in M, returns the old row
     - D, C, R
   * - 3
     - ``DAU_ADD``
     - Adds data bits 31:0 to word ``req_word``
     - D, C, R
   * - 6
     - ``DAU_MAXSN``
     - Word ``req_word`` becomes the serial maximum (RFC 1982, 32 bits) of itself and data bits 31:0
     - D, C, R
   * - 7
     - ``DAU_APPEND``
     - Pending-list append, see Pending list
     - C
   * - 8
     - ``DAU_POP``
     - Pending-list pop, see Pending list
     - C

Every read-modify-write writes the whole row in W with the result of M, even a pop that fails and
leaves the row as it was. Forwarding must therefore cover failed pops as well. Without the third
source, a pop granted three cycles after a ``DAU_MAXSN`` of the same row reads the old MaxCmdSN,
fails on the window and writes the old row back, which erases the update. The clients, in slice
order, are:

.. list-table::
   :header-rows: 1

   * - Group
     - Clients
   * - D
     - command manager, scheduler, parser, completion, APB, placement
   * - C
     - command manager, scheduler, parser, APB
   * - R
     - parser, scheduler, APB
   * - S
     - command manager, placement, completion, APB, then one per builder

The SG group sits on single-port SRAMs without a mask. It has no read-modify-write and uses its one
port in stage A for both reads and whole-row writes, so it serves one access a cycle in grant order
and a read always sees the writes granted before it. Its response still comes in cycle 5.

Pending list
============

Each connection keeps a singly linked list of tasks waiting to be sent, with head, tail and count in
its connection row and the links in the descriptor rows.

Append
------

The command manager allocates a tag from the free map and writes the whole descriptor row, with the
link-valid and built bits clear, and the task's SG rows. Only when those writes have left their port
registers, and so are granted ahead of anything that follows, does it issue ``DAU_APPEND`` with the
tag. The append is one connection-row update. It gives the task the row's next CmdSN and advances it
by one, sets the tail to the tag and adds one to the count, and when the old count was zero it also
sets the head. The response returns the old row. When the old count was not zero, the command
manager then writes the old tail's link and link-valid bit with a masked write. It signals the
scheduler (``append_valid``) after the append's response.

Pop
---

The scheduler reads the connection row, reads the head's descriptor for its link and link-valid
bit, and issues ``DAU_POP`` carrying the expected head, its link and the link-valid bit. The pop
succeeds when the count is not zero, the head is the expected one, the count is one or the link is
valid, and the head's CmdSN (next CmdSN minus count) is serially at most MaxCmdSN. It then moves the
head to the link and subtracts one from the count, leaving head and tail as they are when the count
reaches zero. The response carries the old row, from which the scheduler takes the task's CmdSN.
A failed pop leaves the row unchanged and is handled as follows.

.. list-table::
   :header-rows: 1

   * - Failure seen in the old row
     - What the scheduler does
   * - Count zero or another head
     - Drops the attempt and looks at the connection again later
   * - Head outside the window
     - Parks the connection until the parser reports a window change (``win_valid``)
   * - Count two or more and link not yet valid
     - Reads the head descriptor again and retries the pop

The last case occurs when a pop falls between an append and the link write that follows it, so it
clears within a few cycles.

The scheduler keeps two bits for each connection. The work bit is set by ``append_valid`` and
cleared when the scheduler starts on the connection, and a successful pop whose old count was two or
more sets it again. The blocked bit is set when a pop fails on the window and cleared by the
parser's ``win_valid``, which follows the response of the MaxCmdSN update. Responses come in grant
order, so an update granted after the failed pop always has its pulse still to come and no wake-up
is lost. A connection is served only while its work bit is set, its blocked bit is clear and it is
enabled. Disabling a connection also clears its blocked bit, so a connection that is disabled,
swept and enabled again starts cleanly.

Tag reuse
---------

A tag returns to the free map only after its completion has been posted and its last descriptor
update from the parser has left the port register, so the next allocation's write is granted after
it. Allocation rewrites the whole row with the link-valid bit clear, so a stale link from an earlier
task is never followed, and an append to an empty list writes no link at all. Without that rule a
link written into a stale tail, possibly a tag now used on another connection, would duplicate one
task and lose another.

Each tag also has a generation bit, a flop in the command manager (``tag_generation``). Allocation
flips it and writes the new value into descriptor bit 254. The parser takes the bit with the row
that it reads for a PDU, the scheduler with the head descriptor of a command and with the row that
an R2T entry reads, and both pass it on with every completion request they make, through
placement and the builders. A request therefore names its task by tag and generation, and the
completion unit can tell a late request of an ended task from one of the tag's next task. Take a
write whose SG-list end is found by the transmit side while a receive exception of the same task
waits in placement behind held host writes. The transmit exception is posted and the tag freed and
given to a new command, which flips the generation. When the receive exception reaches the
completion unit, its generation differs from the tag's, so it is dropped.

One bit is enough only with a second rule: a tag is not allocated again while a receive-side
completion request that names it is still on its way to the completion unit. Without it the bit
can come round. Take a write on connection 0 whose code 8 exception waits in placement behind a
connection-2 Data-In that the host holds off. Its tag ends on the transmit side and goes to a
write on connection 1, which ends the same way, and then to a command on connection 2 with the
first generation again. When the host lets the data through, the old exception passes the check
and ends connection 2's task while its command goes on. More bits would only need more
connections, because placement can hold a request for any time.

A request is on its way from the parser's commit until the completion unit takes or drops it, and
it sits in one of four registers: the parser's place register (``pc_held``) or placement's entry,
token and hold registers (``listed_valid``). Each register lists its tag, and the command manager
decodes the four into a 256-bit mask (``tag_named``), registered because the look-up is wide. The
tag candidate and the flag that lets a header in (``tag_open``) are both taken from the free tags
outside the mask, so allocation takes another free tag and waits only when every free tag is
named. The tag's completion and free go ahead as before, only its reuse waits, and the receive
path never waits on the command manager, so no cycle of waits can form. When the late request
reaches the completion unit, its tag is either still held by the request's own task, or free, or
given to a task of the other generation, and in the last two cases the request is dropped.

The mask lags the four registers by one cycle. A request is only made while its task still holds
the tag, because a task that ends first either disables its connection, so that the parser
discards the PDU at its commit, or has its status taken, so that the PDU fails the ITT check. The
free comes several cycles after the completion unit takes the task's completion. So at most one
allocation can come in through the mask's delay, in the rare case that the free lands in the
commit's cycle, and that allocation flips the generation away from the request's value.

Protocol models
===============

Three Murphi models check the protocols. ``make model`` runs them with Rumur (C compiled with ``-O2
-mcx16``, four threads, five-minute limit) outside CI.

``model/iscsi_exchange.m`` covers the iSCSI exchange between the engine and a free target on one
connection. It has two reusable tags, reads and writes of two or three units, MaxBurstLength and
FirstBurstLength of two units and MaxRecvDataSegmentLength of one, all four InitialR2T and
ImmediateData settings, TCP queues of depth two each way, two builders, and R2T, placement and read
queues of depth two. The target may send R2Ts of one or two units, Data-In with or without status,
SCSI Response, NOP-In with or without a ping, and window openings. Any PDU that the engine does not
expect in its state is an error. The model checks data placement, task and tag ownership, CmdSN and
StatSN order, the window, and liveness.

``model/dau_pipeline.m`` covers the DAU cycle by cycle, one rule firing per clock edge, with all
four groups, two rows per table, two tags and two connections. It holds the three forwarding
sources, the SG port in stage A, and the pending-list protocol as the command manager, scheduler,
builder and parser drive it, including MaxCmdSN updates, R2T posts and tag reuse across two
connection rows from descriptor rows that start with stale valid links. It checks that every read
sees the writes granted before it, that a tag is on at most one list and only while allocated, that
no task is lost, that rows match the append order, and that pops return tasks in append order with
consecutive CmdSN. In place of a liveness property it checks that a listed task always has the
scheduler's attention or a notice on its way, and that a parked connection always has a window
update on its way.

``model/task_end.m`` covers how a task ends and how its tag is given out again: the completion unit
with its two-entry free queue and the sweep, the scheduler stage, one builder with the done stage, a
one-PDU transmit stream with its host read, the R2T table (two slots), the parser's check and data
stages, and placement. One tag is shared in turn by tasks of three connections, and the command
manager gives it out only when no receive request names it. A write target sends up to two R2Ts,
which need not wait for their data, and a SCSI Response at any time. A read target sends one
Data-In, with status or followed by a SCSI Response. Any R2T may fail its checks, any Data-In its
digest, and any Data-Out job may find an SG-list end. Software may disable a connection at any time,
sweep a connection that owes a sweep, and enable it again. Every unit may wait for any time, so a
completion that placement holds behind host writes is covered as well. The model checks that every
task gets exactly one completion and never one of another task, that no R2T is served, no SG list
walked, no host read outstanding, no descriptor updated and no Data-In placed for a task after its
completion, that no Data-Out of a task is sent after its completion, that no status is posted for
data that failed its digest, that a sweep ends only tasks of its own connection, that no connection
is enabled while a task of its last login is allocated, and that from every state all tasks can end
and every sweep can finish.

The first three rows below are from one ``make model`` run. The other task-end rows were run on
copies with constants changed, for example ``sed 's/^  FAULT_REUSE: 0;/  FAULT_REUSE: 1;/'
model/task_end.m > build/model/task_end_reuse.m`` and ``bash model/run.sh
build/model/task_end_reuse.m``. A failing run stops at its first error, and the state count at that
point changes a little from run to run with the order in which the threads work.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Model
     - Result
     - States
     - Time (4 threads)
   * - ``dau_pipeline``
     - pass
     - 10,709,635
     - 124 s
   * - ``iscsi_exchange``
     - pass
     - 5,001,418
     - 96 s
   * - ``task_end``, three connections, one generation bit
     - pass
     - 205,190
     - 4 s
   * - ``task_end`` with ``FAULT_REUSE``
     - fail, ``TE_GENERATION_WRAP``
     - 78,888 (to the error)
     - under 1 s
   * - ``task_end`` with ``FAULT_REUSE``, two connections
     - pass
     - 68,691
     - 1 s
   * - ``task_end`` without the generation bit (``GENERATIONS: 1``)
     - fail, ``TE_NO_GENERATION``
     - 12,431 (to the error)
     - under 1 s

The task-end model passes with one generation bit because a freed tag is not given out again while a
receive request still names it. ``FAULT_REUSE`` removes that rule, and the model then fails on three
connections. One generation bit tells a request from the tag's next task but not from the one after
it, and placement can hold a receive exception for as long as the host holds off an earlier write.
More bits would only need more connections to wrap. On two connections the fault does not show,
because the two tasks that end in between disable both connections and no sweep can start before
placement has drained. The generation bit is still needed on the transmit side, as
``TE_NO_GENERATION`` shows.

Every model keeps switches for the faults of earlier plans. In the DAU model, ``R1_FORWARD_BUG``
removes the third forwarding source. The model then fails after 256 states with "read misses a
granted write", and with ``CHECK_READS`` also off it fails after 1,504 states because a pop result
no longer matches the lists. The task-end model has one switch for each rule it checks.
``FAULT_GENERATION``, ``FAULT_SNAPSHOT``, ``FAULT_STREAM``, ``FAULT_CANCEL``, ``FAULT_DIGEST`` and
``FAULT_SWEEP`` each fail within 6,200 states on two connections, and ``FAULT_REUSE`` fails on three
connections as above. ``FAULT_GIVE_WAY`` no longer fails (62,720 states on two connections, 205,190
on three), because its case needs a tag given out again while a receive exception of its last task
waits. The counterexamples below came out of these runs. The benches that cover the DAU and exchange
ones are named in *Guanaco-ISOE design review*. Of the task-end ones, ``TE_GENERATION_WRAP`` and
``TE_GIVE_WAY_STALE`` have bench phases (``generation_wrap`` and ``give_way_stale`` in run
``errors``), and the rest are covered by the review phases named in the same document.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counterexample
     - Case
   * - ``DAU_R1_MAXSN_READ_3``
     - A ``DAU_MAXSN`` on a connection row is granted, and a scheduler read of the same row granted
       three cycles later returns the old MaxCmdSN
   * - ``DAU_R1_MAXSN_POP_3``
     - A pop granted three cycles after a ``DAU_MAXSN`` of the same row fails on the old window and
       writes the old row back, which erases the update
   * - ``TE_GENERATION_WRAP`` (``FAULT_REUSE``)
     - A tag is given out twice while placement holds a receive exception of its first task, and
       the exception is posted for the second of those tasks, on a third connection (steps below)
   * - ``TE_NO_GENERATION`` (``GENERATIONS: 1``)
     - A write's transmit exception waits in the done stage while the receive exception of the
       same task is posted and the tag freed. The tag goes to a read of another connection, and
       the transmit exception is then posted for the read
   * - ``TE_GIVE_WAY_STALE`` (``FAULT_GIVE_WAY``)
     - A transmit exception gives way to a stale receive exception of the tag's last task, which
       the generation check then drops, so the task is left to the sweep. The allocation rule
       keeps the tag from being given out while that exception waits, so this no longer occurs
   * - ``TE_LATE_REQUEST`` (``FAULT_GENERATION``)
     - A write's Data-Out job finds an SG-list end while an early SCSI Response of the task is
       taken. The status is posted and the tag freed, and the transmit exception, taken after the
       free, is posted for a free tag. The design drops a request at once while its task waits for
       the free, and a late receive exception, which under the allocation rule always finds its
       tag free, takes the same path
   * - ``TE_SCAN_LIVE_MAP`` (``FAULT_SNAPSHOT``)
     - A sweep that scans the live allocation map finds a tag that another connection has just
       allocated, reads the old row, which still names the swept connection, and aborts the new task
   * - ``TE_DATA_OUT_AFTER_COMPLETION`` (``FAULT_STREAM``)
     - A receive exception of a write (a second R2T that fails its checks) is posted while the
       task's Data-Out waits in the transmit stream with its data, and the Data-Out is sent
       afterwards
   * - ``TE_R2T_NOT_CANCELLED`` (``FAULT_CANCEL``)
     - An R2T waits in the table while an early SCSI Response ends its write. The tag is given to
       a new task of the same connection, whose row passes the slot check, and the R2T is served
   * - ``TE_STATUS_BEFORE_DIGEST`` (``FAULT_DIGEST``)
     - A Data-In with status passes its status to placement before its digest is compared, and the
       status is posted for data whose digest then fails
   * - ``TE_ENABLE_WITHOUT_SWEEP`` (``FAULT_SWEEP``)
     - A connection disabled with a task still allocated is enabled again without a sweep

``TE_GENERATION_WRAP`` breaks the rule that every task gets exactly one completion. A bench can
drive it as follows, with every tag but one (T) kept busy by reads of connection 2, so that each new
command can only get T:

#. Enable connections 0, 1 and 2. Start a Data-In of a connection-2 read and hold ``dma_wr_ready``
   low, so that placement holds every later completion behind that write.
#. A write on connection 0 gets T. Its target sends an R2T whose burst runs past the task's SG
   list, and right behind it a second R2T with a wrong R2TSN. The builder raises an SG-list end,
   and the parser commits an exception with code 8 for T before connection 0's enable bit falls.
#. The completion unit posts the transmit exception and frees T. Placement holds the receive
   exception, which carries T's first generation.
#. Send a write on connection 1 and then a command on connection 2. Without the allocation rule
   the write gets T with the other generation, its R2T also runs past its SG list, and its
   exception is posted and T freed again. The command on connection 2 then gets T with the first
   generation again.
#. Raise ``dma_wr_ready``. Without the rule, placement offers connection 0's exception, which
   passes the generation check and is posted with code 8 for connection 2's task, whose tag and SG
   entries are then freed while its command goes on.

Every tag but one cannot be kept busy from the ports, because a header waits for 16 free SG
entries and every command takes at least one, so at most 241 tasks are live. The bench phase
``generation_wrap`` relies instead on the command manager giving out the lowest free tag, which
the interface does not promise. With the rule, the write of step 4 and the command of step 5 get
other tags while placement holds the exception. The phase checks that connection 0's write gets
exactly one completion (kind 1, code 10), that no completion with code 8 is posted, that neither
later task gets T while the exception names it, and that T is given out again once the exception
has reached the completion unit and been dropped. On the design before the rule the phase failed
with "completion ... for task host_id 50 (tag 1, conn 0), which has already ended".

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - Left out
   * - iSCSI exchange
     - Digests, AHS, Reject, residuals, the Data-In F bit, MaxOutstandingR2T above one, the target's
       ExpStatSN check, silent window opening, host latency, resets, disable and sweep, the SG walk,
       and sequence numbers beyond modulus 8 (CmdSN) and 4 (StatSN)
   * - DAU pipeline
     - Liveness as such (its proof did not finish, and the two properties above stand in for it),
       more than two tags, connections or rows per table, field values beyond two bits, CmdSN
       beyond modulus 2, a window that opens by more than one command at a time, the APB clients,
       the completion unit's descriptor reads and placement's SG reads, more than one builder,
       ``DAU_MERGE``, more than one outstanding R2T and a full R2T
       FIFO, SG lists of more than one entry, resets, connection enable and sweeps
   * - Task end
     - More than one tag at a time, so the free queue never holds two tasks, a sweep scans one
       tag and allocation never has another free tag to take. The scan order is left free. A run
       with two tags on two connections (``TAGS: 2``, two threads) explored about 20.8 million
       states in about 150 s without an error and with every cover hit, but its liveness proof had
       not finished at the five-minute limit. Also left out: more than one builder, the look-ups'
       one-cycle delay (a request is judged in the state at which it is taken, and an allocation
       sees every receive request committed before it), more than one entry in the parser and in
       placement, cycle timing, rejected commands, immediate and unsolicited data, placement's own
       SG-list end, NOP-In and NOP-Out, sequence numbers, APB timing of enable and sweep writes,
       resets, and the PDUs of a disabled connection, which the parser drops and which the model
       clears at the disable. A new login starts with an empty TCP stream, so the model cannot show a
       packet that the TOE holds open across a sweep and the next login. The top-level bench covers
       that case in the phases ``sweep_open_packet``, ``ping_across_login`` and
       ``status_across_login``.

The exchange model forced these decisions:

- A Data-In with the S bit is data followed by status. The parser checks that its StatSN equals
  ExpStatSN, and advances ExpStatSN.
- Every status passes through placement in PDU order, and the completion is posted only after the
  host has accepted the task's last write. The tag is freed with the completion.
- A task is popped only when its CmdSN is serially at most MaxCmdSN. Commands are accepted and
  given a CmdSN at append regardless of the window.
- ExpCmdSN and MaxCmdSN are replaced only by serially greater values. A PDU whose MaxCmdSN is below
  ExpCmdSN minus one has both fields ignored, as RFC 7143 requires, and is not an exception.
- The builder with the oldest job keeps the host read request port until it has requested the data
  of all PDUs of its job (see Transmit path).
- A NOP-Out that answers a ping is immediate and is not held by the window.
- The rule for unsolicited data is fixed as in Transmit path.
- Any PDU that the engine does not expect is an exception and disables the connection.

The DAU model fixed the stage timing, the three forwarding sources and the whole-row write-back of
failed pops (see Descriptor access unit), and the append and pop protocol with its two scheduler
bits (see Pending list). It also settled these points:

- The append is issued only once the descriptor and SG port registers are empty, and the R2T tail
  advances only after the R2T write is granted.
- Allocation writes the whole descriptor with the link-valid bit clear, because rows left from
  before a reset may have it set.
- Pops and appends to one row at any spacing give the result of their grant order, and the link
  write always lands on a task that is still on its list. No pop needed more than three retries.
- A tag is freed only after its last descriptor update has left its port register. The model takes
  this as given, and placement holds each completion until every descriptor request that the
  parser has taken has been granted (``pc_granted``).
- The SG group has no forwarding. A read granted one cycle after a write of the same row sees it,
  because both use the port in stage A.

The task-end model settled these points:

- A tag is not allocated again while a receive-side completion request that names it is still on
  its way to the completion unit. That covers the parser's queues from the commit of the request,
  placement's entries and hold registers, and the port register into the completion unit. A Data-In
  counts while it waits for its digest, because a bad digest turns it into an exception. A copy of
  the model that leaves Data-In out passes as well, since a read ends only through its own receive
  path, but counting it keeps the check the same for every parser entry. The task's completion and
  free go ahead, and only the reuse waits, so the late request finds its tag free and is dropped.
  Allocation takes another free tag and waits only when every free tag is named. The receive path
  never waits on the command manager, so the wait cannot close a loop.
- A request that the completion unit drops has no effect at all. The generation bit is still
  needed, because a transmit exception can wait in the done stage after the tag was freed and given
  out again (``TE_NO_GENERATION``).
- Cancelling the stored R2Ts cannot be left to the R2T entry's check of the row. After an early
  status the tag can go to a new task of the same connection, whose row has the status-taken bit
  clear.
- A sweep takes its snapshot of the allocated tags only when its wait ends, and a tag allocated
  during the scan is not in it, because its row still names the connection of its last task until
  the command manager writes it.

Transmit path
=============

The scheduler takes work from three sources: connections with tasks on their pending list, the R2T
FIFO, and NOP-Out requests from the parser. NOP-Out requests go first, then R2Ts, then new
commands. It serves connections in round-robin order and pops each connection's tasks in CmdSN
order inside the window. Each job (a SCSI Command with its unsolicited data, a Data-Out burst for
one R2T, or a NOP-Out) goes to the builders in turn, and the order in which jobs are handed out is
the job order. A job of a connection that is no longer enabled, or of a task that has ended (see
Receive path), is dropped at hand-out. A dropped job leaves at once and never waits behind a job
that waits for a builder.

A builder takes one job at a time. It cuts the job's data into PDUs of at most
MaxRecvDataSegmentLength, builds each BHS from the descriptor, connection and R2T fields and its PDU
counters, and walks the task's SG list from the job's start entry to the buffer offset. Host reads
are split at SG entry and PDU boundaries, so no read straddles two PDUs. A PDU's reads start only after the SG list
has been seen to cover all of its data, and its header is offered only after its last read has been
taken, so a list that ends early stops the job cleanly. The PDUs that the list covers are sent,
and the short PDU and those after it are not. When the short PDU is the SCSI Command itself (its
immediate data runs past the list), nothing of the task is sent. The task then ends with an
exception completion (``EXC_SG_END``, code 10), the error counts in ERR_TX, and the connection's
enable bit is cleared. ExpStatSN is read from the connection row when the PDU is built.

A command job starts its walk at the task's first SG entry. A Data-Out job for an R2T starts at the
builders' position in the descriptor (words 1 and 2), which the R2T entry reads with the rest of
the row, when that entry starts at or before the R2T's buffer offset, and at the first entry
otherwise. The job hands the builder the start index and the offset into that entry
(``job_first_sg``, ``job_span``) besides the buffer offset. When a job has finished, the scheduler
adds its bytes to word 0 and, if the walk moved past its start entry to an entry other than the
first, writes the index and start offset of the entry where the walk ended. A job that ends at an
SG-list end writes no position. For example, R2Ts of 1 KB that alternate between two 64 KB writes
with sixteen 4 KB entries each start every burst one or two entries before its offset instead of
walking up to fifteen entries. Because the R2T entries read the row while the builders may still run
earlier jobs of the task, the position can be a few jobs old, and the walk then steps over the
entries those jobs crossed. The tag stays on the scheduler's list of job tags until the DAU has
granted the position write, as for the ADD, so the completion unit does not free the task before and
a descriptor read that it makes afterwards sees both.

Host reads go out in job order. The builder that holds the oldest unfinished job owns the
``dma_rd_req_`` port until it has requested the data of every PDU of its job, and the port then
passes to the next job, also past jobs without data. A builder retires its job only after it has
handed over all its PDUs and passed the port. An earlier plan released the port after each PDU, and
the exchange model found that a command with immediate data followed by unsolicited Data-Out then
sent another job's data under a valid digest. Host read data returns in request order, so the
transmit stream can take the bytes of each PDU from the front of the read-data queue.

The PDU merge passes the builders' PDUs to the transmit stream in job order, all PDUs of one job
before the next. The transmit stream sends each PDU as one packet: BHS (three beats), header
digest when enabled, data segment, zero pad to a multiple of 4 bytes, and data digest when enabled
and data is present. The data digest is computed on the realigned beats as they enter the transmit
data FIFO, so it is ready when the last data beat leaves and adds no bubble. Each data CRC takes a
first and last valid byte on each beat, because SG boundaries leave short beats in the middle of a
PDU.

.. list-table::
   :header-rows: 1

   * - Data
     - Rule
   * - Immediate data
     - With ImmediateData Yes, a write's SCSI Command always carries the first
       min(MaxRecvDataSegmentLength, FirstBurstLength, expected length) bytes
   * - Unsolicited Data-Out
     - With InitialR2T No, exactly min(FirstBurstLength, expected length) bytes go unsolicited,
       immediate data included, in Data-Out PDUs with TTT 0xFFFFFFFF, LUN 0, DataSN from 0 and F on
       the last. RFC 7143 reserves the LUN field when no Target Transfer Tag is provided.
   * - Solicited Data-Out
     - Each R2T gives one burst from its buffer offset for its desired length, in PDUs of at most
       MaxRecvDataSegmentLength with the R2T's TTT, the task's LUN, DataSN from 0 and F on the last
   * - NOP-Out
     - Immediate (I bit), F set, ITT 0xFFFFFFFF, TTT and LUN of the NOP-In, CmdSN of the list head
       (next CmdSN minus count) without advancing it, no data

Receive path
============

The parser takes one PDU per packet. It captures the BHS from the first three beats and holds the
beats that follow in a FIFO while it reads the connection and descriptor rows. The check stage
compares the header with those rows, updates them through the DAU and hands each PDU to the data
stage, which checks the data digest and realigns placed data so that segment byte 0 is in byte 0
of the first beat. The data segment starts at byte 4 of a beat when header digests are on. Results
leave in PDU order.

The parser reads the descriptor named by the ITT for every PDU except a NOP-In, and decides with
one test whether the PDU names a live task. The task is live when ITT bits 31:8 are zero, the tag is
allocated, its SCSI Command PDU has been built (bit 252), it belongs to the PDU's connection, and no
status has been taken for it yet (bit 253). A Data-In, R2T or SCSI Response that fails this test is
an ITT error.

When the PDU just before is still in H or the check stage and has the same connection, the parser
does not read the connection row but takes it as the check stage leaves it, since that PDU's updates
may not have reached the DAU. The descriptor row is skipped in the same way behind a PDU of the same
connection and tag, which keeps back-to-back Data-In of one task at one header every 8 cycles. No
read is skipped behind a PDU that began while its connection was disabled or that was judged
disabled as it entered the check stage. Such a PDU may hold the rows of an earlier login, which the
next login's first PDU must not inherit. A PDU that is dropped only as it leaves the check stage
can still be skipped behind, because the connection is then disabled and the follower is dropped
too. The status-taken bit closes the gap between an accepted status and the free of the
tag. Without it, a Data-In arriving while the completion waits for the host's writes would pass
the test and be placed for a task whose status has already been taken.

The checks and their codes, in the order that decides the code when several fail, are tabled in
*Guanaco-ISOE interface*, section Completion format. Every failure counts an error in ERR_RX and
clears the connection's enable bit. What happens to the task depends on whether the header can be
trusted. After a header digest error or a packet shorter than a BHS the ITT cannot be trusted, and
after an ITT error it names no live task. No task is ended then, and the sweep aborts the
connection's tasks later. After any other failure, the task named by the ITT is ended with an
exception completion if it is live. A Reject is judged by the ITT in its own header, not by the
refused PDU's ITT in its data segment. Targets put 0xFFFFFFFF in that header field, so a Reject
normally leaves its task to the sweep. A PDU for a connection that is not enabled is dropped and
counted (code 12). The parser judges the enable bit twice, when the packet's first beat is taken and
when the PDU leaves the check stage. The first judgement matters when the TOE pauses inside a
packet. A packet that began while its connection was disabled belongs to the old login, and it is
dropped even if software has swept and enabled the connection again before the packet reaches the
check stage.

The data stage takes exactly the beats of the length given by the header. A short packet is padded
with zero beats, and a long one is drained to ``tlast``, so one bad packet never shifts the next.
Either is reported as a failed data digest (code 2).

ExpCmdSN and MaxCmdSN are taken from each accepted PDU under the rule in Protocol models, and a
change is reported to the scheduler. An R2T is written at the FIFO tail and posted to the scheduler
once the write is granted. A NOP-In with a TTT other than 0xFFFFFFFF queues one NOP-Out answer.

The check stage decides a PDU's row updates as soon as the header has been compared, but it issues
the task's received count, DataSN, status-taken bit and R2TSN, and the connection's ExpStatSN, only
after the PDU has been judged against the enable bit as it leaves the stage. A PDU dropped with code
12 therefore changes none of them, and the bytes of an aborted read are exactly those of the Data-In
PDUs given to placement, which are all written before the sweep posts the completion. ExpCmdSN and
MaxCmdSN go out at the decision, because two more updates as the PDU leaves would cost the receive
path two cycles at the first Data-In of every task. A dropped PDU may have moved them, and software
writes the row again before it enables the connection. Since the descriptor update now goes out as
the PDU leaves, it can still wait in the DAU port register after the place entry has gone.
Placement therefore holds each completion until every descriptor request that the parser has taken
has been granted (``pc_granted``), so the tag cannot be freed and given out before its last update
lands.

Placement takes the parser's entries in PDU order. It walks the task's SG list to the buffer
offset and writes each contiguous piece to the host as one ``dma_wr_`` request, starting the walk
while the data still arrives. It keeps its last SG position, so a Data-In that continues where the
previous one ended needs no SG read, and it prefetches the next entry. A new task would otherwise
cost an SG read at the head of its first Data-In, so the parser hints it to placement as soon as it
has the descriptor (``hint_valid``, ``hint_tag``, ``hint_start_sg``). The hint names only a live
read task on an enabled connection, so its SG entries cannot be freed and rewritten behind the read.
Placement reads the start entry into its look-ahead register and the entry after it into staging,
so the new task's walk starts with two entries in hand.

When the Data-In of several tasks interleave, each one changes task, and a walk from the first
entry would cost an SG read for every entry before the offset. Placement therefore keeps each read
task's position in its descriptor (word 0 and bits 127:120). When the walker takes an entry of
another task and its current position lies past the first entry of a task that is still open, it
writes the index and start offset of that entry through placement's own descriptor client. Tasks
that run one after another write nothing. A task is no longer open once its status or exception
has passed the walker or a completion of it has left placement, and a task of a disabled connection
is not written either, since the sweep may free it. The parser reads the position with the row and
passes the start entry with every place entry and hint
(``pc_start_sg``, ``pc_start_base``, ``hint_start_sg``), or the first entry when none is kept or the
task is not a read. Placement starts the walk there unless the offset lies before it. The parser
reads the row when the header arrives, which can be before placement has written the position that
the task's previous Data-In reached, so the start can lag by the entries that Data-In crossed, and
the walk steps on from it.
For a write task the parser takes words 1 and 2 as zero, since they hold the builders' position.

The walker holds three SG entries: the current one, a staging register for the entry after it, and
a look-ahead register for another task. The register that hands the walker a new entry takes the
old current entry in exchange. When the walker leaves a task that is still open for an entry of
another task, the look-ahead register takes the left task's entry together with its tag, start
offset and end. A later Data-In of that task whose offset lies at or past that start then resumes
from the register without a fetch. Placement decides this when it takes the entry and cuts the first
piece in the next cycle, as it does for a Data-In that continues its task. A Data-In whose last piece
ends exactly at the end of its entry has used the entry up. Once the walker is idle and staging holds
the next entry, the walker steps into it, so that the task's next Data-In, and the position written
when the walker leaves the task, start in the entry that holds their offset. With two reads over
4 KB entries that take turns at 512 bytes, for example, every eighth Data-In of a task ends at an
entry boundary, and the step moves the task to its next entry while the other task's Data-In
arrives.

SG reads go out one at a time, in this order: the entry the walker waits for, the start entry of a
new task at the input or named by a hint, the entry after the current one into staging, the second
entry of a waiting task once the current list has no entry left, and the entry after the staged one
into the look-ahead register. That last read is made only while the look-ahead register holds no
entry of another task, and its answer is dropped if the register has meanwhile taken the kept
position of another task. No start entry is read for a task whose position the look-ahead register
keeps. Two tasks that take turns therefore cost one SG read per Data-In, the next entry of the task
that has just resumed.

Data past the end of the SG list is discarded and the task ends with ``EXC_SG_END`` (code 10). That
error is counted in ERR_RX and clears the connection's enable bit, as for the parser's own errors.
A data digest failure on placed data still writes the data and then ends the task with code 2.
Status (a SCSI Response, or a Data-In with S) passes through placement behind the task's data, and
a completion leaves placement only once the host has accepted every earlier write request and beat
and every earlier position write has been answered. The position write therefore lands before the
task can be freed, and never on a tag that has been allocated again.
Every completion from placement, exceptions included, carries the host command id from the task's
SG entries and frees the task. The parser gives placement an entry only for a PDU whose enable bit
was set when the PDU left the parser's check stage, in stream order, and placement places and posts
every entry, even when the connection has been disabled since (for example by that PDU's own data
digest). The sweep therefore waits until the parser's place register and placement are empty. A
PDU can wait in the check stage while placement waits on the host write port, so a PDU taken before
a CONN_CTRL disable can still be dropped with code 12.

The data digest is checked before any status that depends on it is released. The parser's data stage
holds the last placed beat of every Data-In until the digest of that PDU has been compared, and the
beat then carries the result (``pd_error``). Take a Data-In with S and both digests on, whose 76
bytes end at byte 128 of the packet: the data digest comes alone in the last beat. If the TOE pauses
before that beat, the first four placed beats go to the host, but the fifth and with it the status
wait, and a bad digest turns the status into an exception with code 2. A failed digest of an earlier
Data-In of the task ends the task with code 2 and disables the connection before the next PDU leaves
the check stage, so a later status of the task is dropped with code 12 and never taken.

The completion unit posts completions from placement, the transmit side and the command manager's
rejects in the order it accepts them, at most one every two cycles. It then frees the task by
walking its SG list, returning each SG index and then the tag.

A write task's bytes sent reach descriptor word 0 only as each of its jobs ends, so the copy that the
parser reads with the header of a SCSI Response can be short. Take write tag 7 with InitialR2T Yes
and one R2T for 1 MB, which makes one Data-Out job of 128 PDUs. If the target answers with CHECK
CONDITION after PDU 10, the parser reads word 0 as 0. The completion unit therefore reads word 0
again for every completion of a write task from placement, once the task's hold (below) has ended,
and posts that value in bits 127:96. The read takes about six cycles, and the other sources are
taken meanwhile.

A write task can end, by an exception or by a status that the target sends early, while its
transmit side is still at work. Its Data-Out job may sit in the scheduler or a builder, its host
reads may still be on their way, and more of its R2Ts may wait in the R2T table. Freeing the tag then
would let the job walk SG entries or add to descriptor word 0 of a new command, and posting the
completion would let the host reuse a buffer that is still being read. Three rules prevent this:

- The scheduler lists the tag of every job from the R2T entries and the command stage until the DAU has granted
  its descriptor update, and the read arbiter lists the tag of every host read until its last data
  beat has returned. The PDU merge lists the tag of the SCSI Command or Data-Out PDU in its register,
  and the transmit stream the tags of the two PDUs it can hold, until the PDU's tlast beat has been
  taken on ``tcp_tx_``. The completion unit takes a task's completion only once no listed entry names
  the tag, and holds the free while one does. The look-up is registered, so a completion is taken in
  the cycle after it is first offered at the earliest. While one waits, the other sources are taken.
  The stream waits only on ``tcp_tx_tready`` and host read data, never on a completion, so the wait
  always ends.
- Taking a completion cancels the task's R2Ts. Each R2T slot keeps its tag in a flop, and every slot
  and scheduler entry or stage that holds the tag is marked. The slot read also drops an R2T whose
  connection (bits 109:104 of the row, written by the parser) differs from the descriptor's, which
  catches a tag that was freed and given to another connection while the R2T waited, and one whose
  descriptor has its status taken. A cancelled R2T is dropped at hand-out.
- A raised SG-list end waits for the task's active builders and reads, but not for a builder that
  only waits to report, because that report waits behind the exception in the scheduler's single
  done stage. When the exception is taken, such a builder's task is cancelled and its report passes
  the done stage: its bytes are not added, and an SG-list end in it is counted in ERR_TX and clears
  the enable bit but raises nothing.

When both paths end one task, the completion taken first is posted, and a transmit exception gives
way to a receive completion of the same task and generation that waits at the same time. The other
completion is taken and dropped however late it comes. While the task waits for its free or is being
freed, and for two cycles after its tag is freed, the tag is found in the completion unit itself.
After that the registered look-up of ``tag_allocated`` and ``tag_generation`` finds the tag free or
of another generation. A receive exception can wait in placement behind held host writes for any
time, and its tag is not allocated again meanwhile (see Tag reuse), so this covers every case. A
drop is made at once, even while the port register is full, and it posts, frees, cancels and counts
nothing, so it never waits on the free queue. The error behind the request was counted when it was
found.

A sweep ends all tasks of a disabled connection. A connection whose enable bit falls, by software or
by the engine, owes a sweep, and it cannot be enabled again until a sweep of it has finished, so the
next login never inherits its tasks, tags, SG entries or R2T slots. Software writes the SWEEP
register. The sweep waits until the command manager holds no command of the swept connection between
acceptance and append, both paths are idle and no free is in progress. The receive path counts as
idle only when no packet is open, no header waits in the hold register or H, no PDU of a disabled
connection is left in the check stage, and no parser request waits for its grant and the place
register and placement are empty, whatever their connection.
A packet that began before the sweep is therefore judged against the cleared enable bit before the
sweep can end, however long the TOE pauses inside it. While it waits, the parser takes no new packet
and the scheduler pops no new task, so both paths drain under traffic of other connections as well,
and the R2T table empties. It then scans the allocated tags and posts an
aborted completion for each task of the connection, freeing each. No other completion is accepted
while the scan runs, so a task never ends twice. The command manager goes on allocating tags to
commands of other connections during the scan, and the scan's read of a tag allocated just before
can be granted ahead of the allocation's row write. It then returns the row of the tag's previous
task, which may name the swept connection. The scan therefore aborts a row only when its generation
bit equals the tag's, captured as the scan reaches the tag. A sweep aborts exactly the tasks of the
swept connection that were allocated when its scan began, and never a task of another connection.

Size and builder count
======================

The block was sized at about 50,000 cells before any RTL existed, and this specification first
estimated 9,000 um\ :sup:`2` of cells from that. The first synthesis (runs/01-first-synthesis.rst)
counted 129,315 cells and 23,262 um\ :sup:`2`, macros included, at the planned two builders. One
builder is about 5,300 cells, so no legal builder count comes near 50,000. The sizing rule takes the
nearest, ``BUILDERS = 1``, and the second synthesis at one builder gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flops
     - Macros
   * - DAU
     - 40,010
     - 13,819
     - 16
   * - Receive parser (two CRC32C units)
     - 24,402
     - 5,258
     -
   * - Transmit stream (two CRC32C units)
     - 17,187
     - 3,112
     -
   * - Scheduler, builder, PDU merge and read arbiter
     - 16,528
     - 3,094
     -
   * - Command manager
     - 8,871
     - 1,204
     -
   * - Placement
     - 8,070
     - 1,856
     -
   * - APB registers
     - 5,689
     - 860
     -
   * - Completion
     - 2,323
     - 289
     -
   * - Top level and reset synchronizers
     - 40
     - 5
     -
   * - Total
     - 123,120
     - 29,497
     - 16

The cells take 17,612 um\ :sup:`2` and the macros 5,056 um\ :sup:`2`. The estimate was low by a
factor of about 2.5 in cells and 2 in area. Most of the difference is flops, and nearly half of them
are in the DAU. Every client of the descriptor and connection groups has a port register with 256
bits of data and 256 bits of mask, and every 64-bit lane holds the R, M, W and previous-write
registers. Of the cells, 17,082 are inverters on flop outputs and 10,295 are buffers from
technology mapping. Carrying the write mask as word enables rather than 256 bits would be the main
lever on size before RTL freeze.

Throughput
==========

The stream moves one 16-byte beat a cycle in each direction, 135.7 Gb/s at 1.0604 GHz. A builder
takes at most 16 cycles from taking one job to taking the next when the data of each PDU lies in one
SG entry, so the engine then emits a header every 16/``BUILDERS`` cycles at worst. Each further entry
that a PDU's data reaches adds about 16 cycles. A 128-byte PDU (48-byte BHS, 4-byte header digest,
72 bytes of data and a 4-byte data digest) is eight beats, so one such PDU every 8 cycles fills the
stream with 135 Gb/s of PDU traffic, above the 100 Gb/s line rate. The smallest PDU that still carries
100 Gb/s follows from the header period *T* as 100 Gb/s x *T* x 0.943 ns, rounded up to whole
beats.

.. list-table::
   :header-rows: 1

   * - ``BUILDERS``
     - Cycles per header, worst case, each PDU's data in one SG entry
     - Smallest PDU for 100 Gb/s
   * - 1 (as built)
     - 16
     - 192 bytes
   * - 2
     - 8
     - 96 bytes
   * - 3
     - 5.3
     - 64 bytes

The receive path does not depend on the builder count. It takes one beat a cycle with
``tcp_rx_tready`` held high for back-to-back 128-byte Data-In PDUs. At a PDU every 8 cycles the DAU
groups are loaded as follows (an estimate):

.. list-table::
   :header-rows: 1

   * - Group
     - Used per 8 cycles
     - Available
   * - Descriptors
     - about 3 reads and 4 writes
     - 8
   * - Connections
     - 3 updates
     - 8
   * - SG
     - 2 reads
     - 8

The testbench's ``workload`` run measures the mean cycles between headers over 64 back-to-back
128-byte PDUs in each direction (eight writes and then eight reads of 576 bytes, with both digests
on) and prints ``FIGURE tx_header_cycles`` and ``FIGURE rx_header_cycles``. The transmit bar is
16/``BUILDERS`` cycles, so 16 at one builder, and the receive bar is the 128-byte PDU's 8 beats.
The locked sign-off goals are 16.0 cycles for transmit, at one builder, and 8.0 for receive.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Locked goal
     - Measured
     - PDU traffic at 128 bytes
   * - ``bench_tx_header_cycles``
     - 16
     - 16.0
     - 9.7
     - 112 Gb/s
   * - ``bench_rx_header_cycles``
     - 8
     - 8.0
     - 8.0
     - 136 Gb/s

The measured figures come from ``signoff run --only design,bench``, the top-level testbench's
``workload`` run. Both directions carry line rate at 128-byte PDUs and meet their locked goals. The
Data-Out jobs for queued R2Ts are read two at a time (three at three builders), so their
hand-out keeps up with the builders. ``make bench-builders`` builds the top-level testbench at one,
two and three builders and queues 60 R2Ts of one 64-byte PDU each before the TOE takes any beat.
At commit 5e60133 it gave a Data-Out header every 13.00, 6.61 to 6.76 and 4.98 cycles, against
bars of 16, 8 and 5.33.

The workload's tasks have one SG entry each. With longer lists, a walk from the first entry costs
one dependent SG read, about 7 cycles, for every entry before the offset, so near the end of a
sixteen-entry list it took over 100 cycles. Placement and the builders therefore start each walk at
the SG position kept in the task's descriptor (see Receive path and Transmit path), and placement
also keeps the position of the task it left in hand. The unit benches (``make unit``) measure tasks
that take turns. The bar is the PDU's length in beats, and the figures are cycles per PDU with a walk
from the first entry, with the kept positions, and with the left task's position in hand as well.

.. list-table::
   :header-rows: 1
   :widths: 46 8 14 14 14

   * - Run
     - Bar
     - From the first entry
     - Kept position
     - Position in hand
   * - ``isoe_rx_place_tb``: two 64 KB reads over sixteen 4 KB entries, 512-byte Data-In taking
       turns, paced at 36 cycles, from 32 KB on
     - 36
     - 104.33
     - 36.01
     - 35.99
   * - ``isoe_rx_place_tb``: the same reads handed over as by the parser, from 32 KB on (worst PDU)
     - 36
     - not run
     - 38.52 (52)
     - 35.00 (35)
   * - ``isoe_rx_place_tb``: two reads over sixteen 288-byte entries, 128-byte Data-In taking turns
     - 8
     - 72.11
     - 8.03
     - 8.02
   * - ``isoe_tx_sched_one_builder_tb``: 1 KB R2Ts taking turns between two 64 KB writes over
       sixteen 4 KB entries, 512-byte Data-Out, one builder, from 32 KB on
     - 36
     - 55.07
     - 36.00
     - 36.00

The paced runs offer each PDU's 32 data beats in a slot of 36 cycles, with the place entry one cycle
ahead of the first beat, so a walker that needs four cycles for a change of task still keeps up. The
top-level stream gives placement less room. On the wire a 512-byte Data-In with both digests is 36
beats, and the parser spends three of the four spare cycles itself: it holds the last placed beat one
cycle for its digest, and it releases the next PDU's entry two cycles after that beat and its beats a
cycle later, because the check stage waits for the previous PDU's data result. The handover run
models this loop, offering each entry two cycles after the previous PDU's last beat has been taken.
A walker that fetches the entry and locates the offset in separate cycles then takes 37 cycles per
PDU, and at the 16 entry boundaries from 32 KB on, where the next entry is not in hand, 40 to 52. In the top-level bench the
parser's beat FIFO filled and ``tcp_rx_tready`` fell for one cycle in each PDU and for up to 15
cycles at each entry boundary. With the position in hand and the step into the next entry, the
walker cuts the first piece in the cycle after it takes the entry, as for a task that continues,
and each PDU takes 35 cycles on this loop.

The top-level testbench measures the same cases in run ``read_sg`` (``signoff run --only
design,bench``): two reads, or two writes with an R2T of 4 KB at each entry, over sixteen 4 KB
entries, with 512-byte PDUs of the two tasks in turn and both digests on. The bar is 0.98 beats a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Phase
     - Figure
     - Kept position
     - Position in hand
   * - ``sg_resume_rx``
     - ``rx_beats_per_cycle``, Data-In 32 to 224
     - 0.929
     - 1.000
   * - ``sg_resume_tx``
     - ``tx_beats_per_cycle``, Data-Out from 32 KB on
     - 1.000
     - 1.000

The 128-byte unit run counts from its first place entry to its last host beat, so the figure
includes the last PDU's latency. Its data is never more than 16 cycles behind the stream. At two
builders the transmit run already reached 36.00 before, because one builder's seek hides behind the
other's job. A task writes its position at most once per SG entry that it reaches on each side, and
placement only when the task is left open for another, which adds little to the descriptor group's
load.

On the transmit side the workload measures Data-Out only. New commands are slower, because the
scheduler issues the connection-row read, the head's descriptor read and the pop one after another
for each task. The same unit bench gives 20.00 cycles between SCSI Command headers, which misses
the bar even at one builder. Chaining
pops would shorten this, but it changes the pending-list protocol and needs the DAU model to be run
again first.

Floorplan
=========

Outline
-------

The core is a rectangle 1.6 times as tall as wide at 52% starting utilization of the synthesized
cells and macros. The floorplan stage (``make place``) measures the areas from the synthesized
netlist, and at RTL freeze the size works out as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Descriptor regfiles, 8 x 8.36 x 33.6 um
     - 2,247 um\ :sup:`2`
   * - Connection and R2T regfiles, 6 x 8.36 x 28.0 um
     - 1,404 um\ :sup:`2`
   * - SG SRAMs, 2 x 16.72 x 42.0 um
     - 1,404 um\ :sup:`2`
   * - Macros
     - 5,056 um\ :sup:`2`
   * - Standard cells
     - 19,284 um\ :sup:`2`
   * - Core area, (19,284 + 5,056) / 0.52
     - 46,808 um\ :sup:`2`
   * - Width, sqrt(46,808 / 1.6)
     - 171.04 um
   * - Height, 1.6 x 171.04
     - 273.67 um

``flow/floorplan.tcl`` then rounds the height to whole 2.16 um steps (eight rows, so that macros
flush with the top or bottom edge have their M4 pins on tracks) and the width to whole 0.432 um
steps. Of the nearby pairs it takes the one whose worse error, counted against one point of
utilization or 1% of aspect, is smallest. That is 127 steps of height and 396 of width:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 171.072 x 274.320 um, at (2.16, 2.16)
   * - Die, 2.16 um margin on each side
     - 175.392 x 278.640 um
   * - Utilization, 24,340 / 46,928
     - 51.87%
   * - Aspect, 274.320 / 171.072
     - 1.604

This outline is fixed at RTL freeze (see RTL freeze), and the floorplan script holds it.

Macro rows
----------

The macros stand in two rows along the short edges, so that the middle band is free of macros and
carries the east-west streams on M2, M4 and M6 rather than over macro blockages. Every macro has its
signal pins on M4 along one side. In a facing pair the west macro is mirrored (MY) and the east one
is in R0, so both pin edges face the channel between them. Pairs stand back to back, the outer
macros are flush with the core edges, and the remaining width is shared evenly by the channels.
Each macro has a 2.16 um placement halo. The channel widths are what the floorplan stage gives on
the outline above, floored to 0.054 um.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Channels
   * - North
     - Four descriptor pairs, one per 64-bit lane, bank 0 west of the channel and bank 1 east
     - 4 x 24.516 um
   * - South
     - SG pair, two connection pairs, R2T pair
     - 4 x 20.304 um

Each north channel holds its lane's read mux, merge and write registers, so the five-cycle loop
stays inside the channel, and the descriptor arbiter sits in the middle just south of the row. The
SG pair is at the west end near the host DMA pins, and the R2T pair at the east end near the parser
and the scheduler. The middle band holds, west to east, the command manager and completion beside
the ``cmd_`` and ``cpl_`` pins, the host read arbiter and placement beside the ``dma_`` pins, the
scheduler and builders in the centre, and the transmit stream and parser with their CRC units beside
the TOE pins. The south channels leave no room for logic, so the APB registers and the scan ends sit
in the middle band just north of the south row, and their pins use the gaps between south macros.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - West, upper half
     - ``cmd_``, ``cpl_``
     - 390
     - M4 and M6, alternating
   * - West, lower half
     - ``dma_`` and ``dma_flush``
     - 443
     - M4 and M6, alternating
   * - East
     - ``tcp_tx_``, ``tcp_rx_`` and ``tcp_flush``
     - 307
     - M4 and M6, alternating
   * - South
     - ``apb_``, clocks, resets and scan
     - 122
     - M5

Pins are spread evenly over the free spans of each edge in interface and bit order, and spans
beside a macro and its halo are left free. The north edge has none. The lower west half is the
tightest. It has 93.0 um free between the SG macros' halo and the middle of the edge
(139.32 um), or one pin every 0.210 um, so pins on one layer are 0.420 um (about nine M4 tracks)
apart. The upper west half has 101.4 um free below the descriptor row for 390 pins, one every
0.260 um, and the east edge 208.4 um for 307 pins. The counts and spans are those that the
floorplan stage prints for the frozen RTL.

Routing layers
--------------

Signals route on M1 to M7, and M8 and M9 carry only power. A third of the M7 tracks is reserved for
chip buses crossing the block, as eight vertical obstruction bands of whole tracks, evenly spaced
and running the full die height. The core has 2,673 M7 tracks (0.064 um pitch). Each band is
ceil(2,673 / 3 / 8) = 112 tracks (7.168 um) wide, centred in its eighth of the core width, so the
band period is about 21.38 um and the bands take 896 tracks (33.5%). The CRC32C cones
are wide XOR trees fed by streams that cross the block under the reserved tracks, so M5 and M6 carry
unusual congestion in the middle band.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - Rails along the rows
     - 0.018 um
     - row
   * - M5
     - Core straps
     - 0.12 um
     - 5.4 um
   * - M5 over macros
     - Straps across the macros' M4 supply bars
     - 0.312 um
     - 2.16 um
   * - M6
     - Core straps
     - 0.288 um
     - 2.7 um
   * - M7
     - One VDD and VSS pair in each gap between reserved bands, and one in the half gap at each
       core edge
     - 0.544 um
     - band period
   * - M8
     - Mesh
     - 1.6 um
     - half a band period
   * - M9
     - Mesh, the block's supply pins, one pair over each M7 pair
     - 1.6 um
     - band period

The M7 pairs stay out of the reserved bands, and the M8 and M9 mesh lands its vias on them only.

The grid is sized for the drop at sign-off, where each regfile draws the specification's 3 mW on
top of the 5.8 mW that its Liberty view gives for its two clock pins (8.8 mW), and each SRAM 7.0 mW.
The macros then take 138 of the block's 157 mW (run 09), all of it in the two macro rows. The first
grid had M8 every two band periods, M6 every 5.4 um, 0.12 um macro straps and no M7 or M9 pair
between the outer bands and the core edges. It dropped 8.8% on VDD at the macro-row corners, and
every cell row beside a macro was over 2.5% (the voltage map of run 09). Each change above was
judged on run 09's routed database with its sign-off power, by the same solver, sources and
layer resistances as sign-off's, VDD alone unless noted:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
   * - First grid
     - 8.78% (3.04% with the macros at 3 and 4 mW alone)
   * - M7 and M9 pairs at both core edges, M8 every half band period
     - 3.21% (1.10% with the macros at 3 and 4 mW alone, 1.29% with M8 every band period)
   * - and M5 straps over the macros 0.312 um wide
     - 2.95%
   * - and M6 every 2.7 um
     - 1.93%
   * - the same, as ``flow/pdn.tcl`` builds it
     - 1.95% on VDD, 1.82% on VSS

Clock trees
-----------

``clk`` and ``pclk`` enter on the south edge and have separate trees. The ``clk`` tree reaches all
core flops, the clock gates and the macros' clock pins, and the ``pclk`` tree reaches the APB half
of ``isoe_apb_regs`` and chain 16. Port delays are counted from the mean clock arrival at the
registers, so tree latency does not eat the port budgets, while skew at the port registers is
checked in sign-off.

The tree builder would give the 16 macros a tree of their own, balanced apart from the registers
that exchange data with them, so their clock pins are taken off before the tree is built. The
register trees use BUFx12 below a BUFx24 root. They are sized for wires on M5 (19 ohm/um, where
the platform assumes 51) because clock nets route on M4 and above, and the trunk nets get double
spacing at the default width (a double-width trunk left Rect Only markers where it met default
vias, run 08). Each macro then gets a BUFx24 of its own just outside its pin edge, fed from the
ungated tree net nearby whose arrival brings the macro nearest the registers' mean. A gated net is
never used, because a macro's clock must not stop.

Three faults of the builder are repaired before the levels are read. A register that hangs on a net
which otherwise drives leaf buffers sits one level above its neighbours (in run 16,
``u_tx_sched/data_ttt[0]`` arrived 25 ps before any other register), so it is moved to the leaf of
the nearest of those buffers. A leaf whose registers span more than 70 um in x or y is cut at its
widest gap, and each part gets a buffer of the leaf's size at its centre, fed from the same net.
In run 16 two leaves of the APB window's capture clock spanned 93 and 96 um and broke the 60 ps
clock slew limit at TT, while every other leaf spanned 63 um or less and met it. Last, a register
can be left far from its leaf buffer while a leaf buffer of the same depth stands beside it. In
run 18, ``u_dau/u_desc/client_port[1].data[121]`` sat 50 um from its leaf buffer and 5.5 um from a
cousin's, and it was the latest register at sign-off, 5.4 ps after the next. A register more than
20 um from its leaf buffer moves to the nearest leaf below the same grandparent net, if that leaf's
buffer is within half the distance. On run 18's placement this moves 83 registers.

The builder balances the 170 gated subtrees only coarsely against the ungated registers: on the
frozen RTL the gate groups' register means spread from 401 to 516 ps at SS while the ungated
registers lay at 454 to 495 ps, and inside a group the registers lay within 4 to 24 ps. So after
the tree, every clock gate whose registers' mean lies more than 10 ps before the ungated mean gets
a BUFx4 in front of its clock pin, placed at the gate, one more a round while it stays early. The
gate's old net keeps its single load, so nothing else moves. A gate whose registers' mean lies
more than 20 ps after the ungated mean is fed once from the input net of the buffer that drives
it, one level up, which is worth about one leaf buffer's delay. In run 13 the early gates took 88
buffers, and at sign-off extraction the ``clk`` registers arrived within 70.7 ps
(424.0 to 494.7 ps), against 87.6 ps in run 09 and an aim of 60 ps, which ``make clock-skew``
checks. The run records *Power grid and clock tree studies on runs 09 and 10* and run 13 give the
breakdown by group.

The balance works with placement parasitics, and routing moves each group's mean by up to about
10 ps, which the window above has no room for: run 24's registers ended 65.4 ps apart at sign-off.
The post-route ECO therefore measures the ``clk`` registers' arrivals on the extracted database,
and where a register comes more than 55 ps after the earliest, the clock buffer that drives it
goes from LVT to SLVT, under the same guards as the clock swaps for hold below (20 ps of setup
slack on every input of its sinks, 5 ps of hold slack on every output). The 5 ps below the aim is
kept for the final extraction. The two flavours share footprint and pins, so no wire changes. On run
24's routed database this swapped 6 leaf buffers of
``u_dau/u_conn/client_port[0]`` and took the skew from 65.4 to 56.3 ps (427.5 to 483.8 ps), with
setup at SS unchanged at +36.6 ps. Since a skew above 55 ps now starts the ECO's swaps, its hold
swaps run too, and 7 clock buffers went to SLVT for hold, taking hold at FF from +0.4 to +2.2 ps.
In run 26 the routed registers lay 56.9 ps apart. One leaf buffer went to SLVT for skew and the
registers ended 53.7 ps apart at sign-off extraction (428.7 to 482.4 ps), with the gated groups'
means at -18.9 to +21.1 ps from the register mean.

Port budgets
============

Every data port has a register at the port, so the path inside the block is one wire, the port
buffer and the register. After the setup uncertainty, the cycle leaves this much for them, with a
``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - External delay
     - Uncertainty
     - Left for wire and register
   * - ``cmd_``, ``cpl_``
     - 943 ps
     - 500 ps
     - 28 ps
     - 415 ps
   * - ``dma_``
     - 943 ps
     - 425 ps
     - 28 ps
     - 490 ps
   * - ``tcp_``
     - 943 ps
     - 380 ps
     - 28 ps
     - 535 ps
   * - ``apb_``
     - 5,000 ps
     - 2,000 ps
     - 150 ps
     - 2,850 ps

The command and completion ports are the tightest because the queue manager sits across the die.
Their pins share the upper west edge with the command manager and completion unit, so their port
registers are placed next to the pins. Port timing has not been run in sign-off yet.

Estimation RC
=============

Placement times the design on Steiner trees, with one resistance and one capacitance per um in
each direction for signal wires and another pair for clock wires. The kit's figures for these come
from M2 and M3 wire alone. ``make rc-fit`` fits them to the OpenRCX extraction of a routed
database and writes ``flow/tech/rc_fit.tcl``, which placement sources after the kit set-up. The
table holds per-layer and per-via figures fitted to the extracted net totals, and the wire figures
that placement uses. The wire capacitance is fitted to the extracted totals of the nets that carry
a wire delay above 10 ps, so that drivers see their routed load. The wire resistance is fitted to
the wire delays themselves, because most delay above 20 ps is on nets of 16 loads or more. The
router builds those on M2 and M3 as a staircase with a via at every turn, so a load's path is
about twice as resistive as its wire alone. The estimate builds minimum-length trees
(``set_routing_alpha 0``), as the router does. Placement itself takes the fitted per-um figures
but keeps the default tree shape (alpha 0.3): with alpha 0, repair buffered ``scan_en``, with its
32,000 loads, as a chain of 178 buffers 10.1 ns long (run 15), because a minimum-length tree of
a net that large is a long path. The fit's figures were not measured at alpha 0.3.

The requirement is met when placement's wire delay, from a driver pin to a load pin at the slow
corner, is within 10% of the extracted one on 90% of the signal arcs above 20 ps, both read with
the same delay calculator on the same database. The check ``rc-fit`` fails below that, and
``rc-fit-damaged`` makes sure that a table with its capacitance doubled fails as well.

.. list-table::
   :header-rows: 1

   * - Figures
     - Within 10%
     - Median ratio
     - 90th percentile error
   * - Kit
     - 7.9%
     - 0.545
     - 72.3%
   * - Fitted table
     - 27.7%
     - 0.953
     - 56.8%

Both rows are of run 09's routed database (first-freeze RTL), as *RC fit against the extraction
of run 09* in the run records describes. The fitted table is 3.5 times as good as the kit's figures
but far from the bar. The rest of the error follows pin density and the routed shape of each
net, which one figure per um cannot follow, so the requirement stays open.

Stage setup margins
===================

Each stage's setup margin must cover the worst endpoint's loss from that stage to extracted
sign-off timing. We read the loss at an endpoint as its slack at the stage minus its sign-off
slack, at SS, and take the larger of two figures: the loss of the endpoint with the worst
sign-off slack, and the largest loss among the endpoints within 50 ps of that slack. The margin is
that figure, rounded up. ``make margins`` (``scripts/stage_margins.py``) computes it from the
per-endpoint slack files that placement, the tree and global route write, and fails when the
flow's margin falls short.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst endpoint's loss
     - Largest loss within 50 ps
     - Margin
     - Applied as
   * - Placement
     - 37.7 ps
     - 309.6 ps at a clock-gate enable, 105.8 ps at a register
     - 310 ps
     - not applied
   * - Clock tree
     - 52.0 ps
     - 68.5 ps
     - 69 ps
     - ``CTS_SETUP_MARGIN``, the target of setup repair after the tree
   * - Global route
     - 20.3 ps
     - 38.2 ps
     - 39 ps
     - ``GROUTE_SETUP_MARGIN``, the target of setup repair after global route

The figures are run 13's, whose worst sign-off endpoint was
``u_apb_regs/g_word[3].data_q[1]`` at -8.6 ps with 119 endpoints within 50 ps of it. Run 09 gave
251, 76 and 40 ps. Placement times with ideal clocks, so its loss is the clock tree's: a clock
gate's clock pin arrives 150 to 300 ps before the registers that launch its enable, and register
pairs lose up to about 100 ps of skew. Placement runs no setup repair, and a margin of 310 ps on
every path would not be met, so run 13 left it unapplied.

Run 16 is the first run with the tree and global-route margins applied. Its worst sign-off
endpoint was ``u_dau/u_r2t/client_port[1].u_gate/u_icg/ENA`` at +22.3 ps, with 68 endpoints within
50 ps of it, and the losses were these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst endpoint's loss
     - Largest loss within 50 ps
     - Margin needed
     - Flow's margin
   * - Placement
     - 228.5 ps
     - 281.5 ps
     - 282 ps
     - none
   * - Clock tree
     - 44.4 ps
     - 55.2 ps
     - 56 ps
     - 69 ps
   * - Global route
     - 19.3 ps
     - 32.3 ps
     - 33 ps
     - 39 ps

The tree and global-route margins cover run 16's losses. The tree's repair stopped at +14.2 ps
against its 69 ps target, so the margin there is a target that setup repair does not always
reach, and global route repaired the rest.

Run 17 differs from run 16 only after the scan restitch. Its worst sign-off endpoint was the same
clock-gate enable, at +24.2 ps, and it lost 226.7, 42.6 and 15.5 ps from placement, the tree and
global route, which the tree's and global route's margins cover. Among the 75 endpoints within
50 ps of it, though, the APB read-data capture ``u_apb_regs/read_data_c[11]`` lost 73.5 ps from
the tree and 50.7 ps from global route, so run 17 needs 279, 74 and 51 ps, and the tree's and
global route's margins fall short by 5 and 12 ps. That endpoint sits at the end of the descriptor
response nets that run from the north row to the APB registers, whose routed slew global route
underestimated (runs/17-restitch-fix-signoff.rst). The flow's margins are now run 17's, 74 ps at
the tree and 51 ps at global route.

Run 18 is the first run with those margins, and it checks them. Its worst sign-off endpoint was
again ``u_dau/u_r2t/client_port[1].u_gate/u_icg/ENA``, at +45.4 ps, with 244 endpoints within 50 ps
of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst endpoint's loss
     - Largest loss within 50 ps
     - Margin needed
     - Flow's margin
   * - Placement
     - 205.5 ps
     - 283.4 ps
     - 284 ps
     - none
   * - Clock tree
     - 30.1 ps
     - 62.5 ps
     - 63 ps
     - 74 ps
   * - Global route
     - 9.2 ps
     - 33.3 ps
     - 34 ps
     - 51 ps

The tree's and global route's margins cover run 18's losses (largest at
``u_tx_stream/u_header_crc/window[99]`` and ``u_cpl/place_stale``). Placement's loss is still
the clock tree's skew under ideal clocks, at the clock-gate enable
``u_dau/u_desc/client_port[1].u_gate/u_icg/ENA``, so its margin stays unapplied.

Run 19 checks them again. Its worst sign-off endpoint was ``u_rx_place/u_ahead_gate/u_icg/ENA`` at
+30.4 ps, with 149 endpoints within 50 ps of it. It lost 175.5, 44.4 and 27.5 ps from placement,
the tree and global route, and the largest losses within 50 ps were 272.9 ps (the clock-gate enable
``u_dau/u_desc/client_port[0].u_gate/u_icg/ENA``), 69.1 ps and 31.6 ps. So run 19 needs 273, 70
and 32 ps, and the tree's 74 ps and global route's 51 ps cover their stages again.

Run 20 checks them a third time. Its worst sign-off endpoint was
``u_dau/u_r2t/client_port[1].u_gate/u_icg/ENA`` at +41.7 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst endpoint's loss
     - Largest loss within 50 ps
     - Margin needed
     - Flow's margin
   * - Placement
     - 209.2 ps
     - 288.0 ps (``u_dau/u_desc/client_port[1].u_gate/u_icg/ENA``)
     - 289 ps
     - none
   * - Clock tree
     - 33.8 ps
     - 83.0 ps (``u_cmd_mgr/sg_used[157]``)
     - 84 ps
     - 74 ps, short
   * - Global route
     - 11.3 ps
     - 56.9 ps (``u_apb_regs/read_data_c[12]``)
     - 57 ps
     - 51 ps, short

The tree's and global route's margins fell short by 10 and 6 ps at endpoints within 50 ps of the
worst, while the worst endpoint itself lost far less. Over runs 16 to 20 the needed figure moved
between 56 and 84 ps at the tree and between 32 and 57 ps at global route, on designs that differ
only in the flow's steps after placement. The flow's margins were then set to 90 ps at the tree and
60 ps at global route: above the largest figure of the five runs, with room for a spread of that
size. Run 21 checks them below, and run 32 raised the tree's further.

Placement's loss is mostly the clock gates' insertion delay. With ideal clocks a gate's clock pin
arrives with the registers, but the tree balances each gated group's registers against the
ungated ones, so the gate's clock pin arrives earlier by the gate's delay and the subtree below
it, and the enable path into the gate loses that much. On run 21's tree (``scripts/gate_latency.tcl``
on the tree database, placement parasitics) this insertion delay was 88 to 175 ps over the 170
gates, and it grows with the number of registers below the gate: 7.7 ps + 15.9 ps per doubling,
with a median error of 8.9 ps and at most 24.6 ps (``make gate-latency``, which writes
``flow/gate_latency_fit.tcl``). Placement now gives each gate's clock pin that latency before its
registers (``flow/gate_latency.tcl``), repairs setup to ``PLACE_SETUP_MARGIN`` above
zero (120 ps until the trial below, 140 ps since), and writes its own slack for the stage-margin check, with the model and its own estimation
RC. Until then the tree stage wrote placement's slack, with the kit's RC where placement uses the
fitted table.

Run 21 measured the tree's and global route's new margins: it needed 83 ps at the tree and 56 ps
at global route (largest losses at ``u_cmd_mgr/sg_used[100]`` and ``u_apb_regs/read_data_c[4]``),
which 90 and 60 ps cover, and 274 ps at placement without the model. Read with the model and
placement's RC on run 21's placement, placement needed 105 ps, which 120 ps covers; with the
model and the kit's RC it needed 153 ps (at ``u_apb_regs/read_data_c[14]``).

On run 21's placement, which was timed without the model, the model takes the largest loss from
placement to global route among the endpoints within 50 ps of global route's worst from 260.4 ps
(a clock-gate enable) to 109.5 ps (a register fed from the ``dma_`` inputs). A trial of the model
through the tree (placement on four threads, so its placement differs from run 21's for that
reason too) gave these figures.

.. list-table::
   :header-rows: 1

   * - At the tree
     - Run 21, no model
     - Trial, model and 120 ps repair at placement
   * - Placement WNS, placement's own report
     - +3.0 ps
     - +76.6 ps (with the model; 5 endpoints left under 120 ps, the worst ``cpl_valid``)
   * - Setup before the tree's repair (SS)
     - -111.4 ps, 615 endpoints under 90 ps
     - -10.2 ps, 89 endpoints under 90 ps
   * - Setup after repair (SS)
     - +26.2 ps
     - +23.1 ps
   * - Hold after repair (FF)
     - -2.6 ps
     - +5.9 ps
   * - Hold buffers at the tree
     - 14,326
     - 10,814
   * - Largest loss, placement to tree, within 50 ps of the tree's worst
     - 228.4 ps
     - 169.5 ps (``u_rx_place/u_skid_gate/u_icg/ENA``)

On the trial's own placement, read with the kit's RC as the tree stage then did, the loss from
placement to the tree alone reached 169.5 ps at one gate, so 120 ps may not cover a placement made
under the model. What is left
at the gates is the fit's error, the 5% derate on the clock paths, which ideal clocks don't carry,
and the tree's own spread. At the ports, the tree's hold buffers on inputs and the registers'
distance from the mean arrival that the port budgets count from are not modelled. Run 24, below,
was the first complete run to measure placement's loss with the model.

The ports have a loss of their own at the tree, which the gate model leaves out. The port budgets
count from a reference register near the mean clock arrival, so on the built tree an input path
starts at that register's late arrival and ends at its capture register's early one, and an output
path the reverse. With ideal clocks both arrivals are zero. The tree's hold repair also pads each
input against the registers that arrive after the reference, and an input that feeds logic as well
as its port register carries that padding on its setup path. On run 23's tree
(``scripts/gate_latency.tcl``, slow corner, placement parasitics, the same reading that renewed
the gate fit to 9.2 ps + 15.75 ps per doubling over 170 gates, median error 9.9 ps and at most
27.1 ps) the reference register
arrived at 412.7 ps early and 476.5 ps late, against register means of 404.1 ps early and
464.8 ps late. Of the ten inputs whose worst path passes through logic, the hold padding was 0 to
99.1 ps with a median of 25.7 ps (61.4 ps on ``dma_wr_ready`` and 68.9 ps on ``dma_rd_last``).
Placement's port model adds 476.5 - 404.1 + 25.7 = 98.1 ps to every core input budget and
464.8 - 412.7 = 52.1 ps to every core output budget (``constraints/isoe_flow.sdc``, only while
``flow/gate_latency.tcl`` is loaded and the tree is not built). ``make gate-latency`` measures both
figures with the gate fit and writes them to ``flow/gate_latency_fit.tcl``. The padding depends on
each input's shortest paths, which placement can't see, so the model takes the median and the
placement margin covers the rest.

Run 24 is the first complete run with both models. Its worst sign-off endpoint was
``u_rx_parser/u_data/u_queue/u_head_gate/u_icg/ENA`` at +36.5 ps, with 291 endpoints within 50 ps
of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst endpoint's loss
     - Largest loss within 50 ps
     - Margin needed
     - Flow's margin
   * - Placement
     - 52.8 ps
     - 161.7 ps (``u_dau/u_desc/client_port[3].u_gate/u_icg/ENA``)
     - 162 ps
     - 120 ps, short
   * - Clock tree
     - -12.9 ps
     - 67.6 ps (``u_rx_parser/k_received[18]``)
     - 68 ps
     - 90 ps
   * - Global route
     - -17.1 ps
     - 49.7 ps (``u_apb_regs/read_data_c[13]``)
     - 50 ps
     - 60 ps

The models took placement's need from 274 to 162 ps. What is left is at clock-gate enables again,
for a reason that neither model covers: the tree builder moves every clock gate to the centre of
the bounding box of its registers (169 of 170 gates moved by more than 5 um in run 24, up to
71.9 um). The enable net that placement timed and repaired short then becomes long. At
``u_dau/u_desc/client_port[3]`` it grew from 0.5 to 13.5 fF, and its last gate, an ``AO21x1``, went
from 21.7 to 86.3 ps. That net accounts for most of the 102.9 ps that the data path lost, and the
clock for 51.8 ps more.

Placement therefore moves each clock gate to the centre of its registers' bounding box after
global placement, before its repair, so that the repair sees the enable net at its later length.
Legalization then finds the gate a site, and the tree builder moves it by a few microns at most. In
a trial from run 24's synthesis through the final stage, the largest loss from placement to global route
among the endpoints within 50 ps of global route's worst fell from 110.1 to 71.6 ps, and at
``u_dau/u_desc/client_port[3]`` from 151.8 to 55.7 ps. Against the trial's extracted final slack placement needed 127 ps,
against 162 ps in run 24, so it is still 7 ps short of its 120 ps margin, now at the parser's
``h_end`` registers rather than at a gate enable. The trial had no sign-off run.

That endpoint, ``u_rx_parser/h_end[27]``, was read on the trial's databases at the slow corner:
placement with its own model and RC, the tree with placement parasitics, and the final stage with
extracted parasitics. Its path starts at ``u_rx_parser/h_bhs[3]``, a register below the gate
``u_rx_parser/u_h_gate``, and ends at an ungated register.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Placement
     - Tree
     - Final
   * - Launch clock arrival
     - 0.0 ps
     - 471.9 ps
     - 473.6 ps
   * - Capture clock arrival, less reconvergence credit
     - 0.0 ps
     - 393.8 ps
     - 400.2 ps
   * - Data path
     - 671.9 ps
     - 678.3 ps
     - 729.1 ps
   * - Setup time
     - 29.1 ps
     - 25.0 ps
     - 25.0 ps
   * - Slack
     - 214.0 ps
     - 152.6 ps
     - 87.5 ps

Of the 126.5 ps lost, 73.4 ps is clock. The two clock paths part at the first buffer after the
``clk`` pin, so the reconvergence credit is only 8.6 ps, and the 5% derate on the rest of the launch
path (451 ps before derate) and of the capture path (412 ps) costs 43.2 ps. Less the credit that is
34.6 ps, and the skew between the two registers is the other 38.8 ps. The data path lost 57.2 ps,
and 40.2 ps of it is one wire: ``u_rx_parser/place10139``, a ``BUFx5`` with 48 loads and 42.7 fF,
reaches the ``E`` pin of ``u_rx_parser/_09389_`` 2.5 ps after its output at placement and 42.7 ps
after it once routed. Setup time gave back 4.1 ps.

None of the three parts is out of the ordinary. The derate follows from the tree's latency, the
skew stays inside the 60 ps aim, and the wire is the estimation error of the fitted table on a long
net with many loads (section Estimation RC). Together, each at its largest, they come to
35 + 60 + 43 = 138 ps, so the placement margin is now 140 ps. That covers the trial's 127 ps with
13 ps to spare for the spread of that loss from run to run.

Run 26 is the first complete run with the gate move and the 140 ps margin, and it checks all three
margins. Its worst sign-off endpoint was ``u_rx_parser/u_data/u_queue/g_entry[1].u_gate/u_icg/ENA``
at +48.7 ps, with 338 endpoints within 50 ps of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst endpoint's loss
     - Largest loss within 50 ps
     - Margin needed
     - Flow's margin
   * - Placement
     - -10.2 ps
     - 92.4 ps (``u_rx_parser/k_received[18]``)
     - 93 ps
     - 140 ps
   * - Clock tree
     - -24.8 ps
     - 84.0 ps (``u_rx_parser/k_received[18]``)
     - 84 ps
     - 90 ps
   * - Global route
     - -23.1 ps
     - 26.2 ps (``u_apb_regs/g_word[6].data_q[13]``)
     - 27 ps
     - 60 ps

Every stage's margin covers its loss, so the flow's margins stood as run 26 checked them: 140 ps at
placement (derived above from the trial), 90 ps at the tree and 60 ps at global route (runs 16 to
20). The tree's was the closest, 6 ps above its need.

Run 32 broke the tree's margin. ``u_tx_stream/u_header_crc/window[72]`` read +179.0 ps after the
tree on the placement estimate and +73.5 ps extracted, a loss of 105.4 ps, within 50 ps of the
worst final slack (+38.5 ps). Placement's 140 ps covered the same endpoint's 106 ps and global
route's 60 ps its 41 ps. The tree is timed on the same estimate as placement, so its loss can be as
large. The tree's margin is now 130 ps, which is the 106 ps of run 32 plus the 23 ps by which the
figure has moved between runs.

Run 33 checked it. The tree's 130 ps covered its 45 ps, but placement's 140 ps fell short of the
186 ps lost at ``u_cmd_mgr/beat[125]``, a ``cmd_`` port register. The tree's hold repair put
seven buffers (226 ps) between ``cmd_data[125]`` and its register, whose clock arrives 64 ps
before the mean arrival from which inputs are launched, while placement's port model allows a
median of 52.1 ps of hold padding on such an input. The margin stays open in the pending list
until the port model is fitted on a current tree or that padding is reduced.

Hold has a loss of its own from global route to extraction. In run 19, global route repaired hold
at FF to its 10 ps target, and the 586 endpoints that ended within 10 ps of a hold miss had lost up
to 14.0 ps (99th percentile 11.1 ps, median 4.4 ps). One of them missed by 0.018 ps at sign-off.

The post-route ECO takes up such a miss. A hold path of LVT cells can't be slowed in place, so the
ECO moves the clock buffer above the capture register from LVT to SLVT, which clocks that register
a few picoseconds earlier. It does so only where every sink under the buffer keeps 20 ps of setup
slack on its inputs and 5 ps of hold slack on its outputs, and it walks up to three buffers up the
tree. On run 19's final database with its extracted parasitics and the flow's constraints, this
swapped 11 clock buffers and took hold at FF from -0.02 to +2.03 ps, with setup at SS unchanged at
+30.4 ps. No route is needed, since the two flavours share footprint and pins.

Slew can also be lost after placement. Placement repairs slew on estimated wires, but on run 28's
routed block the 20 farthest loads of a select net in the APB registers (``u_apb_regs/net10589``,
64 OAI21 inputs behind a BUFx24) sat at the end of a resistive branch and reached 0.3376 ns at FF
against the 0.32 ns limit. The driver's own output slew was 24 ps, and the net's wire capacitance
only 12.6 fF. In the ECO, ``repair_design`` sees wire loads rather than the extracted parasitics, so
it misses such a branch. The ECO therefore takes the loads that the extracted timing puts over the
limit, moves them to a new BUFx6f placed at their centre and driven from the old net, and routes
both nets again. A driver pin over the limit would move the farther half of its loads instead.
In run 29 this moved the 20 loads to one buffer, and sign-off found no pin over the limit in either
mode, the worst at 0.289 ns at SS and 0.262 ns at FF.

IR drop
=======

Static IR drop must stay within 2.5% on each rail, 17.5 mV of the 0.7 V typical supply, from the M9
pins to any cell. At full rate each regfile takes 3 mW and each SG SRAM 4 mW, 50 mW for the 16
macros. Cell power comes from the ``workload`` run's activity. In run 18 the block drew 161.6 mW at TT
and dropped 2.06% on VDD and 1.93% on VSS (run 19 gave the same drops), worst at the connection regfile of lane 2. In a
hierarchy the limit is shared out between the levels because their drops add. This block has one
level, so the whole 2.5% belongs to the block, measured from its M9 pins, and the chip's drop to
those pins must come out of the chip's share (see *Guanaco-ISOE integration notes*).

Threshold voltage
=================

Synthesis maps to LVT first and SLVT second, and the other flavours are on the do-not-use list.
SLVT may be at most 35% of the cells, and LVT is unrestricted. ``scripts/check_floorplan.tcl``
counts the share of standard cells (macros, taps, fill and decaps left out). It was 15.4% at
placement in run 05 and 14.1% after global route in run 07 (19,853 of 140,820 cells).

RTL freeze
==========

The RTL was first frozen at commit 29f1817, with 17,530 um\ :sup:`2` of standard cells and
5,056 um\ :sup:`2` of macros (core 164.592 x 263.520 um). The second design review (*Guanaco-ISOE
design review*, section Second review) then found faults that only a change of function could fix.
No routed database of the first freeze had been handed over, so the fixes went into ``rtl/`` rather
than into an ECO, and the RTL is frozen again at commit 259a1ea, the merge that lands the last of
them. It differs from the first freeze in these parts:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Case
     - RTL change
   * - S4
     - Output ``cmd_flush``, driven like ``dma_flush``
   * - S6
     - Two retiming flops and the port copy behind each reset synchronizer
   * - S2, S3
     - Tags of the 64 R2T slots and of 32 outstanding host reads, 64 owed sweeps, completions held
       while a task is in use, refused enables
   * - S5
     - SG position kept in the descriptor, the left task's entry kept in placement's look-ahead
       register, and the read order of placement's SG reads

Synthesis of the frozen RTL (``make floorplan``) gives 19,284.2 um\ :sup:`2` of standard cells and
5,056.1 um\ :sup:`2` of macros, 9.5% more cell area than the first freeze. At 52% and 1.6:1 the
derivation in section Outline gives a core of 171.072 x 274.320 um (51.87%, aspect 1.604) and a
die of 175.392 x 278.640 um. ``flow/floorplan.tcl`` now holds that core as a fixed size, and a
later synthesis only prints the size it would have derived. CI measures coverage on every landing.

The third review (*Guanaco-ISOE design review*, section Third review) and the task-end model then
found faults of function in the frozen RTL. No block had been handed over, so the fixes went into
``rtl/`` with the outline unchanged:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Case
     - RTL change
   * - T1
     - A write task's completion reads its bytes sent from the descriptor after the hold
   * - T2, T4
     - One generation bit per tag (descriptor bit 254), carried with every completion request and
       checked by the completion unit and the sweep's scan
   * - T5
     - Tags of PDUs in the merge register and the transmit stream join the completion unit's
       look-up
   * - T6
     - Unsolicited Data-Out carries LUN 0
   * - T7
     - One kept port copy of the core reset for each pin group
   * - Model
     - No tag is allocated again while a receive-side completion request names it

Run 13 synthesized the RTL with all but the last row: 140,293 cells and 24,736.2 um\ :sup:`2` with
the macros, 52.93% of the frozen core. The floorplan check holds the 52% target against the
area of the second freeze, for which the outline was sized, and reports the current figure beside
it.

The first full pass to GDS (run 09) was built from the first freeze, with the clock trunk rule of
commit a4b82dc, because it had started before the review's fixes landed.

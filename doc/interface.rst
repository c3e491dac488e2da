======================
Guanaco-ISOE interface
======================

The engine is seen through five interfaces on the core clock ``clk`` (command queue, completions,
host DMA, TOE transmit and TOE receive), an APB slave on ``pclk``, and the scan ports. The host
posts commands and receives completions, the engine moves data between host memory and the TOE,
and software configures connections and reads status over APB. How the engine works inside is
described in *Guanaco-ISOE specification*.

Conventions
===========

A transfer on a valid and ready pair happens at a rising edge where both are high. Once the engine
raises a valid it keeps it high, with the same payload, until the transfer, except when a core
reset intervenes. Partners are expected to do the same on the inputs. On ``tcp_tx_`` the engine may
drop ``tcp_tx_tvalid`` between beats of a packet when host data is late, which AXI4-Stream allows.

A 128-bit beat carries byte 0 in bits [7:0] and byte 15 in bits [127:120]. An iSCSI BHS is sent in
wire order, so BHS byte 0 (the opcode) is byte 0 of the packet's first beat. Fields of the command
and completion words are numbers. A CRC32C digest is sent with the low byte of the number first, as
in RFC 3720 appendix B.4 (32 zero bytes give 0x8A9136AA, sent as ``aa 36 91 8a``).

Ports
=====

The budget is the input and output delay from the clock, with a ``BUFx4_ASAP7_75t_L`` driving each
input and 5 fF on each port. The column "In reset" gives an output's value while the reset of its
domain is asserted. Outputs given as "not specified" carry no meaning while their valid is low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - APB clock, 5.0 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously

Command queue
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 10 14 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - In reset
     - Meaning
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - 500 ps
     - n/a
     - Command beat offered
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - 500 ps
     - 0
     - Beat accepted
   * - ``cmd_data``
     - in
     - 256
     - ``clk``
     - 500 ps
     - n/a
     - Command beat
   * - ``cmd_last``
     - in
     - 1
     - ``clk``
     - 500 ps
     - n/a
     - Last beat of a command
   * - ``cmd_flush``
     - out
     - 1
     - ``clk``
     - 500 ps
     - 1
     - Core in reset, see Command format

Completions
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 10 14 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - In reset
     - Meaning
   * - ``cpl_valid``
     - out
     - 1
     - ``clk``
     - 500 ps
     - 0
     - Completion offered
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     - 500 ps
     - n/a
     - Completion taken
   * - ``cpl_data``
     - out
     - 128
     - ``clk``
     - 500 ps
     - not specified
     - Completion word

Host DMA
--------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 10 14 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - In reset
     - Meaning
   * - ``dma_rd_req_valid``
     - out
     - 1
     - ``clk``
     - 425 ps
     - 0
     - Host read request offered
   * - ``dma_rd_req_ready``
     - in
     - 1
     - ``clk``
     - 425 ps
     - n/a
     - Read request taken
   * - ``dma_rd_req_addr``
     - out
     - 64
     - ``clk``
     - 425 ps
     - not specified
     - Host byte address
   * - ``dma_rd_req_len``
     - out
     - 24
     - ``clk``
     - 425 ps
     - not specified
     - Length in bytes, 1 to 2\ :sup:`24` - 1
   * - ``dma_rd_valid``
     - in
     - 1
     - ``clk``
     - 425 ps
     - n/a
     - Read data beat offered
   * - ``dma_rd_ready``
     - out
     - 1
     - ``clk``
     - 425 ps
     - 0
     - Read data beat taken
   * - ``dma_rd_data``
     - in
     - 128
     - ``clk``
     - 425 ps
     - n/a
     - Read data, packed from the request address
   * - ``dma_rd_last``
     - in
     - 1
     - ``clk``
     - 425 ps
     - n/a
     - Last beat of a request
   * - ``dma_wr_req_valid``
     - out
     - 1
     - ``clk``
     - 425 ps
     - 0
     - Host write request offered
   * - ``dma_wr_req_ready``
     - in
     - 1
     - ``clk``
     - 425 ps
     - n/a
     - Write request taken
   * - ``dma_wr_req_addr``
     - out
     - 64
     - ``clk``
     - 425 ps
     - not specified
     - Host byte address
   * - ``dma_wr_req_len``
     - out
     - 24
     - ``clk``
     - 425 ps
     - not specified
     - Length in bytes
   * - ``dma_wr_valid``
     - out
     - 1
     - ``clk``
     - 425 ps
     - 0
     - Write data beat offered
   * - ``dma_wr_ready``
     - in
     - 1
     - ``clk``
     - 425 ps
     - n/a
     - Write data beat taken
   * - ``dma_wr_data``
     - out
     - 128
     - ``clk``
     - 425 ps
     - not specified
     - Write data, packed from the request address
   * - ``dma_wr_last``
     - out
     - 1
     - ``clk``
     - 425 ps
     - not specified
     - Last beat of a request
   * - ``dma_flush``
     - out
     - 1
     - ``clk``
     - 425 ps
     - 1
     - Core in reset, see Host DMA rules

TOE streams
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 10 14 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - In reset
     - Meaning
   * - ``tcp_tx_tvalid``
     - out
     - 1
     - ``clk``
     - 380 ps
     - 0
     - Transmit beat offered
   * - ``tcp_tx_tready``
     - in
     - 1
     - ``clk``
     - 380 ps
     - n/a
     - Transmit beat taken
   * - ``tcp_tx_tdata``
     - out
     - 128
     - ``clk``
     - 380 ps
     - not specified
     - Packet bytes
   * - ``tcp_tx_tkeep``
     - out
     - 16
     - ``clk``
     - 380 ps
     - 0
     - Valid bytes, contiguous from byte 0
   * - ``tcp_tx_tlast``
     - out
     - 1
     - ``clk``
     - 380 ps
     - 0
     - Last beat of a packet (one PDU)
   * - ``tcp_tx_tid``
     - out
     - 6
     - ``clk``
     - 380 ps
     - 0
     - Connection id
   * - ``tcp_rx_tvalid``
     - in
     - 1
     - ``clk``
     - 380 ps
     - n/a
     - Receive beat offered
   * - ``tcp_rx_tready``
     - out
     - 1
     - ``clk``
     - 380 ps
     - 0
     - Receive beat taken
   * - ``tcp_rx_tdata``
     - in
     - 128
     - ``clk``
     - 380 ps
     - n/a
     - Packet bytes
   * - ``tcp_rx_tkeep``
     - in
     - 16
     - ``clk``
     - 380 ps
     - n/a
     - Valid bytes, contiguous from byte 0
   * - ``tcp_rx_tlast``
     - in
     - 1
     - ``clk``
     - 380 ps
     - n/a
     - Last beat of a packet (one PDU)
   * - ``tcp_rx_tid``
     - in
     - 6
     - ``clk``
     - 380 ps
     - n/a
     - Connection id
   * - ``tcp_flush``
     - out
     - 1
     - ``clk``
     - 380 ps
     - 1
     - Core in reset, see TOE stream rules

APB
---

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 10 14 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - In reset
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - 2.0 ns
     - n/a
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - 2.0 ns
     - n/a
     - APB3 enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 2.0 ns
     - n/a
     - Write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 2.0 ns
     - n/a
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - 2.0 ns
     - n/a
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 2.0 ns
     - 0
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 2.0 ns
     - 0
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 2.0 ns
     - 0
     - Access refused or cut short
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - 2.0 ns
     - 0
     - Interrupt, level

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 16 16 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 4.0 ns in ``shift``
     - Shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - ``clk``
     - 4.0 ns in ``shift``
     - Test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 17
     - bits 15:0 ``clk``, bit 16 ``pclk``
     - 4.0 ns in ``shift``
     - Chain inputs
   * - ``scan_out``
     - out
     - 17
     - bits 15:0 ``clk``, bit 16 ``pclk``
     - 4.0 ns in ``shift``
     - Chain outputs, no functional meaning

Command format
==============

A command is one header beat followed by one to eight SG beats, with ``cmd_last`` on the final
beat.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127:0
     - CDB bytes 0 to 15 (byte *i* in [8i+7:8i])
   * - 191:128
     - LUN as a 64-bit number (byte 0 of the wire LUN in bits [191:184])
   * - 223:192
     - Expected data transfer length in bytes
   * - 229:224
     - Connection id
   * - 231:230
     - Reserved, 0
   * - 232
     - R (read)
   * - 233
     - W (write)
   * - 236:234
     - ATTR (task attribute)
   * - 239:237
     - Reserved, 0
   * - 255:240
     - Host command id, returned in the completion

An SG beat carries entry 0 in bits [127:0] and entry 1 in bits [255:128].

.. list-table:: SG entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:0
     - Host address
   * - 95:64
     - Length in bytes
   * - 96
     - Entry present
   * - 127:97
     - Reserved, 0

A command has 1 to 16 entries. A command without data has R and W clear, an expected length of 0
and one entry of length 0. The data of a task is laid out over its entries in order. When the
lengths add up to less than the expected length, the command is accepted and the task ends with
an exception (code 10) when its SG walk runs out.

The command port takes at most one beat every two cycles, because ``cmd_ready`` is never high in
two cycles running. Before a header beat the engine also waits until 16 SG entries are free and a
task tag is free that no receive-side completion request still names (see Task tag in Shared
resources).

The engine answers these commands with a rejected completion (kind 2) and does not send them:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Command
     - Code
   * - Connection not enabled when the header beat is taken
     - 12
   * - R and W both set, or both clear with a non-zero expected length
     - 13
   * - Header beat with ``cmd_last`` (no SG beat)
     - 13
   * - Entry 0 absent in an SG beat, entry 1 absent in an SG beat other than the last, or an eighth
       SG beat without ``cmd_last`` (more than 16 entries)
     - 13

Code 12 wins when a header is bad in both ways. A bad header is rejected at once, and the beats
after it up to ``cmd_last`` are taken and dropped. A command found bad in an SG beat has already
been given a tag and SG entries. They are returned first, one a cycle, and then the rest of its
beats are taken and dropped. Each rejected command gets one completion and one count in ERR_CMD
with its code, in command order.

A core reset abandons a command of which some beats have been taken. ``cmd_flush`` is high while
the core is in reset and until edge 6 or 7 after ``rst_n`` rises (section Resets), and after an
edge at which it is high the next beat offered must be a header beat. Without it the queue manager
could not tell that the engine had lost the open command, and the engine would take the next SG
beat as the start of a command. A header beat taken at the last edge at which ``cmd_flush`` is high
starts a command, and its SG beats follow.

Completion format
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - Host command id
   * - 23:16
     - Task tag (ITT), 0 for a rejected command
   * - 29:24
     - Connection id
   * - 31:30
     - Kind: 0 status, 1 exception, 2 rejected, 3 aborted
   * - 39:32
     - iSCSI response (byte 2 of the SCSI Response, 0 for status in a Data-In)
   * - 47:40
     - SCSI status
   * - 55:48
     - Exception code, 0 for kind 0
   * - 56
     - Residual overflow (O)
   * - 57
     - Residual underflow (U)
   * - 63:58
     - Reserved, 0
   * - 95:64
     - Residual count
   * - 127:96
     - Bytes written to the host (read) or sent (write) for the task

Unless a core reset intervenes, every accepted command gets exactly one completion of kind 0, 1 or
3, provided software sweeps each connection that has been disabled, and every refused command gets
one of kind 2. A disabled connection cannot be enabled again before its sweep (section Connections),
so its tasks are never left without a completion. For kinds 1 and 2 only the host command id, tag,
connection, kind and code are specified. A status completion of a write carries in bits 127:96 the
number of data bytes that the task's SCSI Command (immediate data) and Data-Out PDUs carried on
``tcp_tx_``. No PDU of a task leaves after its completion is posted, so this is the task's whole
count. A Data-In with S is the task's status even when fewer bytes than the expected length have
come, and the completion carries its U bit and residual count. An aborted completion carries code
12, 0 in the response, status, O, U and residual fields, and the bytes received (read) or sent
(write) if the SCSI Command was sent, else 0. The bytes received are those of the Data-In PDUs that
passed the parser, all of which have been written to the host by then. A Data-In dropped with code
12 adds nothing, even when it was taken from the stream before the enable bit fell.

Exceptions
----------

The engine checks every received PDU in the order below, and the first check that fails gives the
code. The data digest, and the length of the packet after the BHS, are checked last and only on a
PDU that passed all the others. A length that does not match the header (header digest,
DataSegmentLength, pad and data digest) counts as a data digest error.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Code
     - Failing PDU
     - Task ended
   * - 12
     - Any PDU for a connection whose enable bit is clear when its packet begins or when the
       parser judges it. It is dropped, and changes no count, sequence number or status of its
       task. Only its ExpCmdSN and MaxCmdSN may have reached the connection row.
     - No
   * - 1
     - A packet shorter than 48 bytes
     - No
   * - 4
     - TotalAHSLength not zero
     - If live
   * - 1
     - Header digest mismatch or missing (a packet of 48 to 51 bytes), when HeaderDigest is CRC32C
     - No
   * - 11
     - A Reject PDU
     - If its own ITT field names a live task
   * - 3
     - Any opcode but Data-In, R2T, SCSI Response, NOP-In or Reject
     - If live
   * - 5
     - A Data-In, R2T or SCSI Response that names no live task, or a NOP-In whose ITT is not
       0xFFFFFFFF
     - No
   * - 6
     - StatSN of a SCSI Response, a Data-In with S, an R2T or a NOP-In not equal to ExpStatSN
     - If live
   * - 7
     - Data-In whose DataSN is not the next expected, or whose buffer offset is not the number of
       bytes received so far
     - Yes
   * - 8
     - R2T whose R2TSN is not the next expected
     - Yes
   * - 9
     - Data-In for a task without R, R2T for a task without W or with a desired length of 0, or
       buffer offset plus length beyond the expected length
     - Yes
   * - 2
     - Data digest mismatch, when DataDigest is CRC32C, or a packet length that does not match the
       header. A Data-In's data is still written.
     - If live

A PDU names a live task when its ITT bits 31:8 are zero and bits 7:0 name a tag that is allocated,
whose SCSI Command PDU has been built, that belongs to the PDU's connection (``tcp_rx_tid``), and
whose status (a SCSI Response, or a Data-In with S) has not yet been taken. A NOP-In never names a
task. A Reject is judged by the ITT in its own header, and the refused PDU's ITT in its data segment
is not read. Targets put 0xFFFFFFFF in the Reject's own ITT field, so a Reject normally leaves its
task to the sweep.

Every failing PDU counts one error in ERR_RX, and every failure except code 12 also clears the
connection's enable bit. Where the table gives "Yes" or "If live" and the task is live, the task
ends with an exception completion (kind 1) with the code, and its tag and SG entries are freed. No
completion is posted otherwise, and the connection's tasks are ended later by the sweep (kind 3).
Since a task stops being live once its status has been taken, a PDU that names it after that fails
with code 5.

The data digest of a Data-In is checked before its status, and before the last beat of its data
reaches the host. A Data-In with S whose digest fails ends its task with code 2 instead of a status.
When an earlier Data-In of the task fails its digest, the task ends with code 2 and the later status
is dropped with code 12.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Code
     - Other causes
     - Outcome
   * - 10
     - SG list ended before the data. Found by placement for Data-In (the data past the list is not
       written), or by the transmit side for a write (the PDUs that the list covers are sent and the
       rest are not, and when the SCSI Command itself runs past the list nothing is sent).
     - Task exception, connection disabled. Counted in ERR_RX (placement) or ERR_TX (transmit).
   * - 12
     - Connection disabled
     - Rejected command (kind 2) or aborted task (kind 3)
   * - 13
     - Malformed command
     - Rejected command (kind 2)
   * - 14
     - Not used
     -

Host DMA rules
==============

A read request asks for ``dma_rd_req_len`` bytes from ``dma_rd_req_addr``. The host returns
ceil(len/16) beats for it, packed from the address (byte 0 of the request in bits [7:0] of the
first beat), with ``dma_rd_last`` on the last beat, and returns the requests' data in request
order. Bytes past the length in the last beat are ignored. The engine issues reads in job order,
splits them at SG entry and PDU boundaries, and may hold ``dma_rd_ready`` low.

A write request asks the host to store ``dma_wr_req_len`` bytes at ``dma_wr_req_addr``. Its data
beats follow in request order, packed the same way, with ``dma_wr_last`` on the last beat of each
request. A request is offered no later than its first beat, and the host may take the request and
its beats in separate cycles. Each request is one contiguous piece
of a Data-In segment between SG entry boundaries, and requests go out in PDU order and in offset
order within a PDU.

A completion from placement, and every aborted completion of a sweep, is posted only after the host
has taken every earlier write request and beat. The engine relies on the host DMA engine to make
those writes visible to the host first, as set out in *Guanaco-ISOE integration notes*, section
Write visibility. A transmit-side exception and the completion of a refused command can be posted
before earlier writes of other tasks have been taken, since their own tasks have written nothing to
the host. A completion of a write task is posted
only after the last data beat of every read request for the task has been taken, so the host can
reuse the task's buffers as soon as it sees the completion.

``dma_flush`` is high while the core is in reset and until edge 6 or 7 after ``rst_n`` rises
(section Resets). While it is high the host DMA engine follows the flush rules in *Guanaco-ISOE
integration notes*. Read data offered after it falls must belong to requests made after the reset.

Because a write request and its beats are taken independently, a core reset can cut a write after
its request was taken and before all of its beats were, or after some beats were taken ahead of
their request. The engine forgets every write at the reset, so the first write request and the first
write beat that it offers after the flush start a new write, and the host DMA engine discards the
cut write as the flush rules say.

TOE stream rules
================

Each stream carries one PDU per packet, starting at a beat boundary, with ``tlast`` on its last
beat, ``tkeep`` contiguous from byte 0 and all ones except possibly on the last beat, and ``tid``
naming the connection. A packet is laid out as below, with the digests present when the
connection's row enables them.

.. list-table::
   :header-rows: 1

   * - Part
     - Bytes
   * - BHS
     - 48
   * - Header digest
     - 4, when HeaderDigest is CRC32C
   * - Data segment
     - DataSegmentLength
   * - Pad
     - 0 to 3 zero bytes, to a multiple of 4
   * - Data digest
     - 4, when DataDigest is CRC32C and the segment is not empty

The engine sends three kinds of PDU. Fields not listed are zero, and ExpStatSN is the connection's
value when the PDU is built.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - PDU
     - Fields
   * - SCSI Command
     - Byte 0 0x01. Byte 1 holds F (set when no unsolicited Data-Out follows), R, W and ATTR.
       DataSegmentLength is the immediate data. LUN and CDB from the command, ITT the task tag
       (0 to 255), expected length, CmdSN and ExpStatSN.
   * - Data-Out
     - Byte 0 0x05. F on the last PDU of a sequence. DataSegmentLength at most
       MaxRecvDataSegmentLength. ITT, TTT (the R2T's, or 0xFFFFFFFF for unsolicited data),
       ExpStatSN, DataSN from 0 in each sequence and buffer offset. The LUN is the task's when the
       PDU answers an R2T and 0 for unsolicited data, since RFC 7143 reserves the field when no
       Target Transfer Tag is provided.
   * - NOP-Out
     - Byte 0 0x40 (immediate). Byte 1 0x80. LUN and TTT of the NOP-In, ITT 0xFFFFFFFF, CmdSN of
       the head of the pending list (next CmdSN minus count), ExpStatSN. No data.

The amounts of immediate, unsolicited and solicited data are given in *Guanaco-ISOE
specification*, section Transmit path.

A SCSI Command is sent only while its CmdSN is serially at most MaxCmdSN, and a NOP-Out is not
held by the window. The rules by which ExpCmdSN and MaxCmdSN are taken from received PDUs are in
*Guanaco-ISOE specification*, section Protocol models.

On ``tcp_rx_`` the engine accepts Data-In, R2T, SCSI Response, NOP-In and Reject. It holds
``tcp_rx_tready`` high for back-to-back 128-byte Data-In PDUs. Every NOP-In whose TTT is not
0xFFFFFFFF is answered by one NOP-Out, in arrival order. Any other PDU, or a PDU that fails a check,
is handled as in Completion format, section Exceptions.

``tcp_flush`` is high while the core is in reset and until edge 6 or 7 after ``rst_n`` rises
(section Resets). While it is high the TOE follows the flush rules in *Guanaco-ISOE integration
notes*.

Registers
=========

The APB slave is APB3 with 12-bit byte addresses. ``apb_pprot`` and ``apb_pstrb`` do not exist.
Registers in the ``pclk`` column answer with one wait state. Registers in the ``clk`` column live in
the core and are reached through a request and acknowledge handshake, which takes 6 to 8 ``pclk``
cycles from the setup phase to ``apb_pready`` at the nominal clocks and works at any clock ratio. An
access with ``apb_paddr[1:0]`` not zero, or to an address not in the table, completes with
``apb_pslverr`` and no effect. A write to a read-only register is ignored and completes without
error.

.. list-table::
   :header-rows: 1
   :widths: 10 16 7 11 44 12

   * - Address
     - Name
     - Clock
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - ``pclk``
     - RO
     - [31:0] 0x49534F45 ("ISOE")
     - constant
   * - 0x004
     - STATUS
     - ``pclk``
     - RO
     - [0] core in reset, as seen through a two-stage synchronizer
     - 0x1
   * - 0x008
     - IRQ_ENABLE
     - ``pclk``
     - RW
     - [0] exception, [1] sweep done
     - 0x0
   * - 0x00C
     - IRQ_STATUS
     - ``clk``
     - R, W1C
     - [0] exception (any counted error), [1] sweep done
     - 0x0
   * - 0x010
     - CONN_ENABLE_LO
     - ``clk``
     - RO
     - [31:0] enable bits of connections 31 to 0
     - 0x0
   * - 0x014
     - CONN_ENABLE_HI
     - ``clk``
     - RO
     - [31:0] enable bits of connections 63 to 32
     - 0x0
   * - 0x018
     - CONN_CTRL
     - ``clk``
     - WO, reads 0
     - [5:0] connection, [8] 1 enable, 0 disable
     - n/a
   * - 0x01C
     - SWEEP
     - ``clk``
     - RW
     - Write [5:0] starts a sweep of that connection. Read [5:0] last connection written, [8]
       sweep busy.
     - 0x0
   * - 0x020
     - ERR_RX
     - ``clk``
     - R, write clears
     - [15:0] receive-side error count, parser and placement (saturates at 0xFFFF), [23:16] code of
       the last error
     - 0x0
   * - 0x024
     - ERR_TX
     - ``clk``
     - R, write clears
     - Same, transmit side (SG-list ends)
     - 0x0
   * - 0x028
     - ERR_CMD
     - ``clk``
     - R, write clears
     - Same, command manager
     - 0x0
   * - 0x040
     - WIN_CMD
     - ``clk``
     - RW
     - Write starts a window command: [1:0] op (0 read, 1 write, 2 masked write), [5:4] table
       (0 descriptors, 1 connections, 2 R2Ts, 3 SG), [15:8] row. Read returns the last command.
     - 0x0
   * - 0x044
     - WIN_STATUS
     - ``clk``
     - RO
     - [0] busy, [1] done, [2] error (last command refused, nothing issued)
     - 0x0
   * - 0x080 + 4k
     - WIN_DATA[k], k = 0 to 7
     - ``clk``
     - RW
     - Row bits [32k+31:32k]
     - none
   * - 0x0A0 + 4k
     - WIN_MASK[k], k = 0 to 7
     - ``clk``
     - RW
     - Write mask for row bits [32k+31:32k], 1 writes the bit
     - none

Unused bits read 0. WIN_DATA and WIN_MASK have no reset and keep their contents over a core reset.

Memory window
-------------

Software fills WIN_DATA (and WIN_MASK for a masked write), writes WIN_CMD and polls WIN_STATUS until
busy is clear. A new command clears done and error. The engine issues one memory request per
command and answers in a few core cycles, so the first poll normally finds it done.

.. list-table::
   :header-rows: 1

   * - Op
     - Effect
   * - 0 read
     - The row is copied to WIN_DATA. For the R2T and SG tables words 4 to 7 read 0.
   * - 1 write
     - WIN_DATA is written to the row, all bits (words 0 to 3 for the R2T and SG tables)
   * - 2 masked write
     - Only the bits set in WIN_MASK are written

A command is refused (error set, busy not set, nothing issued) for op 3, for a masked write to the
SG table, and for a row of 64 or more in the connection or R2T table. While busy is set, a write to
WIN_CMD, CONN_CTRL or any WIN_DATA or WIN_MASK word, and a read of WIN_DATA or WIN_MASK, completes
with ``apb_pslverr`` and no effect. The row layouts are in *Guanaco-ISOE specification*, section
Memories.

Connections
-----------

To enable a connection, software first writes its connection row through the window with the
negotiated values, next CmdSN, ExpCmdSN, MaxCmdSN and ExpStatSN. It then writes CONN_CTRL with bit 8
set. The engine writes the row's pending count as zero (bits 248:240 only) and sets WIN_STATUS busy.
When that write has been answered, the enable bit is set, WIN_STATUS reads done, and WIN_CMD reads
op 3, table 1 and the connection's row. Commands for the connection are accepted from then on.

CONN_CTRL with bit 8 clear clears the enable bit at once, without a memory access and without
ending any task. The engine clears the bit itself on every receive-side error except code 12, and
on an SG-list end found by placement or by the transmit side. A connection disabled by the engine
keeps its remaining tasks until software sweeps it.

Every connection whose enable bit falls owes a sweep. A CONN_CTRL write with bit 8 set completes
with ``apb_pslverr`` and no effect while the connection is enabled, owes a sweep or is being swept.
A core reset clears every owed sweep along with the enable bits, since it ends every task. The
login that follows an error is therefore:

#. Software sees the connection's enable bit clear, or clears it with CONN_CTRL.
#. It writes SWEEP with the connection and waits for IRQ_STATUS bit 1 (or SWEEP bit 8 to read 0).
#. It writes the new connection row through the window and enables the connection.

A sweep ends all tasks of a disabled connection. Software writes SWEEP with the connection. The
engine waits until no command of the swept connection sits between acceptance and its append and
both paths are idle. The receive path is idle only when no packet is open on ``tcp_rx_``, so a
TOE that holds ``tcp_rx_tvalid`` low inside a packet holds the sweep until it sends the packet's last
beat. While it waits, no new PDU is taken from ``tcp_rx_`` and no new command is taken from a
pending list, so the wait ends under traffic of other connections too. Every R2T stored
for the connection has then been dropped. The engine then posts an aborted completion for each
remaining task of the connection and frees it. When it has finished, IRQ_STATUS bit 1 is set and
SWEEP bit 8 reads 0. A write to SWEEP while a sweep is busy, for a connection whose enable bit is
set, or for one that an enable is in progress for, completes with ``apb_pslverr`` and no effect. A
sweep of a connection that owes none is allowed and ends whatever tasks it has.

Interrupt and error counters
----------------------------

``apb_irq`` is a registered OR over both bits of IRQ_STATUS (brought into ``pclk`` through a
synchronizer) ANDed with IRQ_ENABLE. It is a level and may stay high for up to three ``pclk`` cycles
after a W1C write completes. Each of the three error counters (receive side, transmit side,
command manager) counts one per error, stores the code, and sets IRQ_STATUS bit 0. The receive side
has two sources, the parser and placement's SG-list end (code 10). When both report in one cycle,
ERR_RX goes up by two and stores the parser's code.

Resets
======

Each reset pin drives a synchronizer and then two flops in its own domain, so the reset reaches
the logic, the port gating and the flushes at a rising edge of the domain's clock, on assertion as
well as on release. The tables count rising edges of ``clk`` after ``rst_n`` falls or rises, and a
value set at edge N is the one that a partner samples at edge N+1. The first figure of each row
holds when edge 1 already sees the change of ``rst_n``, and the second when the change comes too
close to edge 1 and is seen one edge late. The rows of a table always move together.

The synchronized core reset rises at edge 2 or 3 after ``rst_n`` falls, and the core registers
take their reset values at the next edge. At that same edge every ready and valid output is forced
low and ``cmd_flush``, ``dma_flush`` and ``tcp_flush`` rise. Up to and including that edge the
ports work normally, so a transfer at that edge is still taken, and it is the last one. Release
follows the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Core reset release
   * - 4 or 5
     - The synchronized core reset falls, and the core registers run from the next edge. Every
       ready and valid output is still low, and the three flushes are high.
   * - 5 or 6
     - The gating of the core ports is released. Ready and valid outputs may rise from this edge
       on, so the first transfer can be taken at the next edge.
   * - 6 or 7
     - ``cmd_flush``, ``dma_flush`` and ``tcp_flush`` fall.

The ports therefore close at the same edge at which the core reset rises, and open exactly one
edge after it falls, so no port takes a transfer while the logic behind it is in reset. The valid
outputs stay low until the flushes have fallen, because the engine has nothing to send before it
has taken a command or a PDU. In the last cycle of the flushes only ``cmd_ready``,
``dma_rd_ready`` and ``tcp_rx_tready`` can be high, and a beat that the TOE offers then is taken as
the start of a packet. Every ``rst_n`` pulse that spans a rising edge of ``clk``, as *Guanaco-ISOE
integration notes* require, gives this whole sequence, and the synchronized reset is then high for
at least two edges.

The APB reset counts rising edges of ``pclk`` in the same way. Its synchronized reset rises at edge
2 or 3 after ``presetn`` falls, so ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` are low from edge
3 or 4. It falls at edge 4 or 5 after ``presetn`` rises, which is where the APB reset ends, and the
APB registers run from the next edge. In ``scan_mode`` both reset pins drive the synchronized resets
and the port gating directly, and none of these edges apply.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Core reset in mid-traffic
     - Up to edge 2 or 3 after ``rst_n`` falls, as tabled above, the core ports work normally. From
       that edge ``cmd_ready``, ``cpl_valid``, both request valids, ``dma_rd_ready``,
       ``dma_wr_valid``, ``tcp_tx_tvalid`` and ``tcp_rx_tready`` are low, and ``cmd_flush``,
       ``dma_flush`` and ``tcp_flush`` are high. No core port takes a later transfer. All tasks and
       queued completions are lost, all connections are disabled, and the core registers return
       to their reset values. The APB side keeps running.
   * - First cycle after the core reset ends at the ports
     - Ready and valid outputs may rise from edge 5 or 6, as tabled above. The first command beat
       taken is a header beat, and the first ``tcp_rx_`` beat taken starts a PDU. Commands are
       rejected with code 12 until a connection is enabled again.
   * - APB access to a ``clk`` register while the core is in reset
     - Completes with ``apb_pslverr`` and no effect. ``pclk`` registers answer normally, and STATUS
       bit 0 reads 1.
   * - Core reset while an access waits for the core
     - Completes with ``apb_pslverr`` as soon as the reset is seen in ``pclk``. The access may have
       taken effect before the reset, and any effect on state that the reset clears is cleared.
   * - Core reset too short to be seen in ``pclk``
     - The core answers a request that it sees after the reset with ``apb_pslverr`` and no effect.
       A request that reaches it only later is performed normally.
   * - APB access in the first ``pclk`` cycle after the core reset ends
     - Either ``apb_pslverr`` with no effect, while STATUS bit 0 still reads 1, or a normal access.
       Software polls STATUS until bit 0 reads 0.
   * - APB reset
     - ``pclk`` registers return to their reset values (IRQ_ENABLE 0, ``apb_irq`` 0) and
       ``apb_pready`` is low from edge 3 or 4 after ``presetn`` falls, as tabled above. An access
       still open at that edge is dropped without an answer, so the APB master must be reset with
       ``presetn``. The core finishes or drops the old request by itself, so a write cut
       short this way may or may not have taken effect. Core traffic is not affected.
   * - APB access in the first ``pclk`` cycle after the APB reset ends
     - Taken. A ``pclk`` register answers at once. A ``clk`` register access waits until the core
       has been seen idle, at least two ``pclk`` cycles after the reset ends, and then completes
       normally. A late acknowledge of an access from before the reset cannot complete the new one.
   * - APB access whose setup phase falls inside the APB reset
     - Taken from its access phase once the reset ends, and completed as in the row above.

Shared resources
================

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Resource
     - Requests that meet
     - Outcome
   * - Connection row
     - Two commands to one connection, at any spacing
     - Appended in header order with consecutive CmdSN and sent in that order. Each append sees the
       one before it.
   * - Connection row
     - Commands to different connections
     - Independent. The order in which the connections are served is free.
   * - Connection row
     - Window read of an enabled connection's row
     - Returns the whole row as of one point, with every engine update granted before it.
   * - Connection or descriptor row
     - Window write or masked write to a row in use
     - Lands between two engine updates and changes only its written bits. Which comes first is
       free. Writing the list fields, next CmdSN or a live task's descriptor leaves that connection
       undefined until it is disabled, swept and enabled again.
   * - SG rows
     - Command manager writes, builder, placement and completion reads, window accesses
     - One access a cycle in grant order, and a read returns every write granted before it. The
       engine writes a task's SG rows only before the task is appended, so the engine's reads do
       not meet those writes. A window write to a live task's entry is seen by walks that read it
       later. A walk that resumes at the task's kept SG position does not read the entries before
       that position again.
   * - R2T rows
     - Parser write at the tail, scheduler read at the head, window
     - The scheduler reads a slot only after its write has been granted. Window accesses as above.
   * - Host read request port
     - Several builders with data to read
     - Requests in job order. The builder with the oldest job keeps the port until it has requested
       the data of every PDU of its job. Data is taken in request order.
   * - Host write port
     - Data of several PDUs and tasks
     - Requests in PDU order, and in offset order within a PDU.
   * - Completion port
     - Completions from placement, from the transmit side and for rejected commands waiting in one
       cycle
     - Taken in that priority and posted in the order taken. A completion whose task still has a
       transmit job, a host read, or a PDU that has not left on ``tcp_tx_`` waits, and so does a
       write task's completion from placement until its bytes sent have been read. The others are
       taken meanwhile. A completion is taken no earlier than the cycle after it is first offered.
   * - Completion port
     - Completions and a sweep
     - A completion taken before the sweep's scan is posted first. No other completion is taken
       during the scan. Each task gets one completion, status, exception or aborted. Data and status
       of a PDU that has passed the parser's checks are written and posted before the scan, even if
       the connection has been disabled since. The parser judges a PDU against the enable bit when
       its packet begins and again when the PDU leaves its check stage, in stream order, and a PDU
       can wait there while placement waits on the host write port. A PDU taken before a CONN_CTRL
       disable can therefore still be dropped and counted with code 12, and its task is left to the
       sweep. The scan aborts exactly the tasks of the swept connection that were allocated when it
       began, and never a task of another connection, even one allocated during the scan to a tag
       whose previous task was of the swept connection.
   * - Connection enable bit
     - The end of a CONN_CTRL enable and a disable by the engine in the same cycle
     - The disable wins and the connection stays disabled, while WIN_STATUS still reads done.
   * - Connection enable bit
     - CONN_CTRL write while a window command or an enable is in progress
     - ``apb_pslverr``, no effect.
   * - Connection enable bit
     - A command whose header is accepted around a disable
     - Accepted before the disable, it is appended and later ended by its status, an exception or
       the sweep. Accepted after, it is rejected with code 12.
   * - Connection enable bit
     - Enable of a connection that is already enabled, that owes a sweep or that is being swept
     - ``apb_pslverr``, no effect. The connection's tasks are kept until its sweep ends them.
   * - Connection enable bit
     - SWEEP write for a connection whose enable is in progress
     - ``apb_pslverr``, no effect.
   * - Connection enable bit
     - Disables from the parser, placement and the transmit side in one cycle
     - All take effect. Each error is counted as in Interrupt and error counters.
   * - IRQ_STATUS
     - W1C write and a new event in one cycle
     - The bit stays set.
   * - ERR_RX, ERR_TX, ERR_CMD
     - Write and a new error in one cycle
     - Count 1, with the new code.
   * - Task tag
     - A new command and a tag just completed
     - A tag is reused only after its completion has been posted (first offered on ``cpl_valid``)
       and its last descriptor update is done. It can go to a new command before ``cpl_ready`` takes
       the completion. A tag is not allocated again while a receive-side completion request that
       names it is still on its way to the completion unit, such as an exception that waits in
       placement behind held host writes. Another free tag is taken meanwhile, and a header waits
       only when every free tag is named.
   * - Task
     - A status taken for a task, and a later PDU naming the same task
     - The later PDU fails with code 5 and the task gets no second completion.
   * - Task
     - A PDU for a task after an exception has ended it
     - Dropped and counted with code 12, because the exception disabled the connection.
   * - Task
     - A receive-side exception, or a status sent early by the target, for a write task whose
       Data-Out job or host reads are still on the transmit side
     - The completion is posted, and the tag and SG entries freed, only after the job's descriptor
       update has been granted, the last data beat of each of its host reads has been taken and the
       tlast beat of every PDU that it built has been taken on ``tcp_tx_``. An SG-list end that the
       job finds meanwhile gives no second completion, but it is still counted in ERR_TX and clears
       the enable bit.
   * - Task
     - A completion, and SCSI Command or Data-Out PDUs of the task built before it was taken
     - Every such PDU leaves on ``tcp_tx_`` before the completion is posted, and none follows it. The
       next ``tcp_tx_`` PDU with the same Initiator Task Tag is the SCSI Command of a new task.
   * - Task
     - A completion of a write task taken while R2Ts of the task wait in the R2T table
     - The R2Ts are dropped and no Data-Out is sent for them, even after the tag is given to a new
       task.
   * - Task
     - An SG-list end found by the transmit side and a receive-side exception of the same task
     - One completion. When both wait at once, the receive-side one is posted, and otherwise the one
       taken first. The other is dropped however late it arrives.
   * - Task
     - A completion request of a task that has already ended, such as a receive-side exception that
       waited in placement behind held host writes while the task ended on the transmit side and its
       tag was given to a new command
     - Dropped at once. It is not posted, frees no tag or SG entry, cancels no R2T and is not counted
       again. The tag's new task is not affected and gets its own single completion.

==========================
Guanaco-ISOE design review
==========================

The plan was reviewed before design work by reviewers who had no part in it. They were given only
the requirements and the plan, worked concrete cases through it, and reported each fault with its
failing case. Every finding was checked against the plan, and the plan was fixed as below.

Bench runs are runs of the top-level testbench, selected with ``+test=NAME``. Unit benches are in
``tests/unit``, and the model runs are the fault switches of the two Murphi models, each named by
its counterexample. The top level is not yet assembled, so no bench run has been made on the RTL
yet, and the table names where each case is checked rather than a result.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - DAU forwarding came from M and W only. Two read-modify-writes of one row granted three cycles
       apart read the old row, because the second read samples at the edge at which the first
       write lands. Two appends then share a CmdSN and a task is never sent.
     - serious
     - A third forwarding source holds the row, data and mask written at the previous edge. A read
       sees every write granted before it.
     - DAU model with ``R1_FORWARD_BUG``. Unit bench ``isoe_dau_tb``, same-row read-modify-writes
       granted 1 to 6 cycles apart. Bench run ``back_to_back`` (appends at spacings of 2 to 7
       cycles).
   * - R2
     - A SCSI Response overtook placement while ``dma_wr_`` was held off. The completion freed the
       tag and SG entries, a new command reused them, and the old data landed in the new buffer.
     - serious
     - Status passes through placement in PDU order. The completion and the free wait until the
       host has taken the task's last write. The host DMA engine makes accepted writes visible
       before later completions.
     - Model counterexample ``r2_status_in_data_in_overtakes_placement``. Bench run ``read_sg``
       (write port held off across the last Data-In and its status). Unit bench
       ``isoe_rx_place_tb``.
   * - R3
     - A Data-In with the S bit never completed its task and left ExpStatSN behind.
     - serious
     - A Data-In with S is data followed by status.
     - Model counterexample ``r3_status_in_data_in_ignored``. Bench runs ``read_sg`` and
       ``workload`` (status in every last Data-In).
   * - R4
     - The pending lists lived only in the connection regfile, which a core reset does not clear.
       A command right after reset linked behind a freed tag, and at power-up the rows are unknown.
     - serious
     - Connection enables and all reset-cleared valid bits are flops. Enabling a connection writes
       its list empty.
     - Bench run ``core_reset`` (reset in mid-traffic, command in the first cycle after it).
       Four-state reset simulation, planned.
   * - R5
     - A core reset alone left a host read, a transmit packet and a receive packet open at the
       partners, and stale data was taken as new after release.
     - serious
     - ``dma_flush`` and ``tcp_flush`` with partner rules in the integration notes.
     - Bench run ``core_reset`` (reset with a host read, a transmit packet, a receive packet and a
       host write open, bench partners obeying the flush rules).
   * - R6
     - On an APB reset alone, a late acknowledge of the old access completed the first new one. On
       a core reset alone, zeros could be returned with OKAY.
     - serious
     - Busy level back through a synchronizer, reset to busy. A cut access returns
       ``apb_pslverr``. The read-data holding register has no reset.
     - Bench runs ``apb_reset`` (APB reset during a core access and during a window command, core
       reset during an indirect access) and ``core_reset`` (APB access in the first cycle after the
       reset). Unit bench ``isoe_apb_regs_tb``.
   * - R7
     - Two builders issued host reads out of job order, so data went out under the wrong Data-Out
       header with a valid digest.
     - serious
     - Host reads in job order, read data in request order. The builder with the oldest job keeps
       the read port until it has requested the data of every PDU of its job (widened after the
       model found the per-PDU hand-over still failing).
     - Model counterexamples ``r7_host_reads_out_of_job_order`` and
       ``r7_read_port_released_per_pdu``. Bench run ``write_r2t`` (two R2Ts back to back, host read
       latency varied per request).
   * - R8
     - A pop could be built before the command manager's descriptor write was granted, and a stale
       CmdSN and CDB were sent.
     - serious
     - CmdSN is not stored and comes from the pop. The append is issued only after the descriptor
       and SG writes are granted.
     - DAU model. Bench run ``back_to_back`` (commands on an idle connection, tag reuse).
   * - R9
     - An append to an empty list wrote a link into the stale tail, possibly a tag reused on another
       connection, so tasks were duplicated and lost.
     - serious
     - The append returns the old count, and at zero it sets the head and writes no link.
       Allocation clears the link-valid bit.
     - DAU model (tag reuse across two connection rows, stale links at the start). Bench run
       ``back_to_back``.
   * - R10
     - The descriptor fields needed about 387 bits against 256.
     - serious
     - CmdSN is not stored, and the transfer state reuses the CDB words once the command PDU is
       built. The specification gives the bit map.
     - Bench run ``cmdsn_window`` (descriptor, connection and SG rows read through the window and
       checked field by field).
   * - R11
     - A NOP-In asking for a reply could not be answered, so the target drops the connection.
     - serious
     - NOP-Out job kind in the builders.
     - Model counterexample ``r11_nop_in_ping_unanswered``. Bench run ``nop``.
   * - R12
     - Gated register groups missed the synchronous reset.
     - minor
     - Clock-gate enables are ORed with the synchronized reset.
     - Bench runs ``core_reset`` and ``apb_reset``. Four-state reset simulation, planned.
   * - R13
     - An R2T or Data-In beyond the expected length or the SG list sent another task's memory or
       hung the transmit stream.
     - minor
     - Range check against the expected length. An early end of the SG walk is an exception.
     - Bench run ``errors`` (Data-In and R2T beyond the expected length, SG list shorter than the
       data).
   * - R14
     - A beat could be accepted at the edge at which reset is first seen.
     - minor
     - Ready and valid outputs are forced low by the synchronized reset after the port register.
     - Every bench run checks the ready and valid outputs during reset. Bench run ``core_reset``.
   * - R15
     - With ``scan_en`` held at 1 in the flow's constraints, gated registers were untimed in shift
       and hold was not repaired.
     - minor
     - The flow's constraints leave the scan controls free, and only the sign-off modes hold them.
     - Sign-off ``shift`` mode hold at FF, planned.
   * - R16
     - The single-port SG group read in A and wrote in W, so one access could be lost.
     - minor
     - Reads and writes both in stage A.
     - DAU model. Unit bench ``isoe_dau_tb`` (writes and reads of one SG row interleaved every
       cycle).
   * - R17
     - Data CRCs saw short beats at SG boundaries and a data segment starting at byte 4.
     - minor
     - First and last valid byte on every beat. Host reads split at PDU boundaries.
     - Unit benches ``isoe_crc32c_tb`` (every first and last byte) and ``isoe_tx_stream_tb``
       (every byte position at a segment boundary). Bench runs ``read_sg`` and ``write_r2t`` (odd
       SG lengths).
   * - R18
     - A port figure of about 500 ps was wrong for three of the interfaces.
     - minor
     - 415 ps on ``cmd_`` and ``cpl_``, 490 ps on ``dma_`` and 535 ps on ``tcp_``.
     - Port timing in sign-off, planned.
   * - R19
     - A bar of 8.0 cycles between headers fails at one builder and has no margin at two.
     - minor
     - The bar is 16/``BUILDERS`` cycles, with the builder period counted from one job to the
       next.
     - Bench run ``workload`` (``FIGURE tx_header_cycles`` and ``FIGURE rx_header_cycles``).
   * - R20
     - The south macro row left no room for the APB registers.
     - minor
     - APB registers and scan logic placed in the middle band just north of the row.
     - Placement picture from ``flow/place.tcl``, and the floorplan check
       (``scripts/check_floorplan.tcl``) of macro rows and keep-outs in the placed database.

The exchange model has one more counterexample, ``window_gate_off``, in which a command is sent
outside the CmdSN window. It is covered by the bench run ``cmdsn_window``.

Each model counterexample is to become a bench run of the same name. Those runs are planned, and
until they exist the bench runs named above cover the same cases.

==========================
Guanaco-ISOE design review
==========================

The plan was reviewed before design work by reviewers who had no part in it. They were given only
the requirements and the plan, worked concrete cases through it, and reported each fault with its
failing case. Every finding was checked against the plan, and the plan was fixed as below.

Bench runs are the twelve runs of the top-level testbench, selected with ``+test=NAME``:
``workload``, ``read_sg``, ``write_r2t``, ``core_reset``, ``apb_reset``, ``errors``, ``nop``,
``back_to_back``, ``cmdsn_window``, ``sweep``, and ``random`` with seeds 1 and 2. All twelve pass
under ``signoff run --only design,bench`` on the frozen RTL at one builder, which also gives
``bench_tx_header_cycles`` 9.7 and ``bench_rx_header_cycles`` 8.0. Unit benches are in
``tests/unit`` and run with ``make unit``. Every unit bench named below passed in a full
``make unit`` run on the frozen RTL.
Model runs are those of ``make model``. A check marked "not run" has no result yet.

Release 1.1 rests on run 26 (commit 699949f, whose RTL, bench and models the release commit
keeps unchanged), and run 27 of the release commit itself gave the same results. There the twelve bench runs passed in sign-off's bench check and again in
gate-level simulation of the synthesized and the final netlists (24 of 24), with 30 of 30 and 18 of
20 mutants caught. Against release 1.0 (run 18, commit c392ec9) the RTL and models are unchanged,
and the bench checks every aborted completion in full and has two more phases
(``descriptor_contention`` in ``cmdsn_window`` and ``status_behind_burst`` in ``write_r2t``).
``make unit`` and ``make model`` are not part of ``make signoff`` and were not run on either
commit, so their results below are those of the runs named with them.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 26 35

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
     - DAU model: passes, and fails with ``R1_FORWARD_BUG`` (counterexamples
       ``DAU_R1_MAXSN_READ_3`` and ``DAU_R1_MAXSN_POP_3``). Unit bench ``isoe_dau_tb``: same-row
       read-modify-write pairs granted 1 to 6 cycles apart, ``DAU_MAXSN`` among them. Bench run
       ``back_to_back``: appends at spacings of 2 to 7 cycles. Bench run ``write_r2t``, phase
       ``r2t_window``: the scheduler reads an R2T slot three cycles after the parser's write of it,
       with a window read granted between them. No bench sets up a pop exactly three cycles after
       a ``DAU_MAXSN``.
   * - R2
     - A SCSI Response overtook placement while ``dma_wr_`` was held off. The completion freed the
       tag and SG entries, a new command reused them, and the old data landed in the new buffer.
     - serious
     - Status passes through placement in PDU order. The completion and the free wait until the
       host has taken the task's last write. The host DMA engine makes accepted writes visible
       before later completions.
     - Exchange model counterexample ``r2_status_in_data_in_overtakes_placement``. Bench run
       ``read_sg``: write requests or write data held off across the last Data-In and its status,
       once with a SCSI Response and once with status in the Data-In. Unit bench
       ``isoe_rx_place_tb``.
   * - R3
     - A Data-In with the S bit never completed its task and left ExpStatSN behind.
     - serious
     - A Data-In with S is data followed by status.
     - Exchange model counterexample ``r3_status_in_data_in_ignored``. Bench runs ``read_sg`` and
       ``workload`` (status in every last Data-In).
   * - R4
     - The pending lists lived only in the connection regfile, which a core reset does not clear.
       A command right after reset linked behind a freed tag, and at power-up the rows are unknown.
     - serious
     - Connection enables and all reset-cleared valid bits are flops. Enabling a connection writes
       its list empty.
     - Bench run ``core_reset``: reset in mid-traffic, with a command and a NOP-In offered during
       the reset and taken in the first cycle after it. Four-state reset simulation
       (``make reset-check``): passes on the integrated RTL, 5,235 samples with no control output
       unknown.
   * - R5
     - A core reset alone left a host read, a transmit packet and a receive packet open at the
       partners, and stale data was taken as new after release.
     - serious
     - ``dma_flush`` and ``tcp_flush`` with partner rules in the integration notes.
     - Bench run ``core_reset``: reset with a host read, a transmit packet, a receive packet and a
       host write open, the bench partners obeying the flush rules.
   * - R6
     - On an APB reset alone, a late acknowledge of the old access completed the first new one. On
       a core reset alone, zeros could be returned with OKAY.
     - serious
     - Busy level back through a synchronizer, reset to busy. A cut access returns
       ``apb_pslverr``. The read-data holding register has no reset.
     - Bench run ``apb_reset``: core reset during an indirect access, APB reset during a core
       register access and during a window command, each followed by an access whose setup phase
       falls inside the APB reset. Bench run ``core_reset``: an APB access in the first cycle after
       each core reset. Unit bench ``isoe_apb_regs_tb``.
   * - R7
     - Two builders issued host reads out of job order, so data went out under the wrong Data-Out
       header with a valid digest.
     - serious
     - Host reads in job order, read data in request order. The builder with the oldest job keeps
       the read port until it has requested the data of every PDU of its job (widened after the
       model found the per-PDU hand-over still failing).
     - Exchange model counterexamples ``r7_host_reads_out_of_job_order`` and
       ``r7_read_port_released_per_pdu``. Bench run ``write_r2t``: two R2Ts back to back, host read
       latency of 1 to 40 cycles per request, and immediate data followed by unsolicited Data-Out.
       With one builder the top level cannot show two builders' reads, so unit bench
       ``isoe_tx_sched_tb`` covers them at two builders.
   * - R8
     - A pop could be built before the command manager's descriptor write was granted, and a stale
       CmdSN and CDB were sent.
     - serious
     - CmdSN is not stored and comes from the pop. The append is issued only after the descriptor
       and SG writes are granted.
     - DAU model. Bench run ``back_to_back``: commands on an idle connection, then 300 commands so
       that every tag is reused.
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
     - Bench run ``cmdsn_window``: pending list, descriptor and SG rows of four waiting tasks read
       through the window and checked field by field. The status-taken bit (253), added during
       integration, is not checked there.
   * - R11
     - A NOP-In asking for a reply could not be answered, so the target drops the connection.
     - serious
     - NOP-Out job kind in the builders.
     - Exchange model counterexample ``r11_nop_in_ping_unanswered``. Bench run ``nop``.
   * - R12
     - Gated register groups missed the synchronous reset.
     - minor
     - Clock-gate enables are ORed with the synchronized reset.
     - Bench runs ``core_reset`` and ``apb_reset``. Four-state reset simulation: passes, as for
       R4.
   * - R13
     - An R2T or Data-In beyond the expected length or the SG list sent another task's memory or
       hung the transmit stream.
     - minor
     - Range check against the expected length. An early end of the SG walk is an exception.
     - Bench run ``errors``: Data-In and R2T beyond the expected length, and an SG list shorter than
       the data for a read and for a write. The run notes, but does not check, that the SG-list end
       clears the connection's enable bit.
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
       They give ``scan_en`` a multicycle to the shift period instead.
     - Sign-off ``shift`` mode hold at FF: not run, since no sign-off timing has been run.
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
     - Port timing in sign-off: not run.
   * - R19
     - A bar of 8.0 cycles between headers fails at one builder and has no margin at two.
     - minor
     - The bar is 16/``BUILDERS`` cycles, with the builder period counted from one job to the
       next.
     - Bench run ``workload``: 9.7 cycles for transmit and 8.0 for receive, against locked goals
       of 16.0 for transmit at one builder and 8.0 for receive.
   * - R20
     - The south macro row left no room for the APB registers.
     - minor
     - APB registers and scan logic placed in the middle band just north of the row.
     - The placed database of the full design exists (``make place``). The floorplan check
       (``scripts/check_floorplan.tcl``) and a placement picture on it have not been recorded yet.

Second review
=============

A second review read the plan against the requirements and the integrated design, and worked six
further cases through it. Each case held, and each row below carries the number of its case. Cases
1 and 4 needed no RTL change but a rule in the specification. The fixes for cases 2, 3, 5 and 6
changed the RTL after the first RTL freeze (see the specification, section RTL freeze). The bench
runs named here are those of the twelve above, with the phase that sets the case up.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 26 35

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Both digests on, a Data-In with S of 76 bytes puts its data digest alone in the last beat,
       and the TOE pauses before that beat. The plan released status once the host had taken the
       last write, and did not say that this write waits for the digest, so a bad digest could
       follow a good status. (The exception list did have code 2.)
     - serious
     - None in the RTL, whose data stage already held the last placed beat of every Data-In until
       its digest was compared. The specification now states the rule and the case of an earlier
       Data-In of the task failing its digest.
     - Unit benches ``isoe_rx_parser_tb`` (late digest beat, bad, for status and for an earlier
       Data-In) and ``isoe_rx_place_tb`` (last beat held, no completion before it, code 2).
       Bench run ``errors``, phase ``digest_status``: passes.
   * - S2
     - A write task ends by an exception or an early status while its Data-Out burst runs. The free
       already waited for the scheduler and builder, but the completion went out at once, so the
       host could reuse a buffer that outstanding reads still fetched, and R2Ts of the task still in
       the R2T table were served after the free on the command that reused the tag.
     - serious
     - The completion is taken only when no scheduler stage, builder or host read names the task,
       with the reads listed by tag until their last beat. Taking it cancels the task's stored R2Ts,
       and an R2T whose connection or status-taken bit no longer fits its descriptor is dropped. A
       raised SG-list end does not wait for a builder that only waits to report, whose report then
       passes the done stage, and dropped jobs no longer wait behind a NOP-Out.
     - Unit benches ``isoe_tx_sched_tb`` (stale, status-taken and cancelled R2Ts and reads listed
       until they return, each of which fails on the design before the fix, then a late report and a
       drop past a waiting NOP-Out) and ``isoe_cpl_tb`` (completion held for a job and a read, late
       receive exception dropped). Bench run ``errors``, phase ``error_free``: passes.
   * - S3
     - A connection with forty tasks is disabled by a sequence error. Software logged in again
       without a sweep, the enable wrote the pending list empty, and the other tasks kept their
       tags, SG entries and R2T slots until a core reset. A sweep could also wait without end while
       other connections kept both paths busy.
     - serious
     - A connection whose enable bit falls owes a sweep, and its enable is refused until the sweep
       has finished, as is the enable of an enabled connection. A waiting sweep stops new packets and
       new pops, so both paths and the R2T table drain.
     - Unit benches ``isoe_apb_regs_tb`` (refused enables, enable after the sweep), ``isoe_cpl_tb``,
       ``isoe_rx_parser_tb`` and ``isoe_tx_sched_tb`` (intake held while a sweep waits). The register
       and scheduler cases fail on the design before the fix. Bench run ``sweep``, phase ``disable``:
       passes.
   * - S4
     - A core reset came after the host DMA engine had taken a 256-byte write request and 4 of its
       16 beats. The flush rules dropped reads only, so the host waited for 12 more beats, put the
       next Data-In at the old address and stayed misaligned. A reset after the first beat of a
       three-beat command left the queue manager offering beat 2, which the engine took as a header.
     - serious
     - ``cmd_flush`` makes the queue manager restart at a header beat. While ``dma_flush`` is high
       the host discards a taken write request with beats missing and beats taken ahead of their
       request, and performs only complete writes. The engine forgets every write at the reset, so
       its first write after the flush starts at a request.
     - Bench run ``core_reset``, phase ``open_transfers``: passes. Bench run ``core_reset`` resets
       once with a host write open and once inside a command. Four-state reset simulation (``make
       reset-check``) holds ``cmd_flush`` high with the other flushes during each core reset:
       passes.
   * - S5
     - Two reads with sixteen 4 KB SG entries each return 512-byte Data-In that take turns. The
       descriptor kept only the first SG index, so every change of task walked the list from its
       first entry at one dependent SG read per entry. From 32 KB on a PDU took 104 cycles against
       its 36 beats. R2T bursts that take turns between two writes sought their offset the same
       way, 55 cycles per 36-beat Data-Out at one builder.
     - serious
     - A task keeps the SG entry where its last walk ended (index and start offset) in the
       descriptor words of the direction it does not use, and placement and the builders start
       there. That alone still cost placement a fetch and a locate cycle at every change of task
       and a demand SG read at each entry boundary, which the parser's handover does not leave
       room for. Placement therefore also keeps the left task's entry with its tag, start offset
       and end, resumes from it without a fetch, and steps into the next entry once a Data-In has
       used its entry up.
     - Unit benches ``isoe_rx_place_tb`` (35.99 cycles per paced 512-byte PDU, 35.00 per
       512-byte PDU handed over as by the parser, and 8.02 per 128-byte PDU over 288-byte
       entries) and ``isoe_tx_sched_one_builder_tb`` (36.00), with every kept position
       checked against the SG list. The handover case fails at 38.52 cycles on the design with
       the descriptor position alone. Unit bench ``isoe_rx_parser_tb``: a write's position stays
       out of the Data-In checks. Bench run ``read_sg``, phase ``sg_resume_rx``: passes at 1.000
       beats a cycle (0.929 with the descriptor position alone), and phase ``sg_resume_tx``:
       passes at 1.000.
   * - S6
     - ``rst_n`` fell a few picoseconds before a ``clk`` edge with the TOE and host DMA engine
       running. The synchronizer output rose at once and changed the port gates and flushes inside
       the partners' setup window, on a path that static timing does not check. The synchronous
       resets of both domains and the APB outputs saw the same change.
     - serious
     - In each domain the synchronizer output passes through two plain flops before it reaches any
       synchronous reset, clock-gate enable, port gate or flush. The port copy rises with the core
       reset and falls one edge after it. Assertion now takes 2 or 3 edges, and release 4 or 5, with
       the ports open from 5 or 6 and the flushes low from 6 or 7.
     - Four-state reset simulation (``make reset-check``) fails when a control output, ``rst``,
       ``rst_port`` or ``prst`` changes between rising edges of its clock. It found 16 such changes
       on the design before the fix and none after it. Bench run ``core_reset``, phase
       ``async_reset``: passes. Bench run ``apb_reset``, phase ``async_reset``: passes.

Third review
============

A third review read the specification as it stood after the second RTL freeze, without running
anything, and reported three cases (T1 to T3). It also took up the two open points that the
interface then listed (T4 and T5), the LUN field of unsolicited Data-Out (T6), and the port copy
of the core reset, which missed its port budget at placement (T7). The task-end Murphi model,
written for these rules, then found T8. These changes were made after the second
freeze because each answers a review case. Each bench phase below was run on the design before the
fix, where it failed, and after it, where it passes (``signoff run signoff/isoe.toml --only
design,bench``, 16 of 16 items after the fixes).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 26 35

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - A write with one long Data-Out job ends by CHECK CONDITION after PDU 10. The parser read
       descriptor word 0 at the status header, before the job added its bytes, and the completion
       unit posted that stale count (0) once the hold ended.
     - serious
     - For a write task the completion unit reads the descriptor once the hold has ended and puts
       word 0 into bits 127:96. The scheduler keeps the job's byte update listed until the DAU
       grants it, so the read sees it. The count is specified as the bytes that the task's SCSI
       Command and Data-Out PDUs carried on ``tcp_tx_``.
     - Bench run ``write_r2t``, phase ``early_status``: before, "carries 0 bytes sent, but 32512
       bytes of its data left on tcp_tx\_"; after, passes.
   * - T2
     - SWEEP of connection 3 while connection 5 allocates tag 100, which last held a connection 3
       task. The scan's read of row 100 is granted ahead of the new row's write, returns the old
       row, and the scan aborts and frees the live task.
     - serious
     - The command manager keeps a generation bit per tag, flipped at each allocation and written
       into descriptor bit 254. The scan aborts a row only when its connection matches and its
       generation equals the tag's current one, so a stale row is passed over. A snapshot of the
       allocated tags, the fix that the review suggested, would still abort a task allocated just
       before the snapshot whose row write was not yet granted.
     - Bench run ``sweep``, phase ``sweep_race``: before, "the sweep of conn 3 aborted live task
       host_id 633 of conn 5 on tag 3" in round 1; after, passes. The stimulus hits the race only
       at fixed cycle offsets: the command manager's link write must be the last grant, then the
       scheduler's and the parser's reads must come one cycle apart as the scan reaches the tag. A
       probe inside the design, which is not part of the bench, saw the race in 4 of the 12 rounds
       on the fixed design. A later change of one cycle in a latency can move the phase off the
       race without any failure, so the phase must be re-aimed after such a change.
   * - T3
     - The integration notes gave the first freeze's die (168.912 x 267.840 um) and pin spans, and
       both they and the specification counted 389 upper-west pins where ``cmd_flush`` makes 390.
     - serious
     - The floorplan stage prints each pin group's count and span, the documents take their
       figures from it, and the floorplan check compares the die and pin counts in the integration
       notes with the database.
     - ``make check-floorplan`` and ``make check-floorplan-damaged``, whose copy of the notes gives
       the old die. On run 13's placement the check is clean, with die and pin
       counts as documented, and the damaged copy fails with "integration notes give a die of
       168.912 x 267.840 um, the database has 175.392 x 278.640 um".
   * - T4
     - A receive exception of write task W waits in placement behind held host writes while W's
       Data-Out job meets its SG-list end. The transmit exception is posted, the tag is freed and
       reused, and the receive exception is then posted too, freeing the new task's tag and
       cancelling its stored R2Ts.
     - serious
     - The parser, placement, the scheduler and the builders carry the tag's generation with each
       completion request. The completion unit drops at once, without posting, freeing, cancelling
       or counting, a request whose tag is free or of another generation. A drop never waits, so
       it adds no dependency to the free queue.
     - Bench run ``errors``, phase ``stale_exception``: before, a second completion for W after its
       transmit exception; after, passes.
   * - T5
     - Data-Out built before an error completion left on ``tcp_tx_`` after it, so a target could
       take it for the next task with the same Initiator Task Tag.
     - serious
     - Each PDU's tag is listed in the PDU merge register and in a two-entry list in the transmit
       stream until its ``tlast`` beat is taken, and the completion unit's look-up includes these
       entries. The stream waits only on ``tcp_tx_tready`` and host data, so no cycle results.
     - A check in every bench run: after a task's completion is posted, the next PDU with its
       Initiator Task Tag must be a SCSI Command. Before, it failed in run ``errors`` (phases
       ``errors``, ``error_free``, ``late_data_out`` and ``stale_exception``); after, it passes in
       all twelve runs.
   * - T6
     - Unsolicited Data-Out carried the task's LUN, in a field that RFC 7143 (section SCSI
       Data-Out and SCSI Data-In, Target Transfer Tag and LUN) reserves when no Target Transfer Tag
       is given.
     - minor
     - Unsolicited Data-Out (Target Transfer Tag 0xFFFFFFFF) carries LUN 0, and Data-Out that
       answers an R2T carries the task's LUN.
     - The model's check of every Data-Out header: before, it failed in six runs (for example
       ``write_r2t``); after, it passes.
   * - T7
     - The core reset's single port copy drove the ready and valid gates on both side edges and
       the three flushes, and missed the 415 ps left to ``cmd_ready``, ``cpl_valid`` and
       ``cmd_flush`` by 33.5 ps at placement (run 10).
     - serious
     - One kept copy for each pin group (command and completion, host DMA, TCP), each loading only
       its own gates, so each is placed at its pins.
     - Placement in run 13: no path from a port copy is among the 20 worst of
       ``clk``, whose worst slack is +44.6 ps, where run 10 had -33.5 ps on ``cmd_ready``. Sign-off
       of run 16: the worst output path meets setup by 114 ps (``cpl_valid``) at SS.

   * - T8
     - Found by the task-end model (``TE_GENERATION_WRAP``), not by a reviewer. With T4's one-bit
       generation, placement holds a receive exception of task W behind held host writes while W's
       tag is freed and given out twice, the second time with W's generation. The exception then
       passes the check and is posted for the third task, whose tag and SG entries are freed.
     - serious
     - A tag is not allocated again while a receive-side completion request names it, from the
       parser's commit until the completion unit takes or drops it. The parser and placement list
       these tags, and the command manager skips them; only reuse waits, and the receive path
       never waits on the command manager. The completion unit also no longer starts a bytes-sent
       read for a request that it drops in the same cycle (found when the stale tag stopped being
       reused).
     - Bench run ``errors``, phase ``generation_wrap``: before, "completion ... for task host_id 50
       (tag 1, conn 0), which has already ended"; after, passes. ``make model``: the task-end model
       passes (205,190 states) and fails with ``FAULT_REUSE``. Unit bench ``isoe_cmd_mgr_tb``.
       Not in run 13, whose synthesis came before the fix. Run 16 carries it, and the bench
       passes there on the final netlist in gate-level simulation.

Model counterexamples
=====================

Each fault switch of the DAU and exchange models reproduces a failure of an earlier plan, and
each switch of the task-end model removes one task-end rule (*Guanaco-ISOE specification*, section
Protocol models, lists them with their counterexamples). The sign-off bench check allows at most
twelve runs, so no bench run carries a counterexample's name, and each is covered inside the run
named here or in the third review's table.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Counterexample
     - Finding
     - Covered by
   * - ``DAU_R1_MAXSN_READ_3``
     - R1
     - Unit bench ``isoe_dau_tb``, same-row pairs at spacings 1 to 6
   * - ``DAU_R1_MAXSN_POP_3``
     - R1
     - Unit bench ``isoe_dau_tb`` sets up a pop one cycle after a ``DAU_MAXSN`` only. Bench run
       ``cmdsn_window`` opens the window while pops are under way, at spacings it does not control.
   * - ``r2_status_in_data_in_overtakes_placement``
     - R2
     - Bench run ``read_sg``
   * - ``r3_status_in_data_in_ignored``
     - R3
     - Bench runs ``read_sg`` and ``workload``
   * - ``r7_host_reads_out_of_job_order``
     - R7
     - Bench run ``write_r2t``, unit bench ``isoe_tx_sched_tb``
   * - ``r7_read_port_released_per_pdu``
     - R7
     - Bench run ``write_r2t`` (command with immediate data, then unsolicited Data-Out)
   * - ``r11_nop_in_ping_unanswered``
     - R11
     - Bench run ``nop``
   * - ``window_gate_off``
     - a command sent outside the CmdSN window
     - Bench run ``cmdsn_window``

Changes after integration
=========================

Integration changed the design in ways that reach the ports: one builder instead of two, the
exception rules (a live task named by a failing PDU now ends with an exception completion for codes
3, 4, 6 and 11 as well), the status-taken bit, placement's prefetch hint, SG-list ends that disable
the connection, and the completion unit's hold on freeing a tag that a transmit job still names.
These changes have not had a review of their own. The bench runs above exercise them, except the
hold, which is set up only in the unit benches of the completion unit and the scheduler
(``isoe_cpl_tb``, ``isoe_tx_sched_tb``) in cases added after the last full ``make unit`` run.

After release 1.1 five more changes reached the design: the sweep waits a cycle before it reads the
command manager's busy flag, placement places and posts every entry that the parser gives it, a
header digest cut short by ``tkeep`` counts as missing, the scheduler reads two or three R2Ts at
once, and the ``shift`` constraints time ``scan_en`` and the two clocks together. The fourth review
below read them. The bench phases ``sweep_open_command`` (run ``sweep``) and
``digest_behind_response`` (run ``errors``), the parser's unit bench, ``make bench-builders`` and
``make check-scan-enable`` exercise them, and each failed on the design before its change.

The ``errors`` run injects each receive-side code from 1 to 11 and checks that codes 3, 4 and 6 end
the named task. For a header digest error and a Reject it accepts either an
exception completion or the sweep's abort. For the SG-list end of a read it prints ERR_RX and
ERR_TX without checking them, so the rule that placement counts it in ERR_RX is not checked. Nor
does any run, as far as they were read, send a PDU to a connection that is already disabled, which
the receive side drops and counts with code 12.

Fourth review
=============

A fourth review read the five changes after release 1.1 against the requirements, the
specification and the RTL of the six modules that they touch, and ran one timing query on a
placed database with the ``shift`` constraints. It ran no bench. It worked the sweep wait cycle by
cycle with a command header taken in the write cycle, held, or held back by a link write, and
looked for other registered flags judged against a register written the cycle before. It worked
placement's entries taken before and after an SG-list end and a data digest failure, short header
digests of 48 to 52 bytes, and the R2T entries at two and three builders through cancels, slot
reuse, back-pressure and reset. It found one fault, which is now fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - In ``shift``, ``scan_en`` has its input delay against ``clk``, and the hold false path from
       ``clk`` to ``pclk`` then removes its hold check at every SE pin of the ``pclk`` chain. A
       minimum-delay query from ``scan_en`` to those pins finds no path, and the same query to a
       ``clk`` register finds one. The flow's SDC has the same false path, so hold repair never
       sees these paths. The tester changes ``scan_en`` 4 ns after the edge, so no hold miss is
       expected, but the written reason does not cover ``scan_en``.
     - minor
     - Fixed in d6895ec. The hold false path from ``clk`` to ``pclk`` starts at the ``clk``
       registers in the ``shift`` and flow constraints, the flow bounds ``scan_en``'s hold at the
       ``pclk`` SE pins at the launch edge, and the plan's exception table says so. On run 31's
       routed database, read with the new ``shift`` constraints, the worst hold slack at any SE pin
       is +19.2 ps over both corners, so no miss was hidden there. (The -345.5 ps in d6895ec's
       message came from ``make check-scan-enable`` reading the constraints before the tree was
       marked built, which launched ``scan_en`` a whole clock latency early for hold. The check
       now reads the parasitics and marks the tree first.)
     - ``make check-scan-enable`` requires a setup and a hold check at every SE pin, and its
       damaged form restores the old false path and must fail (run 32).

Fifth review
============

A fifth review read the change to the parser's check stage in d6895ec (row updates issued only
after the enable bit is judged, completions held by ``pc_granted``, row reads waiting only on the
row that K has yet to update) and the new hold exception between the clocks. It worked the cases
cycle by cycle from the RTL, ran the twelve top-level bench runs and the two touched unit benches on
d6895ec with a monitor on ``pc_granted``, ran one scratch bench case on d6895ec and its parent, and
timed the new constraints on a placed database. It ran no flow, mutants or coverage. Across the
bench runs ``pc_granted`` was never low for more than 8 cycles in a row, and it held completions
back by up to 43 cycles (in ``cmdsn_window``). No ``clk`` to ``pclk`` path other than those from
``scan_en`` to the 89 SE pins of the ``pclk`` chain gains a hold check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Older than d6895ec, shown on it and on its parent by a scratch bench case. A read on
       connection 30, no digests. The TOE hands over beats 0 and 1 of its 256-byte Data-In and
       pauses, so the parser has read the rows. ``rx_idle`` looks only at K, the grants, the event
       and the place register, so software can disable the connection, sweep it (the read is
       aborted), write a new row, enable it, and give the tag to a new read. When the TOE resumes,
       the old PDU is judged with the connection enabled against the old rows, passes, and its 256
       bytes are written to the new read's buffer.
     - serious
     - Fixed in 2029599. The sweep waits until no packet is open and the hold register and H are
       empty. A packet that begins while its connection is disabled, for example during the
       sweep's scan or after it, is dropped with code 12 even if the connection is enabled again
       before it reaches the check stage.
     - Bench run ``sweep``, phase ``sweep_open_packet``, which fails on f5ce1b2
   * - G2
     - A write task's transmit exception waits in the completion unit while the task's SCSI
       Response completion stands complete in placement's hold register, and the parser has just
       taken a descriptor read of another task, so ``pc_granted`` is low. The transmit exception is
       posted and the status is dropped, where the interface posts the receive-side completion when
       both wait. Before d6895ec the same race turned on the same port, one stage earlier, at the
       place register.
     - minor
     - Not fixed, since it needs a new layout. ``pc_granted`` should follow the parser's
       descriptor updates only, and the completion unit's give-way should see a completion held
       by ``pc_granted``.
     - None. Worked from the RTL, not simulated.
   * - G3
     - The plan's Protocol models still said that the parser holds each place entry until its
       descriptor update has left the port register.
     - minor
     - Fixed with this review's record.
     - Reading

Sixth review
============

A sixth review read the fix of G1 in 2029599. It worked the cases cycle by cycle from the RTL, ran
the eleven top-level bench runs on 2029599 and on two scratch fixes, and ran two scratch bench cases
on 2029599 and on f5ce1b2. It ran no synthesis, timing, unit benches, models or sign-off. It found no
way for the sweep to end while a packet that began before it is open, no deadlock of the wait, no
PDU that the stale bit drops against the interface, and no change in the receive rate (8.00 cycles
a header, with the same cycle counts as before).

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - Shown on 2029599 and on f5ce1b2 by two scratch bench cases. A NOP-In that begins while its
       connection is disabled reads the old login's row and pauses inside its BHS. Software writes
       a new row (ExpStatSN 2000) and enables the connection, and the target's next NOP-In follows
       at once. That PDU skips its connection-row read behind the dropped one, is judged against
       ExpStatSN 1000, fails with code 6 and disables the connection. In the second case a
       Data-In with S on a reused tag skips its descriptor read behind a dropped Data-In of the
       old task, and its status is taken under the old generation, so the new read never
       completes.
     - serious
     - Fixed in 5e4c236. No row read is skipped behind a PDU that began on a disabled connection
       or that was judged disabled as it entered the check stage.
     - Bench run ``nop``, phases ``ping_across_login`` and ``status_across_login``, which fail on
       82c0968
   * - H2
     - Found by reading, not simulated. A write's R2T waits in H while the host holds the write
       port. The task's Data-Out job meets an SG-list end, the transmit exception frees the tag,
       and the tag goes to a command on another connection, whose target answers right behind the
       R2T. The descriptor read is skipped on the tag alone, so the PDU is judged against the old
       row, fails with code 5 and disables the other connection.
     - serious
     - Fixed in 5e4c236. The descriptor read is skipped only behind the same connection and tag.
     - Bench run ``write_r2t``, phase ``tag_behind_r2t``, which fails on 82c0968
   * - H3
     - The plan's sweep paragraph said the receive path waits only for PDUs of a disabled
       connection in the grant waits, the place register and placement, where it waits for those
       of every connection. The task-end model's list of what it leaves out did not say that it
       cannot show a packet held open across a login.
     - minor
     - Fixed with this review's record.
     - Reading

Seventh review
==============

A seventh review read 2029599 and 5e4c236 together. It worked the read issue, the row FIFOs and the
check stage's updates cycle by cycle, ran the eleven top-level bench runs on 5e4c236 with a scratch
monitor of read order, read addresses and skips, ran the sixth review's two cases on 5e4c236 and
82c0968, and ran a scratch stress of the parser's unit bench (30 seeds of 4,000 PDUs, with short
packets, disables, sweeps, new logins and DAU contention). It ran no synthesis, timing, gate-level
simulation, models, mutants or coverage. It found no read that misses an update it must see, no
PDU of a new login judged against an older login's rows, and a receive rate of 8.00 cycles a header.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I1
     - Older than 2029599, shown on 5e4c236 by the scratch stress (seeds 2, 22, 23 and 24). An R2T
       of connection 1 is in H and its descriptor read still waits for the DAU port register. A
       packet of two beats on connection 2 follows, and its last beat is taken at position 1 while
       the read is pending, which loads the short packet's tag into ``d_read_tag``. The R2T's read
       goes out with tag 6 of connection 2, the R2T fails with code 5 and connection 1 is
       disabled. A one-beat packet does the same to the connection-row read. If the short packet
       named a live read of the R2T's own connection, a Data-In could be placed with that task's
       SG list.
     - serious
     - Not fixed, since it needs a new layout and is not part of this change. ``c_read_conn`` and
       ``d_read_tag`` should load only with a new read (``c_read_new``, ``d_read_new``).
     - None yet
   * - I2
     - The plan said no read is skipped behind any PDU judged disabled, where the RTL still skips
       behind a PDU dropped only as it leaves the check stage (harmless, since the follower is
       dropped too), and said the bench covered the skip rule before it did.
     - minor
     - Fixed with this review's record.
     - Reading
   * - I3
     - Found while the bench phase ``tag_behind_r2t`` was written. The interface said every
       completion waits until the host has taken every earlier write request and beat, but a
       transmit-side exception was posted while a read of another task still had a write waiting,
       as the bench phase ``stale_exception`` already requires.
     - minor
     - The interface and the integration notes now say which completions wait for earlier writes.
     - Bench runs ``write_r2t`` and ``errors``

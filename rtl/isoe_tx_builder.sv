// We take one job at a time (SCSI Command, Data-Out burst or NOP-Out), cut its data into PDUs of at
// most MaxRecvDataSegmentLength and build each 48-byte BHS from the job fields and the PDU counters.
// For data we walk the task's SG list from the job's start entry to the buffer offset and hand host
// read requests, split at SG entry and PDU boundaries, to the read arbiter. The job report gives the
// entry the walk ended in, which the scheduler keeps in the descriptor as the next job's start. A PDU's reads start only after the SG list has
// been seen to cover all of its data, and its header is offered only after its last read was taken, so
// a list that ends early stops the job cleanly with end markers on both queues and an exception report.
module isoe_tx_builder
  import isoe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_kind,
  input  logic [5:0]   job_conn,
  input  logic         job_hdigest,
  input  logic         job_ddigest,
  input  logic [7:0]   job_tag,
  input  logic         job_generation,
  input  logic [63:0]  job_lun,
  input  logic [31:0]  job_explen,
  input  logic [31:0]  job_ttt,
  input  logic [31:0]  job_cmdsn,
  input  logic [31:0]  job_expstatsn,
  input  logic [127:0] job_cdb,
  input  logic         job_read,
  input  logic         job_write,
  input  logic [2:0]   job_attr,
  input  logic [7:0]   job_first_sg,
  input  logic [31:0]  job_offset,
  input  logic [31:0]  job_span,
  input  logic [23:0]  job_imm_len,
  input  logic [31:0]  job_burst_len,
  input  logic [23:0]  job_mrdsl,

  output logic         sg_req_valid,
  input  logic         sg_req_ready,
  output logic [7:0]   sg_req_addr,
  input  logic         sg_rsp_valid,
  input  logic [127:0] sg_rsp_data,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [63:0]  rd_addr,
  output logic [23:0]  rd_len,
  output logic         rd_end,

  output logic         pdu_valid,
  input  logic         pdu_ready,
  output logic [383:0] pdu_header,
  output logic [5:0]   pdu_conn,
  output logic         pdu_hdigest,
  output logic         pdu_ddigest,
  output logic [23:0]  pdu_data_len,
  output logic         pdu_last,
  output logic         pdu_empty,
  output logic [7:0]   pdu_tag,
  output logic         pdu_task,

  output logic         done_valid,
  input  logic         done_ready,
  output logic         done_exc,
  output logic [7:0]   done_tag,
  output logic         done_generation,
  output logic [5:0]   done_conn,
  output logic [31:0]  done_bytes,
  output logic [15:0]  done_host_id,
  output logic [7:0]   done_sg,
  output logic [31:0]  done_base,
  output logic         done_moved,

  output logic         idle
);

  localparam logic [1:0] JOB_NOP = 2'd0;
  localparam logic [1:0] JOB_COMMAND = 2'd1;
  localparam logic [1:0] JOB_DATA = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    SEEK_FETCH,
    SEEK_COMPARE,
    SEEK_STEP,
    PDU_SIZE,
    PDU_SPLIT,
    ISSUE_PREP,
    ISSUE,
    CHECK_FETCH,
    CHECK_COMPARE,
    CHECK_STEP,
    NEXT_FETCH,
    HEADER,
    FAIL
  } state_t;

  state_t state;

  // control
  logic take;
  logic job_has_data;
  logic has_data;
  logic command_pdu;
  logic last_pdu;
  logic checked;
  logic positioned;
  logic token_pending;
  logic sg_pending;
  logic done_pending;
  logic done_exception;
  logic moved;

  // job fields
  logic         nop_job;
  logic         command_job;
  logic [5:0]   conn;
  logic         hdigest;
  logic         ddigest;
  logic [7:0]   tag;
  logic         generation;
  logic [63:0]  lun;
  logic [31:0]  word20;
  logic [31:0]  cmdsn;
  logic [31:0]  expstatsn;
  logic [127:0] cdb;
  logic         read_flag;
  logic         write_flag;
  logic [2:0]   attr;
  logic [23:0]  mrdsl;

  // PDU counters
  logic [31:0] pdu_offset;
  logic [31:0] job_left;
  logic [23:0] pdu_len;
  logic [23:0] data_sn;
  logic [31:0] sent;
  logic        more_than_mrdsl;

  // cursor into the SG list
  logic [63:0] cursor_addr;
  logic [31:0] cursor_left;
  logic [7:0]  cursor_next;
  logic        cursor_last;
  logic [7:0]  cursor_index;
  logic [31:0] cursor_base;
  logic [31:0] cursor_length;

  // fetched entry
  logic [63:0] entry_addr;
  logic [31:0] entry_len;
  logic [7:0]  entry_next;
  logic        entry_last;
  logic [15:0] host_id;

  // walk and issue
  logic [7:0]  sg_index;
  logic [31:0] span;
  logic        span_ge;
  logic        span_gt;
  logic [23:0] request_left;
  logic [23:0] segment_len;
  logic        segment_end;
  logic        segment_empty;

  logic [32:0] span_diff;
  logic        cursor_short;
  logic        need_check;
  logic        issue_now;
  logic        rd_take;
  logic        token_take;
  logic        pdu_take;
  logic        entry_capture;
  logic        seek_stop;
  logic        next_capture;

  assign job_ready = (state == IDLE) & ~token_pending & ~done_pending;
  assign take = job_valid & job_ready;
  assign job_has_data = (job_kind == JOB_DATA) | ((job_kind == JOB_COMMAND) & ((job_imm_len != '0) | (job_burst_len != '0)));

  assign span_diff = {1'b0, span} - {1'b0, entry_len};
  assign cursor_short = cursor_left < {8'd0, request_left};
  assign need_check = ~checked & ~segment_end;
  assign issue_now = (state == ISSUE) & ~need_check & ~segment_empty;
  assign rd_take = issue_now & rd_ready;
  assign token_take = token_pending & rd_ready;
  assign pdu_take = (state == HEADER) & pdu_ready;
  assign entry_capture = sg_rsp_valid & ((state == SEEK_FETCH) | (state == CHECK_FETCH));
  assign seek_stop = (state == SEEK_STEP) & ~span_ge;
  assign next_capture = sg_rsp_valid & (state == NEXT_FETCH);

  // state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      has_data <= 1'b0;
      command_pdu <= 1'b0;
      last_pdu <= 1'b0;
      checked <= 1'b0;
      positioned <= 1'b0;
      token_pending <= 1'b0;
      sg_pending <= 1'b0;
      done_pending <= 1'b0;
      done_exception <= 1'b0;
      moved <= 1'b0;
    end else begin
      if (sg_pending & sg_req_ready) begin
        sg_pending <= 1'b0;
      end

      if (token_take) begin
        token_pending <= 1'b0;
      end

      if (done_pending & done_ready) begin
        done_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            has_data <= job_has_data;
            command_pdu <= job_kind == JOB_COMMAND;
            last_pdu <= (job_kind == JOB_NOP) | ((job_kind == JOB_COMMAND) & (job_burst_len == '0));
            checked <= 1'b0;
            done_exception <= 1'b0;
            positioned <= 1'b0;
            moved <= 1'b0;
            if (job_kind == JOB_DATA) begin
              sg_pending <= 1'b1;
              state <= PDU_SIZE;
            end else if (job_has_data) begin
              sg_pending <= 1'b1;
              state <= SEEK_FETCH;
            end else begin
              token_pending <= 1'b1;
              state <= HEADER;
            end
          end
        end

        SEEK_FETCH: begin
          if (sg_rsp_valid) begin
            state <= SEEK_COMPARE;
          end
        end

        SEEK_COMPARE: begin
          state <= SEEK_STEP;
        end

        // An offset at or past the end of this entry moves on to the next entry.
        SEEK_STEP: begin
          if (span_ge) begin
            if (entry_last) begin
              token_pending <= 1'b1;
              state <= FAIL;
            end else begin
              sg_pending <= 1'b1;
              moved <= 1'b1;
              state <= SEEK_FETCH;
            end
          end else if (pdu_len != '0) begin
            positioned <= 1'b1;
            state <= ISSUE_PREP;
          end else begin
            positioned <= 1'b1;
            state <= HEADER;
          end
        end

        PDU_SIZE: begin
          state <= PDU_SPLIT;
        end

        // The first PDU of a Data-Out job is sized while its first SG entry is on the way. The
        // response takes at least five cycles, so SEEK_FETCH is always reached before it arrives.
        PDU_SPLIT: begin
          last_pdu <= ~more_than_mrdsl;
          if (positioned) begin
            state <= ISSUE_PREP;
          end else begin
            state <= SEEK_FETCH;
          end
        end

        ISSUE_PREP: begin
          state <= ISSUE;
        end

        ISSUE: begin
          if (need_check) begin
            if (cursor_last) begin
              token_pending <= 1'b1;
              state <= FAIL;
            end else begin
              sg_pending <= 1'b1;
              state <= CHECK_FETCH;
            end
          end else if (segment_empty) begin
            sg_pending <= 1'b1;
            state <= NEXT_FETCH;
          end else if (rd_ready) begin
            checked <= 1'b1;
            if (segment_end) begin
              state <= HEADER;
            end else begin
              sg_pending <= 1'b1;
              state <= NEXT_FETCH;
            end
          end
        end

        CHECK_FETCH: begin
          if (sg_rsp_valid) begin
            state <= CHECK_COMPARE;
          end
        end

        CHECK_COMPARE: begin
          state <= CHECK_STEP;
        end

        // Still short after this entry: keep scanning, or fail on the last entry.
        CHECK_STEP: begin
          if (!span_gt) begin
            checked <= 1'b1;
            state <= ISSUE;
          end else if (entry_last) begin
            token_pending <= 1'b1;
            state <= FAIL;
          end else begin
            sg_pending <= 1'b1;
            state <= CHECK_FETCH;
          end
        end

        NEXT_FETCH: begin
          if (sg_rsp_valid) begin
            moved <= 1'b1;
            state <= ISSUE_PREP;
          end
        end

        HEADER: begin
          if (pdu_ready) begin
            if (last_pdu) begin
              done_pending <= has_data;
              state <= IDLE;
            end else begin
              command_pdu <= 1'b0;
              checked <= 1'b0;
              state <= PDU_SIZE;
            end
          end
        end

        FAIL: begin
          if (pdu_ready) begin
            done_pending <= 1'b1;
            done_exception <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // job fields
  logic job_gclk;

  isoe_clock_gate u_job_gate (
    .clk(clk),
    .en(take | rst),
    .test_en(scan_en),
    .gclk(job_gclk)
  );

  always_ff @(posedge job_gclk) begin
    nop_job <= job_kind == JOB_NOP;
    command_job <= job_kind == JOB_COMMAND;
    conn <= job_conn;
    hdigest <= job_hdigest;
    ddigest <= job_ddigest;
    tag <= job_tag;
    generation <= job_generation;
    lun <= job_lun;
    word20 <= (job_kind == JOB_COMMAND) ? job_explen : job_ttt;
    cmdsn <= job_cmdsn;
    expstatsn <= job_expstatsn;
    cdb <= job_cdb;
    read_flag <= job_read;
    write_flag <= job_write;
    attr <= job_attr;
    mrdsl <= job_mrdsl;
  end

  // PDU counters
  logic pdu_gclk;
  logic pdu_split;

  assign pdu_split = state == PDU_SPLIT;

  isoe_clock_gate u_pdu_gate (
    .clk(clk),
    .en(take | pdu_split | pdu_take | rst),
    .test_en(scan_en),
    .gclk(pdu_gclk)
  );

  always_ff @(posedge pdu_gclk) begin
    if (take) begin
      pdu_offset <= job_offset;
      job_left <= job_burst_len;
      pdu_len <= (job_kind == JOB_COMMAND) ? job_imm_len : '0;
      data_sn <= '0;
      sent <= '0;
    end else if (pdu_split) begin
      if (more_than_mrdsl) begin
        pdu_len <= mrdsl;
        job_left <= job_left - {8'd0, mrdsl};
      end else begin
        pdu_len <= job_left[23:0];
        job_left <= '0;
      end
    end else if (pdu_take) begin
      pdu_offset <= pdu_offset + {8'd0, pdu_len};
      data_sn <= data_sn + {23'd0, ~command_pdu};
      sent <= sent + {8'd0, pdu_len};
    end
  end

  always_ff @(posedge clk) begin
    if (state == PDU_SIZE) begin
      more_than_mrdsl <= job_left > {8'd0, mrdsl};
    end
  end

  // SG cursor
  logic cursor_gclk;

  isoe_clock_gate u_cursor_gate (
    .clk(clk),
    .en(seek_stop | rd_take | next_capture | rst),
    .test_en(scan_en),
    .gclk(cursor_gclk)
  );

  always_ff @(posedge cursor_gclk) begin
    if (seek_stop) begin
      cursor_addr <= entry_addr + {32'd0, span};
      cursor_left <= entry_len - span;
      cursor_next <= entry_next;
      cursor_last <= entry_last;
    end else if (next_capture) begin
      cursor_addr <= sg_rsp_data[SG_ADDR_LSB +: 64];
      cursor_left <= sg_rsp_data[SG_LENGTH_LSB +: 32];
      cursor_next <= sg_rsp_data[SG_NEXT_LSB +: 8];
      cursor_last <= sg_rsp_data[SG_LAST_BIT];
    end else if (rd_take) begin
      cursor_addr <= cursor_addr + {40'd0, segment_len};
      cursor_left <= cursor_left - {8'd0, segment_len};
    end
  end

  // Index and start offset of the cursor's entry. The seek stops with the offset span bytes into the
  // entry, and the entry after a used-up one starts where that one ended.
  logic position_gclk;

  isoe_clock_gate u_position_gate (
    .clk(clk),
    .en(seek_stop | next_capture | rst),
    .test_en(scan_en),
    .gclk(position_gclk)
  );

  always_ff @(posedge position_gclk) begin
    cursor_index <= sg_index;
    if (seek_stop) begin
      cursor_base <= pdu_offset - span;
      cursor_length <= entry_len;
    end else begin
      cursor_base <= cursor_base + cursor_length;
      cursor_length <= sg_rsp_data[SG_LENGTH_LSB +: 32];
    end
  end

  // fetched entry
  logic entry_gclk;

  isoe_clock_gate u_entry_gate (
    .clk(clk),
    .en(entry_capture | rst),
    .test_en(scan_en),
    .gclk(entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    entry_addr <= sg_rsp_data[SG_ADDR_LSB +: 64];
    entry_len <= sg_rsp_data[SG_LENGTH_LSB +: 32];
    entry_next <= sg_rsp_data[SG_NEXT_LSB +: 8];
    entry_last <= sg_rsp_data[SG_LAST_BIT];
    host_id <= sg_rsp_data[SG_HOST_ID_LSB +: 16];
  end

  // walk registers
  always_ff @(posedge clk) begin
    if (take) begin
      sg_index <= job_first_sg;
      span <= (job_kind == JOB_DATA) ? job_span : '0;
    end else if ((state == SEEK_STEP) & span_ge) begin
      sg_index <= entry_next;
      span <= span_diff[31:0];
    end else if ((state == CHECK_STEP) & span_gt) begin
      sg_index <= entry_next;
      span <= span_diff[31:0];
    end else if (state == ISSUE) begin
      sg_index <= cursor_next;
    end else if (state == ISSUE_PREP) begin
      span <= {8'd0, request_left} - cursor_left;
    end

    if ((state == SEEK_COMPARE) | (state == CHECK_COMPARE)) begin
      span_ge <= ~span_diff[32];
      span_gt <= ~span_diff[32] & (span_diff[31:0] != '0);
    end
  end

  // Segment length and flags are registered one state ahead of the request, so the 32-bit compare
  // never feeds the cursor adders in the same cycle.
  always_ff @(posedge clk) begin
    if (take) begin
      request_left <= job_imm_len;
    end else if (pdu_split) begin
      request_left <= more_than_mrdsl ? mrdsl : job_left[23:0];
    end else if (rd_take) begin
      request_left <= request_left - segment_len;
    end

    if (state == ISSUE_PREP) begin
      segment_len <= cursor_short ? cursor_left[23:0] : request_left;
      segment_end <= ~cursor_short;
      segment_empty <= cursor_left == '0;
    end
  end

  // SG read requests
  assign sg_req_valid = sg_pending;
  assign sg_req_addr = sg_index;

  // host read requests, a zero-length request is the end marker of a job without reads
  assign rd_valid = token_pending | issue_now;
  assign rd_addr = cursor_addr;
  assign rd_len = token_pending ? 24'd0 : segment_len;
  assign rd_end = token_pending | (segment_end & last_pdu);

  // BHS assembly, BHS byte i in bits [8i+7:8i]
  function automatic logic [31:0] wire32(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  logic [383:0] header;
  logic         nop_pdu;
  logic [31:0]  transfer_tag;
  logic [63:0]  header_lun;

  assign nop_pdu = nop_job;
  assign transfer_tag = command_job ? 32'hffff_ffff : word20;

  // RFC 7143 reserves the LUN of a Data-Out without a Target Transfer Tag, so unsolicited
  // Data-Out sends zero there.
  assign header_lun = (command_job & ~command_pdu) ? 64'd0 : lun;

  always_comb begin
    header = '0;
    header[63:40] = {pdu_len[7:0], pdu_len[15:8], pdu_len[23:16]};
    header[127:64] = {wire32(header_lun[31:0]), wire32(header_lun[63:32])};
    header[255:224] = wire32(expstatsn);
    if (nop_pdu) begin
      header[7:0] = {2'b01, OP_NOP_OUT};
      header[15:8] = 8'h80;
      header[159:128] = 32'hffff_ffff;
      header[191:160] = wire32(word20);
      header[223:192] = wire32(cmdsn);
    end else if (command_pdu) begin
      header[7:0] = {2'b00, OP_SCSI_CMD};
      header[15:8] = {last_pdu, read_flag, write_flag, 2'b00, attr};
      header[159:128] = wire32({24'd0, tag});
      header[191:160] = wire32(word20);
      header[223:192] = wire32(cmdsn);
      header[383:256] = cdb;
    end else begin
      header[7:0] = {2'b00, OP_DATA_OUT};
      header[15:8] = {last_pdu, 7'd0};
      header[159:128] = wire32({24'd0, tag});
      header[191:160] = wire32(transfer_tag);
      header[319:288] = wire32({8'd0, data_sn});
      header[351:320] = wire32(pdu_offset);
    end
  end

  assign pdu_valid = (state == HEADER) | (state == FAIL);
  assign pdu_header = header;
  assign pdu_conn = conn;
  assign pdu_hdigest = hdigest;
  assign pdu_ddigest = ddigest;
  assign pdu_data_len = pdu_len;
  assign pdu_last = last_pdu | (state == FAIL);
  assign pdu_empty = state == FAIL;
  assign pdu_tag = tag;
  assign pdu_task = ~nop_job;

  // job report
  assign done_valid = done_pending;
  assign done_exc = done_exception;
  assign done_tag = tag;
  assign done_generation = generation;
  assign done_conn = conn;
  assign done_bytes = sent;
  assign done_host_id = host_id;
  assign done_sg = cursor_index;
  assign done_base = cursor_base;
  assign done_moved = moved;

  assign idle = (state == IDLE) & ~token_pending & ~done_pending;

endmodule

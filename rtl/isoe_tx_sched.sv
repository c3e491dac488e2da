// We turn pending tasks, R2Ts and NOP-In pings into jobs and hand them to the builders strictly
// round-robin. Pending tasks are popped one at a time from the connection lists (connection read, head
// descriptor read, then a POP that checks the head, its link and the CmdSN window). Each R2T takes one
// of two or three entries, which reads its slot and then its descriptor and connection rows at once,
// so several R2Ts are read in parallel and still leave in table order. Every finished data job adds
// its bytes to the descriptor and keeps the SG entry its walk ended in there, where the task's next R2T
// starts its walk. The builders' PDUs and host reads leave in job order through the PDU merge and the
// read arbiter.
module isoe_tx_sched
  import isoe_pkg::*;
#(
  parameter int BUILDERS = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [63:0]             conn_enable,
  input  logic                    append_valid,
  input  logic [5:0]              append_conn,
  input  logic                    win_valid,
  input  logic [5:0]              win_conn,
  input  logic [6:0]              r2t_tail,
  output logic [6:0]              r2t_head,
  input  logic                    r2t_post_valid,
  input  logic [7:0]              r2t_post_tag,
  input  logic                    cancel_valid,
  input  logic [7:0]              cancel_tag,
  input  logic                    intake_hold,
  input  logic                    nop_valid,
  output logic                    nop_ready,
  input  logic [5:0]              nop_conn,
  input  logic [31:0]             nop_ttt,
  input  logic [63:0]             nop_lun,

  output logic                    d_req_valid,
  input  logic                    d_req_ready,
  output logic [3:0]              d_req_op,
  output logic [7:0]              d_req_addr,
  output logic [2:0]              d_req_word,
  output logic [255:0]            d_req_data,
  output logic [255:0]            d_req_mask,
  input  logic                    d_rsp_valid,
  input  logic [255:0]            d_rsp_data,

  output logic                    c_req_valid,
  input  logic                    c_req_ready,
  output logic [3:0]              c_req_op,
  output logic [5:0]              c_req_addr,
  output logic [2:0]              c_req_word,
  output logic [255:0]            c_req_data,
  output logic [255:0]            c_req_mask,
  input  logic                    c_rsp_valid,
  input  logic [255:0]            c_rsp_data,
  input  logic                    c_rsp_ok,

  output logic                    r_req_valid,
  input  logic                    r_req_ready,
  output logic [3:0]              r_req_op,
  output logic [5:0]              r_req_addr,
  output logic [2:0]              r_req_word,
  output logic [127:0]            r_req_data,
  output logic [127:0]            r_req_mask,
  input  logic                    r_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]            r_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [BUILDERS-1:0]     s_req_valid,
  input  logic [BUILDERS-1:0]     s_req_ready,
  output logic [4*BUILDERS-1:0]   s_req_op,
  output logic [8*BUILDERS-1:0]   s_req_addr,
  output logic [3*BUILDERS-1:0]   s_req_word,
  output logic [128*BUILDERS-1:0] s_req_data,
  output logic [128*BUILDERS-1:0] s_req_mask,
  input  logic [BUILDERS-1:0]     s_rsp_valid,
  input  logic [127:0]            s_rsp_data,

  output logic                    dma_rd_req_valid,
  input  logic                    dma_rd_req_ready,
  output logic [63:0]             dma_rd_req_addr,
  output logic [23:0]             dma_rd_req_len,
  input  logic                    rd_done,

  output logic                    pdu_valid,
  input  logic                    pdu_ready,
  output logic [383:0]            pdu_header,
  output logic [5:0]              pdu_conn,
  output logic                    pdu_hdigest,
  output logic                    pdu_ddigest,
  output logic [23:0]             pdu_data_len,
  output logic [7:0]              pdu_tag,
  output logic                    pdu_task,
  output logic                    seg_valid,
  input  logic                    seg_ready,
  output logic [23:0]             seg_len,

  output logic                    txexc_valid,
  input  logic                    txexc_ready,
  output logic [127:0]            txexc_data,
  output logic                    txexc_generation,
  output logic                    exc_event_valid,
  output logic [7:0]              exc_event_code,
  output logic                    conn_disable_valid,
  output logic [5:0]              conn_disable_conn,
  output logic [8*(BUILDERS+7+TX_READ_TAGS)-1:0] flight_tags,
  output logic [BUILDERS+6+TX_READ_TAGS:0]       flight_valid,
  output logic [BUILDERS+6+TX_READ_TAGS:0]       flight_late,
  output logic                    tx_idle
);

  localparam logic [1:0] JOB_NOP = 2'd0;
  localparam logic [1:0] JOB_COMMAND = 2'd1;
  localparam logic [1:0] JOB_DATA = 2'd2;

  // response routes, one code per request in the port's order
  localparam logic [1:0] D_ROUTE_POP = 2'd0;
  localparam logic [1:0] D_ROUTE_DROP = 2'd1;
  localparam logic [1:0] D_ROUTE_R2T = 2'd2;
  localparam logic [1:0] D_ROUTE_EXC = 2'd3;
  localparam logic [1:0] C_ROUTE_POP = 2'd0;
  localparam logic [1:0] C_ROUTE_R2T = 2'd1;
  localparam logic [1:0] C_ROUTE_NOP = 2'd2;
  localparam int ROUTE_DEPTH = 4;

  // descriptor bits written before a command is built: words 0..3 and the built flag
  localparam logic [255:0] BUILT_MASK = {3'd0, 1'b1, 124'd0, {128{1'b1}}};
  localparam logic [255:0] BUILT_DATA = {3'd0, 1'b1, 252'd0};

  // port arbitration signals, driven further down
  logic d_route_pop;
  logic d_route_r2t;
  logic d_route_exc;
  logic c_route_pop;
  logic c_route_r2t;
  logic c_route_nop;

  logic pop_want_d;
  logic init_want_d;
  logic r2t_want_d;
  logic add_want_d;
  logic save_want_d;
  logic pop_want_c;
  logic r2t_want_c;
  logic nop_want_c;
  logic pop_go_d;
  logic init_go_d;
  logic r2t_go_d;
  logic add_go_d;
  logic save_go_d;
  logic pop_go_c;
  logic r2t_go_c;
  logic nop_go_c;

  // pending and parked connections
  logic [63:0] work;
  logic [63:0] blocked;
  logic [63:0] eligible;
  logic [63:0] eligible_upper;
  logic [5:0]  rr_next;
  logic        pick_valid;
  logic [5:0]  pick_conn;

  function automatic logic [5:0] lowest_set(input logic [63:0] vector);
    logic [5:0] index;
    index = '0;
    for (int i = 63; i >= 0; i--) begin
      if (vector[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  assign eligible = work & ~blocked & conn_enable;
  assign eligible_upper = eligible & ~((64'd1 << rr_next) - 64'd1);

  // The pick is registered, so it lags the vectors by one cycle. The pop engine spends one cycle in
  // POP_SETTLE after every update it makes, to avoid acting on its own stale pick.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_conn <= '0;
    end else begin
      pick_valid <= |eligible;
      pick_conn <= (|eligible_upper) ? lowest_set(eligible_upper) : lowest_set(eligible);
    end
  end

  // pop engine
  typedef enum logic [2:0] {
    POP_IDLE,
    POP_SETTLE,
    POP_CONN,
    POP_DESC,
    POP_POP,
    POP_JUDGE
  } pop_state_t;

  pop_state_t  pop_state;
  logic        pop_pending;
  logic [5:0]  pop_conn;
  logic [7:0]  pop_head;
  logic [7:0]  pop_link;
  logic        pop_link_valid;
  logic        pop_start;
  logic        pop_conn_rsp;
  logic        pop_desc_rsp;
  logic        pop_result;
  logic        cmd_empty;

  // POP answer, judged one cycle after it arrives
  logic [8:0]  answer_count;
  logic        answer_head_match;
  logic [31:0] answer_next_cmdsn;
  logic [31:0] answer_max_cmdsn;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] window_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        window_closed;
  logic        answer_empty;
  logic        answer_retry;

  // While a sweep waits for both paths to drain, no new task is popped. The hold and the cancels come
  // from the completion unit across the block, so both are registered here first.
  logic       intake_hold_q;
  logic       cancel_valid_q;
  logic [7:0] cancel_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_hold_q <= 1'b0;
      cancel_valid_q <= 1'b0;
    end else begin
      intake_hold_q <= intake_hold;
      cancel_valid_q <= cancel_valid;
    end
    cancel_tag_q <= cancel_tag;
  end

  assign pop_start = (pop_state == POP_IDLE) & pick_valid & ~intake_hold_q;
  assign pop_conn_rsp = c_route_pop & (pop_state == POP_CONN);
  assign pop_desc_rsp = d_route_pop;
  assign pop_result = c_route_pop & (pop_state == POP_POP);

  // The head descriptor lands straight in the command stage, so the descriptor read waits until the
  // previous command has been handed out.
  assign pop_want_c = pop_pending & ((pop_state == POP_CONN) | (pop_state == POP_POP));
  assign pop_want_d = pop_pending & (pop_state == POP_DESC) & cmd_empty;

  // head CmdSN (next CmdSN minus count) serially at most MaxCmdSN
  assign window_margin = answer_max_cmdsn - answer_next_cmdsn + {23'd0, answer_count};
  assign window_closed = window_margin[31];
  assign answer_empty = answer_count == '0;
  assign answer_retry = ~answer_empty & answer_head_match & ~window_closed;

  always_ff @(posedge clk) begin
    if (pop_result) begin
      answer_count <= c_rsp_data[CONN_COUNT_LSB +: 9];
      answer_head_match <= c_rsp_data[CONN_HEAD_LSB +: 8] == pop_head;
      answer_next_cmdsn <= c_rsp_data[CONN_NEXT_CMDSN_LSB +: 32];
      answer_max_cmdsn <= c_rsp_data[CONN_MAX_CMDSN_LSB +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_state <= POP_IDLE;
      pop_pending <= 1'b0;
      pop_conn <= '0;
      pop_head <= '0;
      pop_link <= '0;
      pop_link_valid <= 1'b0;
      rr_next <= '0;
    end else begin
      if (pop_go_c | pop_go_d) begin
        pop_pending <= 1'b0;
      end

      case (pop_state)
        POP_IDLE: begin
          if (pop_start) begin
            pop_conn <= pick_conn;
            rr_next <= pick_conn + 6'd1;
            pop_pending <= 1'b1;
            pop_state <= POP_CONN;
          end
        end

        POP_SETTLE: begin
          pop_state <= POP_IDLE;
        end

        POP_CONN: begin
          if (pop_conn_rsp) begin
            if (c_rsp_data[CONN_COUNT_LSB +: 9] == '0) begin
              pop_state <= POP_SETTLE;
            end else begin
              pop_head <= c_rsp_data[CONN_HEAD_LSB +: 8];
              pop_pending <= 1'b1;
              pop_state <= POP_DESC;
            end
          end
        end

        POP_DESC: begin
          if (pop_desc_rsp) begin
            pop_link <= d_rsp_data[DESC_LINK_LSB +: 8];
            pop_link_valid <= d_rsp_data[DESC_LINK_VALID_BIT];
            pop_pending <= 1'b1;
            pop_state <= POP_POP;
          end
        end

        POP_POP: begin
          if (pop_result && c_rsp_ok) begin
            pop_state <= POP_SETTLE;
          end else if (pop_result) begin
            pop_state <= POP_JUDGE;
          end
        end

        // A POP that failed with the list intact and the window open found the head's link not
        // written yet: read the head descriptor again.
        POP_JUDGE: begin
          if (answer_retry) begin
            pop_pending <= 1'b1;
            pop_state <= POP_DESC;
          end else begin
            pop_state <= POP_SETTLE;
          end
        end

        default: begin
          pop_state <= POP_IDLE;
        end
      endcase
    end
  end

  // Work and parked vectors. The pick's clear wins over an append in the same cycle, because the
  // connection read that follows sees that append. Parking wins over a window pulse in the same
  // cycle, because the failed POP already saw the update behind that pulse.
  logic [63:0] work_set;
  logic [63:0] work_clear;
  logic [63:0] blocked_set;
  logic [63:0] blocked_clear;
  logic        judge;

  assign judge = pop_state == POP_JUDGE;

  always_comb begin
    work_set = '0;
    work_clear = '0;
    blocked_set = '0;
    blocked_clear = '0;
    if (append_valid) begin
      work_set[append_conn] = 1'b1;
    end
    if (pop_result & c_rsp_ok & (c_rsp_data[CONN_COUNT_LSB +: 9] >= 9'd2)) begin
      work_set[pop_conn] = 1'b1;
    end
    if (judge & ~answer_retry) begin
      work_set[pop_conn] = 1'b1;
    end
    if (pop_start) begin
      work_clear[pick_conn] = 1'b1;
    end
    if (win_valid) begin
      blocked_clear[win_conn] = 1'b1;
    end
    if (judge & ~answer_empty & answer_head_match & window_closed) begin
      blocked_set[pop_conn] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      work <= '0;
      blocked <= '0;
    end else begin
      work <= (work | work_set) & ~work_clear;
      // a disabled connection is unparked, so it starts fresh when software enables it again
      blocked <= ((blocked & ~blocked_clear) | blocked_set) & conn_enable;
    end
  end

  // The command stage holds the head descriptor through the POP, then sizes the unsolicited data and
  // writes the transfer-state words before the job is offered, so the receive parser never reads
  // CDB bytes as transfer state.
  typedef enum logic [2:0] {
    CMD_EMPTY,
    CMD_COMPARE,
    CMD_SELECT,
    CMD_SUBTRACT,
    CMD_WRITE,
    CMD_READY
  } cmd_state_t;

  cmd_state_t   cmd_state;
  logic         cmd_write_pending;
  logic         cmd_take;
  logic         cmd_desc_gclk;
  logic         cmd_conn_gclk;
  logic         cmd_size_gclk;
  logic [7:0]   cmd_tag;
  logic [5:0]   cmd_conn;
  logic [127:0] cmd_cdb;
  logic [63:0]  cmd_lun;
  logic [31:0]  cmd_explen;
  logic         cmd_read;
  logic         cmd_write;
  logic [2:0]   cmd_attr;
  logic [7:0]   cmd_first_sg;
  logic         cmd_generation;
  logic         cmd_hdigest;
  logic         cmd_ddigest;
  logic         cmd_initial_r2t;
  logic         cmd_immediate;
  logic [23:0]  cmd_mrdsl;
  logic [23:0]  cmd_first_burst;
  logic [31:0]  cmd_expstatsn;
  logic [31:0]  cmd_cmdsn;
  logic [8:0]   cmd_count;
  logic         first_le_mrdsl;
  logic         first_le_explen;
  logic         mrdsl_le_explen;
  logic [23:0]  cmd_imm_len;
  logic [23:0]  cmd_unsolicited;
  logic [31:0]  cmd_burst_len;

  assign cmd_empty = cmd_state == CMD_EMPTY;
  assign init_want_d = cmd_write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_state <= CMD_EMPTY;
      cmd_write_pending <= 1'b0;
    end else begin
      if (init_go_d) begin
        cmd_write_pending <= 1'b0;
      end

      case (cmd_state)
        CMD_EMPTY: begin
          if (pop_result & c_rsp_ok) begin
            cmd_write_pending <= 1'b1;
            cmd_state <= CMD_COMPARE;
          end
        end
        CMD_COMPARE: begin
          cmd_state <= CMD_SELECT;
        end
        CMD_SELECT: begin
          cmd_state <= CMD_SUBTRACT;
        end
        CMD_SUBTRACT: begin
          cmd_state <= CMD_WRITE;
        end
        // the job goes out only after the DAU has taken the write
        CMD_WRITE: begin
          if (!cmd_write_pending) begin
            cmd_state <= CMD_READY;
          end
        end
        CMD_READY: begin
          if (cmd_take) begin
            cmd_state <= CMD_EMPTY;
          end
        end
        default: begin
          cmd_state <= CMD_EMPTY;
        end
      endcase
    end
  end

  isoe_clock_gate u_cmd_desc_gate (
    .clk(clk),
    .en(pop_desc_rsp | rst),
    .test_en(scan_en),
    .gclk(cmd_desc_gclk)
  );

  always_ff @(posedge cmd_desc_gclk) begin
    cmd_tag <= pop_head;
    cmd_cdb <= d_rsp_data[127:0];
    cmd_lun <= d_rsp_data[DESC_LUN_LSB +: 64];
    cmd_explen <= d_rsp_data[DESC_EXPLEN_LSB +: 32];
    cmd_conn <= d_rsp_data[DESC_CONN_LSB +: 6];
    cmd_read <= d_rsp_data[DESC_READ_BIT];
    cmd_write <= d_rsp_data[DESC_WRITE_BIT];
    cmd_attr <= d_rsp_data[DESC_ATTR_LSB +: 3];
    cmd_first_sg <= d_rsp_data[DESC_FIRST_SG_LSB +: 8];
    cmd_generation <= d_rsp_data[DESC_GENERATION_BIT];
  end

  isoe_clock_gate u_cmd_conn_gate (
    .clk(clk),
    .en(pop_result | (cmd_state == CMD_COMPARE) | rst),
    .test_en(scan_en),
    .gclk(cmd_conn_gclk)
  );

  always_ff @(posedge cmd_conn_gclk) begin
    if (pop_result) begin
      cmd_hdigest <= c_rsp_data[CONN_HDIGEST_BIT];
      cmd_ddigest <= c_rsp_data[CONN_DDIGEST_BIT];
      cmd_initial_r2t <= c_rsp_data[CONN_INITIAL_R2T_BIT];
      cmd_immediate <= c_rsp_data[CONN_IMMEDIATE_BIT];
      cmd_mrdsl <= c_rsp_data[CONN_MRDSL_LSB +: 24];
      cmd_first_burst <= c_rsp_data[CONN_FIRST_BURST_LSB +: 24];
      cmd_expstatsn <= c_rsp_data[CONN_EXP_STATSN_LSB +: 32];
      cmd_cmdsn <= c_rsp_data[CONN_NEXT_CMDSN_LSB +: 32];
      cmd_count <= c_rsp_data[CONN_COUNT_LSB +: 9];
    end else begin
      cmd_cmdsn <= cmd_cmdsn - {23'd0, cmd_count};
    end
  end

  // Immediate data is min(FirstBurstLength, MaxRecvDataSegmentLength, expected length) and all
  // unsolicited data min(FirstBurstLength, expected length), one compare stage at a time.
  logic cmd_sizing;

  assign cmd_sizing = (cmd_state == CMD_COMPARE) | (cmd_state == CMD_SELECT) | (cmd_state == CMD_SUBTRACT);

  isoe_clock_gate u_cmd_size_gate (
    .clk(clk),
    .en(cmd_sizing | rst),
    .test_en(scan_en),
    .gclk(cmd_size_gclk)
  );

  always_ff @(posedge cmd_size_gclk) begin
    if (cmd_state == CMD_COMPARE) begin
      first_le_mrdsl <= cmd_first_burst <= cmd_mrdsl;
      first_le_explen <= {8'd0, cmd_first_burst} <= cmd_explen;
      mrdsl_le_explen <= {8'd0, cmd_mrdsl} <= cmd_explen;
    end

    if (cmd_state == CMD_SELECT) begin
      if (!cmd_write || !cmd_immediate) begin
        cmd_imm_len <= '0;
      end else if (first_le_mrdsl) begin
        cmd_imm_len <= first_le_explen ? cmd_first_burst : cmd_explen[23:0];
      end else begin
        cmd_imm_len <= mrdsl_le_explen ? cmd_mrdsl : cmd_explen[23:0];
      end
      if (!cmd_write || cmd_initial_r2t) begin
        cmd_unsolicited <= '0;
      end else begin
        cmd_unsolicited <= first_le_explen ? cmd_first_burst : cmd_explen[23:0];
      end
    end

    if (cmd_state == CMD_SUBTRACT) begin
      cmd_burst_len <= cmd_initial_r2t ? 32'd0 : {8'd0, cmd_unsolicited - cmd_imm_len};
    end
  end

  // R2T entries
  // An R2T holds its entry for 13 to 16 cycles, from its slot read to its hand-out, so two entries keep
  // up with one or two builders and three with three. The job list has room for three.
  localparam int R2T_ENTRIES = (BUILDERS > 2) ? 3 : 2;

  logic [6:0]              head;
  logic [6:0]              fetch_slot;
  logic [R2T_ENTRIES-1:0]  fetch_busy;
  logic [R2T_ENTRIES-1:0]  fetch_full;
  logic [R2T_ENTRIES-1:0]  task_pending;
  logic [R2T_ENTRIES-1:0]  task_full;
  logic [R2T_ENTRIES-1:0]  data_pending;
  logic [R2T_ENTRIES-1:0]  data_full;
  logic [R2T_ENTRIES-1:0]  r2t_cancel;
  logic [R2T_ENTRIES-1:0]  r2t_cancel_now;
  logic [R2T_ENTRIES-1:0]  r2t_complete;

  // one-hot entry pointers: request and response of each read, and the hand-out
  logic [R2T_ENTRIES-1:0]  fetch_ask;
  logic [R2T_ENTRIES-1:0]  fetch_fill;
  logic [R2T_ENTRIES-1:0]  task_ask;
  logic [R2T_ENTRIES-1:0]  task_fill;
  logic [R2T_ENTRIES-1:0]  data_ask;
  logic [R2T_ENTRIES-1:0]  data_fill;
  logic [R2T_ENTRIES-1:0]  data_out;

  // entry rows
  logic [31:0] r2t_ttt [R2T_ENTRIES];
  logic [31:0] r2t_offset [R2T_ENTRIES];
  logic [31:0] r2t_length [R2T_ENTRIES];
  logic [7:0]  r2t_tag [R2T_ENTRIES];
  logic [5:0]  r2t_conn [R2T_ENTRIES];
  logic [63:0] r2t_lun [R2T_ENTRIES];
  logic [7:0]  r2t_first_sg [R2T_ENTRIES];
  logic        r2t_generation [R2T_ENTRIES];
  logic [7:0]  r2t_resume_sg [R2T_ENTRIES];
  logic [31:0] r2t_resume_base [R2T_ENTRIES];
  logic        r2t_hdigest [R2T_ENTRIES];
  logic        r2t_ddigest [R2T_ENTRIES];
  logic [23:0] r2t_mrdsl [R2T_ENTRIES];
  logic [31:0] r2t_expstatsn [R2T_ENTRIES];

  logic        fetch_take;
  logic        fetch_room;
  logic [7:0]  task_tag;
  logic [5:0]  task_r2t_conn;
  logic        task_stale;
  logic [5:0]  data_read_conn;

  // hand-out entry
  logic        data_complete;
  logic        data_load;
  logic        data_ready;
  logic        data_take;
  logic        data_cancel_now;
  logic [31:0] data_ttt;
  logic [31:0] data_offset;
  logic [31:0] data_length;
  logic [7:0]  data_tag;
  logic [63:0] data_lun;
  logic [5:0]  data_conn;
  logic        data_generation;
  logic [7:0]  data_first_sg;
  logic [7:0]  data_resume_sg;
  logic [31:0] data_resume_base;
  logic        data_hdigest;
  logic        data_ddigest;
  logic [31:0] data_expstatsn;
  logic [23:0] data_mrdsl;
  logic [32:0] data_resume_span;
  logic        data_resume_fits;
  logic [7:0]  data_start_sg;
  logic [31:0] data_span;
  logic        data_gclk;

  function automatic logic [R2T_ENTRIES-1:0] next_entry(input logic [R2T_ENTRIES-1:0] entry);
    return (entry << 1) | (entry >> (R2T_ENTRIES - 1));
  endfunction

  always_comb begin
    task_tag = '0;
    task_r2t_conn = '0;
    data_read_conn = '0;
    data_cancel_now = 1'b0;
    data_ttt = '0;
    data_offset = '0;
    data_length = '0;
    data_tag = '0;
    data_lun = '0;
    data_conn = '0;
    data_generation = 1'b0;
    data_first_sg = '0;
    data_resume_sg = '0;
    data_resume_base = '0;
    data_hdigest = 1'b0;
    data_ddigest = 1'b0;
    data_expstatsn = '0;
    data_mrdsl = '0;
    for (int e = 0; e < R2T_ENTRIES; e++) begin
      task_tag = task_tag | (r2t_tag[e] & {8{task_ask[e]}});
      task_r2t_conn = task_r2t_conn | (r2t_conn[e] & {6{task_fill[e]}});
      data_read_conn = data_read_conn | (r2t_conn[e] & {6{data_ask[e]}});
      data_cancel_now = data_cancel_now | (r2t_cancel_now[e] & data_out[e]);
      data_ttt = data_ttt | (r2t_ttt[e] & {32{data_out[e]}});
      data_offset = data_offset | (r2t_offset[e] & {32{data_out[e]}});
      data_length = data_length | (r2t_length[e] & {32{data_out[e]}});
      data_tag = data_tag | (r2t_tag[e] & {8{data_out[e]}});
      data_lun = data_lun | (r2t_lun[e] & {64{data_out[e]}});
      data_conn = data_conn | (r2t_conn[e] & {6{data_out[e]}});
      data_generation = data_generation | (r2t_generation[e] & data_out[e]);
      data_first_sg = data_first_sg | (r2t_first_sg[e] & {8{data_out[e]}});
      data_resume_sg = data_resume_sg | (r2t_resume_sg[e] & {8{data_out[e]}});
      data_resume_base = data_resume_base | (r2t_resume_base[e] & {32{data_out[e]}});
      data_hdigest = data_hdigest | (r2t_hdigest[e] & data_out[e]);
      data_ddigest = data_ddigest | (r2t_ddigest[e] & data_out[e]);
      data_expstatsn = data_expstatsn | (r2t_expstatsn[e] & {32{data_out[e]}});
      data_mrdsl = data_mrdsl | (r2t_mrdsl[e] & {24{data_out[e]}});
    end
  end

  // A slot is read only into a free entry, or into the one handed out in this cycle, so that every
  // row has an entry to land in. The slot is freed once its row is captured.
  assign fetch_room = |(fetch_ask & ~fetch_busy & ~fetch_full) | (data_take & |(fetch_ask & data_out));
  assign fetch_take = r_req_valid & r_req_ready;
  assign r2t_want_d = |(task_pending & task_ask);
  assign r2t_want_c = |(data_pending & data_ask);
  assign r2t_head = head;

  // entry flags, set and cleared by the steps of each read
  logic [R2T_ENTRIES-1:0] fetch_landed;
  logic [R2T_ENTRIES-1:0] fetch_sent;
  logic [R2T_ENTRIES-1:0] data_left;
  logic [R2T_ENTRIES-1:0] task_sent;
  logic [R2T_ENTRIES-1:0] task_landed;
  logic [R2T_ENTRIES-1:0] data_sent;
  logic [R2T_ENTRIES-1:0] data_landed;

  assign fetch_sent = fetch_ask & {R2T_ENTRIES{fetch_take}};
  assign fetch_landed = fetch_fill & {R2T_ENTRIES{r_rsp_valid}};
  assign data_left = data_out & {R2T_ENTRIES{data_take}};
  assign task_sent = task_ask & {R2T_ENTRIES{r2t_go_d}};
  assign task_landed = task_fill & {R2T_ENTRIES{d_route_r2t}};
  assign data_sent = data_ask & {R2T_ENTRIES{r2t_go_c}};
  assign data_landed = data_fill & {R2T_ENTRIES{c_route_r2t}};

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      fetch_slot <= '0;
      fetch_busy <= '0;
      fetch_full <= '0;
      task_pending <= '0;
      task_full <= '0;
      data_pending <= '0;
      data_full <= '0;
      fetch_ask <= R2T_ENTRIES'(1);
      fetch_fill <= R2T_ENTRIES'(1);
      task_ask <= R2T_ENTRIES'(1);
      task_fill <= R2T_ENTRIES'(1);
      data_ask <= R2T_ENTRIES'(1);
      data_fill <= R2T_ENTRIES'(1);
      data_out <= R2T_ENTRIES'(1);
    end else begin
      fetch_busy <= (fetch_busy | fetch_sent) & ~fetch_landed;
      fetch_full <= (fetch_full | fetch_landed) & ~data_left;
      task_pending <= (task_pending | fetch_landed) & ~task_sent;
      task_full <= (task_full | fetch_landed) & ~task_landed;
      data_pending <= (data_pending | fetch_landed) & ~data_sent;
      data_full <= (data_full | fetch_landed) & ~data_landed;

      if (fetch_take) begin
        fetch_ask <= next_entry(fetch_ask);
        fetch_slot <= fetch_slot + 7'd1;
      end
      if (r_rsp_valid) begin
        fetch_fill <= next_entry(fetch_fill);
        head <= head + 7'd1;
      end
      if (r2t_go_d) begin
        task_ask <= next_entry(task_ask);
      end
      if (d_route_r2t) begin
        task_fill <= next_entry(task_fill);
      end
      if (r2t_go_c) begin
        data_ask <= next_entry(data_ask);
      end
      if (c_route_r2t) begin
        data_fill <= next_entry(data_fill);
      end
      if (data_take) begin
        data_out <= next_entry(data_out);
      end
    end
  end

  for (genvar e = 0; e < R2T_ENTRIES; e++) begin : g_r2t
    logic        row_gclk;
    logic        descriptor_gclk;
    logic        connection_gclk;
    logic [31:0] ttt;
    logic [31:0] offset;
    logic [31:0] length;
    logic [7:0]  tag;
    logic [5:0]  conn;
    logic [63:0] lun;
    logic [7:0]  first_sg;
    logic        generation;
    logic [7:0]  resume_sg;
    logic [31:0] resume_base;
    logic        hdigest;
    logic        ddigest;
    logic [23:0] mrdsl;
    logic [31:0] expstatsn;

    isoe_clock_gate u_row_gate (
      .clk(clk),
      .en(fetch_landed[e] | rst),
      .test_en(scan_en),
      .gclk(row_gclk)
    );

    always_ff @(posedge row_gclk) begin
      ttt <= r_rsp_data[R2T_TTT_LSB +: 32];
      offset <= r_rsp_data[R2T_OFFSET_LSB +: 32];
      length <= r_rsp_data[R2T_LENGTH_LSB +: 32];
      tag <= r_rsp_data[R2T_TAG_LSB +: 8];
      conn <= r_rsp_data[R2T_CONN_LSB +: 6];
    end

    isoe_clock_gate u_descriptor_gate (
      .clk(clk),
      .en(task_landed[e] | rst),
      .test_en(scan_en),
      .gclk(descriptor_gclk)
    );

    always_ff @(posedge descriptor_gclk) begin
      lun <= d_rsp_data[DESC_LUN_LSB +: 64];
      first_sg <= d_rsp_data[DESC_FIRST_SG_LSB +: 8];
      generation <= d_rsp_data[DESC_GENERATION_BIT];
      resume_sg <= d_rsp_data[DESC_TRANSMIT_SG_LSB +: 8];
      resume_base <= d_rsp_data[DESC_TRANSMIT_BASE_LSB +: 32];
    end

    isoe_clock_gate u_connection_gate (
      .clk(clk),
      .en(data_landed[e] | rst),
      .test_en(scan_en),
      .gclk(connection_gclk)
    );

    always_ff @(posedge connection_gclk) begin
      hdigest <= c_rsp_data[CONN_HDIGEST_BIT];
      ddigest <= c_rsp_data[CONN_DDIGEST_BIT];
      mrdsl <= c_rsp_data[CONN_MRDSL_LSB +: 24];
      expstatsn <= c_rsp_data[CONN_EXP_STATSN_LSB +: 32];
    end

    assign r2t_ttt[e] = ttt;
    assign r2t_offset[e] = offset;
    assign r2t_length[e] = length;
    assign r2t_tag[e] = tag;
    assign r2t_conn[e] = conn;
    assign r2t_lun[e] = lun;
    assign r2t_first_sg[e] = first_sg;
    assign r2t_generation[e] = generation;
    assign r2t_resume_sg[e] = resume_sg;
    assign r2t_resume_base[e] = resume_base;
    assign r2t_hdigest[e] = hdigest;
    assign r2t_ddigest[e] = ddigest;
    assign r2t_mrdsl[e] = mrdsl;
    assign r2t_expstatsn[e] = expstatsn;
  end

  // The hand-out entry is looked at one cycle ahead: once it is complete, its walk start is sized and
  // it is offered from the next cycle on, so an entry is handed out at most every second cycle.
  assign r2t_complete = fetch_full & ~task_full & ~data_full;
  assign data_complete = |(r2t_complete & data_out);
  assign data_load = data_complete & ~data_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_ready <= 1'b0;
    end else begin
      data_ready <= data_load | (data_ready & ~data_take);
    end
  end

  // The burst starts its walk at the SG entry where an earlier job of the task ended, when that entry
  // starts at or before the R2T's offset, and otherwise at the first entry.
  assign data_resume_span = {1'b0, data_offset} - {1'b0, data_resume_base};
  assign data_resume_fits = (data_resume_base != 32'd0) & ~data_resume_span[32];

  isoe_clock_gate u_data_gate (
    .clk(clk),
    .en(data_load | rst),
    .test_en(scan_en),
    .gclk(data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_start_sg <= data_resume_fits ? data_resume_sg : data_first_sg;
    data_span <= data_resume_fits ? data_resume_span[31:0] : data_offset;
  end

  // An R2T whose task has ended is cancelled and later dropped at hand-out, like one of a disabled
  // connection. The tag of every stored slot is kept here, so that a cancel from the completion unit
  // marks the slots and entries of its task. The descriptor read compares the R2T's connection with
  // the descriptor's, which catches a tag that was freed and given to another connection while the
  // R2T waited, and the status-taken bit, which catches a status that is on its way to the completion
  // unit. The connection row is read from the R2T's own connection id, at the same time as the
  // descriptor. Every job handed out has passed that compare, so it has read its task's own row.
  logic [7:0]  slot_tag [64];
  logic [63:0] slot_cancel;
  logic [5:0]  post_slot;
  logic        slot_cancel_now;

  assign post_slot = r2t_tail[5:0] - 6'd1;
  assign slot_cancel_now = slot_cancel[head[5:0]] | (cancel_valid_q & (slot_tag[head[5:0]] == cancel_tag_q));
  assign task_stale = (d_rsp_data[DESC_CONN_LSB +: 6] != task_r2t_conn) | d_rsp_data[DESC_STATUS_TAKEN_BIT];

  for (genvar e = 0; e < R2T_ENTRIES; e++) begin : g_r2t_cancel
    assign r2t_cancel_now[e] = r2t_cancel[e] | (cancel_valid_q & (r2t_tag[e] == cancel_tag_q));
  end

  always_ff @(posedge clk) begin
    if (r2t_post_valid) begin
      slot_tag[post_slot] <= r2t_post_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cancel <= '0;
      r2t_cancel <= '0;
    end else begin
      for (int slot = 0; slot < 64; slot++) begin
        if (cancel_valid_q && (slot_tag[slot] == cancel_tag_q)) begin
          slot_cancel[slot] <= 1'b1;
        end
      end
      if (r2t_post_valid) begin
        slot_cancel[post_slot] <= cancel_valid_q && (r2t_post_tag == cancel_tag_q);
      end

      for (int e = 0; e < R2T_ENTRIES; e++) begin
        if (fetch_landed[e]) begin
          r2t_cancel[e] <= slot_cancel_now;
        end else if (task_landed[e]) begin
          r2t_cancel[e] <= r2t_cancel_now[e] | task_stale;
        end else begin
          r2t_cancel[e] <= r2t_cancel_now[e];
        end
      end
    end
  end

  // NOP-Out: the CmdSN is the head's (next CmdSN minus pending count) and is not advanced
  logic        nop_full;
  logic        nop_pending;
  logic        nop_answered;
  logic        nop_ready_job;
  logic        nop_take;
  logic        nop_accept;
  logic        nop_gclk;
  logic        nop_rsp_gclk;
  logic [5:0]  nop_conn_q;
  logic [31:0] nop_ttt_q;
  logic [63:0] nop_lun_q;
  logic        nop_hdigest;
  logic        nop_ddigest;
  logic [31:0] nop_cmdsn;
  logic [8:0]  nop_count;
  logic [31:0] nop_expstatsn;

  assign nop_ready = ~nop_full & ~rst;
  assign nop_accept = nop_valid & ~nop_full;
  assign nop_want_c = nop_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      nop_full <= 1'b0;
      nop_pending <= 1'b0;
      nop_answered <= 1'b0;
      nop_ready_job <= 1'b0;
    end else begin
      if (nop_accept) begin
        nop_full <= 1'b1;
        nop_pending <= 1'b1;
      end else if (nop_take) begin
        nop_full <= 1'b0;
        nop_ready_job <= 1'b0;
      end
      if (nop_go_c) begin
        nop_pending <= 1'b0;
      end
      nop_answered <= c_route_nop;
      if (nop_answered) begin
        nop_ready_job <= 1'b1;
      end
    end
  end

  isoe_clock_gate u_nop_gate (
    .clk(clk),
    .en(nop_accept | rst),
    .test_en(scan_en),
    .gclk(nop_gclk)
  );

  always_ff @(posedge nop_gclk) begin
    nop_conn_q <= nop_conn;
    nop_ttt_q <= nop_ttt;
    nop_lun_q <= nop_lun;
  end

  isoe_clock_gate u_nop_rsp_gate (
    .clk(clk),
    .en(c_route_nop | nop_answered | rst),
    .test_en(scan_en),
    .gclk(nop_rsp_gclk)
  );

  always_ff @(posedge nop_rsp_gclk) begin
    if (c_route_nop) begin
      nop_hdigest <= c_rsp_data[CONN_HDIGEST_BIT];
      nop_ddigest <= c_rsp_data[CONN_DDIGEST_BIT];
      nop_cmdsn <= c_rsp_data[CONN_NEXT_CMDSN_LSB +: 32];
      nop_count <= c_rsp_data[CONN_COUNT_LSB +: 9];
      nop_expstatsn <= c_rsp_data[CONN_EXP_STATSN_LSB +: 32];
    end else begin
      nop_cmdsn <= nop_cmdsn - {23'd0, nop_count};
    end
  end

  // job hand-out, NOP-Out before Data-Out before new commands, builders strictly in turn
  logic [BUILDERS-1:0] builder_turn;
  logic [BUILDERS-1:0] job_valid;
  logic [BUILDERS-1:0] job_ready;
  logic                offer_nop;
  logic                offer_data;
  logic                offer_cmd;
  logic                offer;
  logic                drop_nop;
  logic                drop_data;
  logic                drop_cmd;
  logic                job_take;
  logic [5:0]          offer_conn;
  logic                nop_enabled;
  logic                data_enabled;
  logic                cmd_enabled;

  // Enable bits are looked up one cycle ahead. A job whose connection is disabled is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      nop_enabled <= 1'b0;
      data_enabled <= 1'b0;
      cmd_enabled <= 1'b0;
    end else begin
      nop_enabled <= conn_enable[nop_conn_q];
      data_enabled <= conn_enable[data_conn] & (data_length != '0) & ~data_cancel_now;
      cmd_enabled <= conn_enable[cmd_conn];
    end
  end

  // A job that is dropped goes at once, whatever else waits for a builder, because a raised exception
  // may wait for it and the builders for that exception.
  assign drop_nop = nop_ready_job & ~nop_enabled;
  assign drop_data = data_ready & ~data_enabled;
  assign drop_cmd = (cmd_state == CMD_READY) & ~cmd_enabled;
  assign offer_nop = nop_ready_job & nop_enabled;
  assign offer_data = ~offer_nop & data_ready & data_enabled;
  assign offer_cmd = ~offer_nop & ~offer_data & (cmd_state == CMD_READY) & cmd_enabled;
  assign offer = offer_nop | offer_data | offer_cmd;
  assign offer_conn = offer_nop ? nop_conn_q : (offer_data ? data_conn : cmd_conn);
  assign job_valid = builder_turn & {BUILDERS{offer}};
  assign job_take = |(job_valid & job_ready);
  assign nop_take = (offer_nop & job_take) | drop_nop;
  assign data_take = (offer_data & job_take) | drop_data;
  assign cmd_take = (offer_cmd & job_take) | drop_cmd;

  always_ff @(posedge clk) begin
    if (rst) begin
      builder_turn <= BUILDERS'(1);
    end else if (job_take) begin
      builder_turn <= (builder_turn << 1) | (builder_turn >> (BUILDERS - 1));
    end
  end

  // broadcast job fields
  logic [1:0]   job_kind;
  logic         job_hdigest;
  logic         job_ddigest;
  logic [7:0]   job_tag;
  logic         job_generation;
  logic [63:0]  job_lun;
  logic [31:0]  job_ttt;
  logic [31:0]  job_cmdsn;
  logic [31:0]  job_expstatsn;
  logic [7:0]   job_first_sg;
  logic [31:0]  job_offset;
  logic [31:0]  job_span;
  logic [31:0]  job_burst_len;
  logic [23:0]  job_mrdsl;

  always_comb begin
    if (offer_nop) begin
      job_kind = JOB_NOP;
      job_hdigest = nop_hdigest;
      job_ddigest = nop_ddigest;
      job_tag = cmd_tag;
      job_generation = cmd_generation;
      job_lun = nop_lun_q;
      job_ttt = nop_ttt_q;
      job_cmdsn = nop_cmdsn;
      job_expstatsn = nop_expstatsn;
      job_first_sg = cmd_first_sg;
      job_burst_len = '0;
      job_mrdsl = cmd_mrdsl;
    end else if (offer_data) begin
      job_kind = JOB_DATA;
      job_hdigest = data_hdigest;
      job_ddigest = data_ddigest;
      job_tag = data_tag;
      job_generation = data_generation;
      job_lun = data_lun;
      job_ttt = data_ttt;
      job_cmdsn = cmd_cmdsn;
      job_expstatsn = data_expstatsn;
      job_first_sg = data_start_sg;
      job_burst_len = data_length;
      job_mrdsl = data_mrdsl;
    end else begin
      job_kind = JOB_COMMAND;
      job_hdigest = cmd_hdigest;
      job_ddigest = cmd_ddigest;
      job_tag = cmd_tag;
      job_generation = cmd_generation;
      job_lun = cmd_lun;
      job_ttt = data_ttt;
      job_cmdsn = cmd_cmdsn;
      job_expstatsn = cmd_expstatsn;
      job_first_sg = cmd_first_sg;
      job_burst_len = cmd_burst_len;
      job_mrdsl = cmd_mrdsl;
    end
  end

  assign job_offset = offer_data ? data_offset : '0;
  assign job_span = offer_data ? data_span : '0;

  // builders, PDU merge and read arbiter
  logic [BUILDERS-1:0]     builder_rd_valid;
  logic [BUILDERS-1:0]     builder_rd_ready;
  logic [64*BUILDERS-1:0]  builder_rd_addr;
  logic [24*BUILDERS-1:0]  builder_rd_len;
  logic [BUILDERS-1:0]     builder_rd_end;
  logic [BUILDERS-1:0]     builder_pdu_valid;
  logic [BUILDERS-1:0]     builder_pdu_ready;
  logic [384*BUILDERS-1:0] builder_pdu_header;
  logic [6*BUILDERS-1:0]   builder_pdu_conn;
  logic [BUILDERS-1:0]     builder_pdu_hdigest;
  logic [BUILDERS-1:0]     builder_pdu_ddigest;
  logic [24*BUILDERS-1:0]  builder_pdu_data_len;
  logic [BUILDERS-1:0]     builder_pdu_last;
  logic [BUILDERS-1:0]     builder_pdu_empty;
  logic [8*BUILDERS-1:0]   builder_pdu_tag;
  logic [BUILDERS-1:0]     builder_pdu_task;
  logic [BUILDERS-1:0]     builder_done_valid;
  logic [BUILDERS-1:0]     builder_done_ready;
  logic [BUILDERS-1:0]     builder_done_exc;
  logic [8*BUILDERS-1:0]   builder_done_tag;
  logic [BUILDERS-1:0]     builder_done_generation;
  logic [6*BUILDERS-1:0]   builder_done_conn;
  logic [32*BUILDERS-1:0]  builder_done_bytes;
  logic [16*BUILDERS-1:0]  builder_done_host_id;
  logic [8*BUILDERS-1:0]   builder_done_sg;
  logic [32*BUILDERS-1:0]  builder_done_base;
  logic [BUILDERS-1:0]     builder_done_moved;
  logic [BUILDERS-1:0]     builder_idle;
  logic                    merge_idle;
  logic                    read_idle;

  for (genvar k = 0; k < BUILDERS; k++) begin : g_builder
    isoe_tx_builder u_builder (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .job_valid(job_valid[k]),
      .job_ready(job_ready[k]),
      .job_kind(job_kind),
      .job_conn(offer_conn),
      .job_hdigest(job_hdigest),
      .job_ddigest(job_ddigest),
      .job_tag(job_tag),
      .job_generation(job_generation),
      .job_lun(job_lun),
      .job_explen(cmd_explen),
      .job_ttt(job_ttt),
      .job_cmdsn(job_cmdsn),
      .job_expstatsn(job_expstatsn),
      .job_cdb(cmd_cdb),
      .job_read(cmd_read),
      .job_write(cmd_write),
      .job_attr(cmd_attr),
      .job_first_sg(job_first_sg),
      .job_offset(job_offset),
      .job_span(job_span),
      .job_imm_len(cmd_imm_len),
      .job_burst_len(job_burst_len),
      .job_mrdsl(job_mrdsl),
      .sg_req_valid(s_req_valid[k]),
      .sg_req_ready(s_req_ready[k]),
      .sg_req_addr(s_req_addr[8*k +: 8]),
      .sg_rsp_valid(s_rsp_valid[k]),
      .sg_rsp_data(s_rsp_data),
      .rd_valid(builder_rd_valid[k]),
      .rd_ready(builder_rd_ready[k]),
      .rd_addr(builder_rd_addr[64*k +: 64]),
      .rd_len(builder_rd_len[24*k +: 24]),
      .rd_end(builder_rd_end[k]),
      .pdu_valid(builder_pdu_valid[k]),
      .pdu_ready(builder_pdu_ready[k]),
      .pdu_header(builder_pdu_header[384*k +: 384]),
      .pdu_conn(builder_pdu_conn[6*k +: 6]),
      .pdu_hdigest(builder_pdu_hdigest[k]),
      .pdu_ddigest(builder_pdu_ddigest[k]),
      .pdu_data_len(builder_pdu_data_len[24*k +: 24]),
      .pdu_last(builder_pdu_last[k]),
      .pdu_empty(builder_pdu_empty[k]),
      .pdu_tag(builder_pdu_tag[8*k +: 8]),
      .pdu_task(builder_pdu_task[k]),
      .done_valid(builder_done_valid[k]),
      .done_ready(builder_done_ready[k]),
      .done_exc(builder_done_exc[k]),
      .done_tag(builder_done_tag[8*k +: 8]),
      .done_generation(builder_done_generation[k]),
      .done_conn(builder_done_conn[6*k +: 6]),
      .done_bytes(builder_done_bytes[32*k +: 32]),
      .done_host_id(builder_done_host_id[16*k +: 16]),
      .done_sg(builder_done_sg[8*k +: 8]),
      .done_base(builder_done_base[32*k +: 32]),
      .done_moved(builder_done_moved[k]),
      .idle(builder_idle[k])
    );

    assign s_req_op[4*k +: 4] = DAU_READ;
    assign s_req_word[3*k +: 3] = '0;
    assign s_req_data[128*k +: 128] = '0;
    assign s_req_mask[128*k +: 128] = '0;
  end

  isoe_tx_pdu_merge #(
    .BUILDERS(BUILDERS)
  ) u_merge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(builder_pdu_valid),
    .in_ready(builder_pdu_ready),
    .in_header(builder_pdu_header),
    .in_conn(builder_pdu_conn),
    .in_hdigest(builder_pdu_hdigest),
    .in_ddigest(builder_pdu_ddigest),
    .in_data_len(builder_pdu_data_len),
    .in_last(builder_pdu_last),
    .in_empty(builder_pdu_empty),
    .in_tag(builder_pdu_tag),
    .in_task(builder_pdu_task),
    .pdu_valid(pdu_valid),
    .pdu_ready(pdu_ready),
    .pdu_header(pdu_header),
    .pdu_conn(pdu_conn),
    .pdu_hdigest(pdu_hdigest),
    .pdu_ddigest(pdu_ddigest),
    .pdu_data_len(pdu_data_len),
    .pdu_tag(pdu_tag),
    .pdu_task(pdu_task),
    .idle(merge_idle)
  );

  logic [8*TX_READ_TAGS-1:0] read_tags;
  logic [TX_READ_TAGS-1:0]   read_valid;

  isoe_tx_read_arbiter #(
    .BUILDERS(BUILDERS),
    .READ_TAGS(TX_READ_TAGS)
  ) u_read (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_valid(builder_rd_valid),
    .rd_ready(builder_rd_ready),
    .rd_addr(builder_rd_addr),
    .rd_len(builder_rd_len),
    .rd_end(builder_rd_end),
    .rd_tag(builder_done_tag),
    .rd_done(rd_done),
    .dma_rd_req_valid(dma_rd_req_valid),
    .dma_rd_req_ready(dma_rd_req_ready),
    .dma_rd_req_addr(dma_rd_req_addr),
    .dma_rd_req_len(dma_rd_req_len),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_len(seg_len),
    .read_tags(read_tags),
    .read_valid(read_valid),
    .idle(read_idle)
  );

  // Finished jobs add their bytes to descriptor word 0, and a job whose walk moved past its start entry
  // writes the entry it ended in, unless that is the first. An early end of the SG list becomes an
  // exception completion instead, which reports the old word 0 returned by the ADD plus this job's bytes.
  typedef enum logic [2:0] {
    DONE_IDLE,
    DONE_ADD,
    DONE_SAVE,
    DONE_WAIT,
    DONE_SUM,
    DONE_RAISE
  } done_state_t;

  done_state_t         done_state;
  logic [BUILDERS-1:0] done_pick;
  logic                done_accept;
  logic                done_gclk;
  logic                done_exc;
  logic [7:0]          done_tag;
  logic                done_generation;
  logic [5:0]          done_conn;
  logic [31:0]         done_bytes;
  logic [15:0]         done_host_id;
  logic [7:0]          done_sg;
  logic [31:0]         done_base;
  logic                done_save;
  logic [31:0]         done_select_bytes;
  logic [7:0]          done_select_tag;
  logic                done_select_generation;
  logic [5:0]          done_select_conn;
  logic [15:0]         done_select_host_id;
  logic                done_select_exc;
  logic [7:0]          done_select_sg;
  logic [31:0]         done_select_base;
  logic                done_select_moved;
  logic                exc_gclk;
  logic [31:0]         exc_total;
  logic                txexc_pending;
  logic                exc_pulse;

  // A builder whose task has ended, by a completion taken while the builder waited to report, reports
  // past the done stage, which may hold a raised exception that waits for that builder. Its bytes are
  // not added, and an SG-list end is counted and disables the connection but gives no completion.
  logic [BUILDERS-1:0] builder_cancel;
  logic [BUILDERS-1:0] usual_done;
  logic [BUILDERS-1:0] cancel_pick;
  logic                late_exc;
  logic [5:0]          late_conn;
  logic                cancel_exc;
  logic [5:0]          cancel_conn;

  always_ff @(posedge clk) begin
    for (int k = 0; k < BUILDERS; k++) begin
      if (rst || builder_idle[k]) begin
        builder_cancel[k] <= 1'b0;
      end else if (cancel_valid_q && (builder_done_tag[8*k +: 8] == cancel_tag_q)) begin
        builder_cancel[k] <= 1'b1;
      end
    end
  end

  assign usual_done = builder_done_valid & ~builder_cancel;

  // One cancelled report a cycle, never in the cycle whose edge raises an exception pulse of the done
  // stage, so that the error counter sees every SG-list end.
  always_comb begin
    cancel_pick = '0;
    cancel_exc = 1'b0;
    cancel_conn = '0;
    for (int k = BUILDERS - 1; k >= 0; k--) begin
      if (builder_done_valid[k] && builder_cancel[k] && (done_state != DONE_SUM)) begin
        cancel_pick = '0;
        cancel_pick[k] = 1'b1;
        cancel_exc = builder_done_exc[k];
        cancel_conn = builder_done_conn[6*k +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_exc <= 1'b0;
    end else begin
      late_exc <= cancel_exc;
    end
    late_conn <= cancel_conn;
  end

  always_comb begin
    done_pick = '0;
    for (int k = BUILDERS - 1; k >= 0; k--) begin
      if (usual_done[k]) begin
        done_pick = '0;
        done_pick[k] = 1'b1;
      end
    end
  end

  always_comb begin
    done_select_bytes = '0;
    done_select_tag = '0;
    done_select_generation = 1'b0;
    done_select_conn = '0;
    done_select_host_id = '0;
    done_select_exc = 1'b0;
    done_select_sg = '0;
    done_select_base = '0;
    done_select_moved = 1'b0;
    for (int k = 0; k < BUILDERS; k++) begin
      if (done_pick[k]) begin
        done_select_sg = done_select_sg | builder_done_sg[8*k +: 8];
        done_select_base = done_select_base | builder_done_base[32*k +: 32];
        done_select_moved = done_select_moved | builder_done_moved[k];
        done_select_bytes = done_select_bytes | builder_done_bytes[32*k +: 32];
        done_select_tag = done_select_tag | builder_done_tag[8*k +: 8];
        done_select_generation = done_select_generation | builder_done_generation[k];
        done_select_conn = done_select_conn | builder_done_conn[6*k +: 6];
        done_select_host_id = done_select_host_id | builder_done_host_id[16*k +: 16];
        done_select_exc = done_select_exc | builder_done_exc[k];
      end
    end
  end

  assign done_accept = (done_state == DONE_IDLE) & |usual_done;
  assign builder_done_ready = (done_pick & {BUILDERS{done_state == DONE_IDLE}}) | cancel_pick;
  assign add_want_d = done_state == DONE_ADD;
  assign save_want_d = done_state == DONE_SAVE;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_state <= DONE_IDLE;
      txexc_pending <= 1'b0;
      exc_pulse <= 1'b0;
    end else begin
      exc_pulse <= 1'b0;
      case (done_state)
        DONE_IDLE: begin
          if (done_accept) begin
            done_state <= DONE_ADD;
          end
        end
        DONE_ADD: begin
          if (add_go_d && done_exc) begin
            done_state <= DONE_WAIT;
          end else if (add_go_d && done_save) begin
            done_state <= DONE_SAVE;
          end else if (add_go_d) begin
            done_state <= DONE_IDLE;
          end
        end
        DONE_SAVE: begin
          if (save_go_d) begin
            done_state <= DONE_IDLE;
          end
        end
        DONE_WAIT: begin
          if (d_route_exc) begin
            done_state <= DONE_SUM;
          end
        end
        DONE_SUM: begin
          txexc_pending <= 1'b1;
          exc_pulse <= 1'b1;
          done_state <= DONE_RAISE;
        end
        DONE_RAISE: begin
          if (txexc_ready) begin
            txexc_pending <= 1'b0;
            done_state <= DONE_IDLE;
          end
        end
        default: begin
          done_state <= DONE_IDLE;
        end
      endcase
    end
  end

  isoe_clock_gate u_done_gate (
    .clk(clk),
    .en(done_accept | rst),
    .test_en(scan_en),
    .gclk(done_gclk)
  );

  always_ff @(posedge done_gclk) begin
    done_exc <= done_select_exc;
    done_tag <= done_select_tag;
    done_generation <= done_select_generation;
    done_conn <= done_select_conn;
    done_bytes <= done_select_bytes;
    done_host_id <= done_select_host_id;
    done_sg <= done_select_sg;
    done_base <= done_select_base;
    done_save <= done_select_moved & (done_select_base != 32'd0);
  end

  // old word 0 first, the sum one cycle later
  isoe_clock_gate u_exc_gate (
    .clk(clk),
    .en(d_route_exc | (done_state == DONE_SUM) | rst),
    .test_en(scan_en),
    .gclk(exc_gclk)
  );

  always_ff @(posedge exc_gclk) begin
    if (d_route_exc) begin
      exc_total <= d_rsp_data[DESC_SENT_LSB +: 32];
    end else begin
      exc_total <= exc_total + done_bytes;
    end
  end

  assign txexc_valid = txexc_pending;
  assign txexc_data = {exc_total, 32'd0, 6'd0, 1'b0, 1'b0, EXC_SG_END, 8'd0, 8'd0, CPL_EXCEPTION, done_conn, done_tag, done_host_id};
  assign txexc_generation = done_generation;
  assign exc_event_valid = exc_pulse | late_exc;
  assign exc_event_code = EXC_SG_END;
  assign conn_disable_valid = exc_pulse | late_exc;
  assign conn_disable_conn = exc_pulse ? done_conn : late_conn;

  // descriptor port, requests straight from the engines' flops
  logic [1:0] d_route [ROUTE_DEPTH];
  logic [1:0] d_route_write;
  logic [1:0] d_route_read;
  logic [2:0] d_route_count;
  logic [1:0] d_route_code;
  logic       d_take;

  assign d_req_valid = (d_route_count != 3'(ROUTE_DEPTH)) & (add_want_d | save_want_d | init_want_d | pop_want_d | r2t_want_d);
  assign d_take = d_req_valid & d_req_ready;
  assign add_go_d = d_take & add_want_d;
  assign save_go_d = d_take & save_want_d;
  assign init_go_d = d_take & ~add_want_d & ~save_want_d & init_want_d;
  assign pop_go_d = d_take & ~add_want_d & ~save_want_d & ~init_want_d & pop_want_d;
  assign r2t_go_d = d_take & ~add_want_d & ~save_want_d & ~init_want_d & ~pop_want_d & r2t_want_d;

  always_comb begin
    if (add_want_d) begin
      d_req_op = DAU_ADD;
      d_req_addr = done_tag;
      d_route_code = done_exc ? D_ROUTE_EXC : D_ROUTE_DROP;
    end else if (save_want_d) begin
      d_req_op = DAU_WRITE;
      d_req_addr = done_tag;
      d_route_code = D_ROUTE_DROP;
    end else if (init_want_d) begin
      d_req_op = DAU_WRITE;
      d_req_addr = cmd_tag;
      d_route_code = D_ROUTE_DROP;
    end else if (pop_want_d) begin
      d_req_op = DAU_READ;
      d_req_addr = pop_head;
      d_route_code = D_ROUTE_POP;
    end else begin
      d_req_op = DAU_READ;
      d_req_addr = task_tag;
      d_route_code = D_ROUTE_R2T;
    end
  end

  always_comb begin
    d_req_data = BUILT_DATA;
    d_req_mask = '0;
    if (add_want_d) begin
      d_req_data = {224'd0, done_bytes};
    end else if (save_want_d) begin
      d_req_data = '0;
      d_req_data[DESC_TRANSMIT_SG_LSB +: 8] = done_sg;
      d_req_data[DESC_TRANSMIT_BASE_LSB +: 32] = done_base;
      d_req_mask[DESC_TRANSMIT_SG_LSB +: 8] = 8'hff;
      d_req_mask[DESC_TRANSMIT_BASE_LSB +: 32] = 32'hffff_ffff;
    end else if (init_want_d) begin
      d_req_mask = BUILT_MASK;
    end
  end

  assign d_req_word = 3'(DESC_SENT_LSB / 32);

  always_ff @(posedge clk) begin
    if (rst) begin
      d_route_write <= '0;
      d_route_read <= '0;
      d_route_count <= '0;
    end else begin
      if (d_take) begin
        d_route_write <= d_route_write + 2'd1;
      end
      if (d_rsp_valid) begin
        d_route_read <= d_route_read + 2'd1;
      end
      if (d_take & ~d_rsp_valid) begin
        d_route_count <= d_route_count + 3'd1;
      end else if (d_rsp_valid & ~d_take) begin
        d_route_count <= d_route_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d_take) begin
      d_route[d_route_write] <= d_route_code;
    end
  end

  assign d_route_pop = d_rsp_valid & (d_route[d_route_read] == D_ROUTE_POP);
  assign d_route_r2t = d_rsp_valid & (d_route[d_route_read] == D_ROUTE_R2T);
  assign d_route_exc = d_rsp_valid & (d_route[d_route_read] == D_ROUTE_EXC);

  // connection port
  logic [1:0] c_route [ROUTE_DEPTH];
  logic [1:0] c_route_write;
  logic [1:0] c_route_read;
  logic [2:0] c_route_count;
  logic [1:0] c_route_code;
  logic       c_take;

  assign c_req_valid = (c_route_count != 3'(ROUTE_DEPTH)) & (pop_want_c | nop_want_c | r2t_want_c);
  assign c_take = c_req_valid & c_req_ready;
  assign pop_go_c = c_take & pop_want_c;
  assign nop_go_c = c_take & ~pop_want_c & nop_want_c;
  assign r2t_go_c = c_take & ~pop_want_c & ~nop_want_c & r2t_want_c;

  always_comb begin
    if (pop_want_c) begin
      c_req_op = (pop_state == POP_POP) ? DAU_POP : DAU_READ;
      c_req_addr = pop_conn;
      c_route_code = C_ROUTE_POP;
    end else if (nop_want_c) begin
      c_req_op = DAU_READ;
      c_req_addr = nop_conn_q;
      c_route_code = C_ROUTE_NOP;
    end else begin
      c_req_op = DAU_READ;
      c_req_addr = data_read_conn;
      c_route_code = C_ROUTE_R2T;
    end
  end

  assign c_req_word = '0;
  assign c_req_data = {239'd0, pop_link_valid, pop_link, pop_head};
  assign c_req_mask = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_route_write <= '0;
      c_route_read <= '0;
      c_route_count <= '0;
    end else begin
      if (c_take) begin
        c_route_write <= c_route_write + 2'd1;
      end
      if (c_rsp_valid) begin
        c_route_read <= c_route_read + 2'd1;
      end
      if (c_take & ~c_rsp_valid) begin
        c_route_count <= c_route_count + 3'd1;
      end else if (c_rsp_valid & ~c_take) begin
        c_route_count <= c_route_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_take) begin
      c_route[c_route_write] <= c_route_code;
    end
  end

  assign c_route_pop = c_rsp_valid & (c_route[c_route_read] == C_ROUTE_POP);
  assign c_route_r2t = c_rsp_valid & (c_route[c_route_read] == C_ROUTE_R2T);
  assign c_route_nop = c_rsp_valid & (c_route[c_route_read] == C_ROUTE_NOP);

  // R2T port
  assign r_req_valid = fetch_room & (fetch_slot != r2t_tail);
  assign r_req_op = DAU_READ;
  assign r_req_addr = fetch_slot[5:0];
  assign r_req_word = '0;
  assign r_req_data = '0;
  assign r_req_mask = '0;

  // Tags of the jobs from the R2T and command stages to the end of their descriptor updates, of the
  // host reads whose data is still on its way and of the PDUs in the merge register. The completion
  // unit posts no completion of a task listed here and holds its free, so a job never walks the SG list
  // or adds to word 0 of a task that was freed and allocated again, and the host never reuses a buffer
  // that is still being read. A raised SG-list end is not listed, because its completion would
  // otherwise wait for itself.
  logic [23:0] r2t_listed_tags;
  logic [2:0]  r2t_listed;

  always_comb begin
    r2t_listed_tags = '0;
    r2t_listed = '0;
    for (int e = 0; e < R2T_ENTRIES; e++) begin
      r2t_listed_tags[8*e +: 8] = r2t_tag[e];
      r2t_listed[e] = fetch_full[e];
    end
  end

  assign flight_tags[39:0] = {done_tag, r2t_listed_tags, cmd_tag};
  assign flight_valid[4:0] = {(done_state != DONE_IDLE) & (done_state != DONE_RAISE), r2t_listed, ~cmd_empty};

  for (genvar k = 0; k < BUILDERS; k++) begin : g_flight
    assign flight_tags[40 + 8*k +: 8] = builder_done_tag[8*k +: 8];
    assign flight_valid[5 + k] = ~builder_idle[k];
  end

  assign flight_tags[8*(BUILDERS+5) +: 8*TX_READ_TAGS] = read_tags;
  assign flight_valid[BUILDERS+5 +: TX_READ_TAGS] = read_valid;

  // An ADD or position write stays listed until the DAU grants it, so that a descriptor read that
  // the completion unit issues after its hold returns the final bytes sent.
  logic       update_waiting;
  logic [7:0] update_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_waiting <= 1'b0;
    end else begin
      update_waiting <= add_go_d | save_go_d | (update_waiting & ~d_req_ready);
    end
    if (add_go_d | save_go_d) begin
      update_tag <= done_tag;
    end
  end

  // merge register, which the transmit stream's own list takes over
  assign flight_tags[8*(BUILDERS+5+TX_READ_TAGS) +: 16] = {pdu_tag, update_tag};
  assign flight_valid[BUILDERS+5+TX_READ_TAGS +: 2] = {pdu_valid & pdu_task, update_waiting};

  // A raised exception does not wait for a builder that only waits to report, because that report
  // waits for the done stage, which holds the exception.
  assign flight_late = {2'd0, {TX_READ_TAGS{1'b0}}, builder_done_valid, 5'd0};

  // idle when no job is between the lists, the R2T table or a ping and the stream
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_idle <= 1'b0;
    end else begin
      tx_idle <= (pop_state == POP_IDLE) & cmd_empty & (head == r2t_tail) & ~|fetch_full & ~|fetch_busy
               & ~nop_full & (done_state == DONE_IDLE)
               & (d_route_count == '0) & (c_route_count == '0)
               & (&builder_idle) & merge_idle & read_idle;
    end
  end

endmodule

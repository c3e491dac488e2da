// We take one PDU per packet from the TOE, capture its BHS in the first three beats and push the beats after
// it into a FIFO, which holds the data while the connection and descriptor rows are read. The check stage
// compares the header with those rows, updates them through the DAU and hands each PDU to the data stage,
// which checks the data digest and realigns placed data. Place entries, NOP-Out requests, R2T posts and
// exception events leave in PDU order, each only once every earlier PDU has passed its data check.
module isoe_rx_parser
  import isoe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tcp_rx_tvalid,
  output logic         tcp_rx_tready,
  input  logic [127:0] tcp_rx_tdata,
  input  logic [15:0]  tcp_rx_tkeep,
  input  logic         tcp_rx_tlast,
  input  logic [5:0]   tcp_rx_tid,

  input  logic [63:0]  conn_enable,
  input  logic [255:0] tag_allocated,
  input  logic         intake_hold,

  output logic         d_req_valid,
  input  logic         d_req_ready,
  output logic [3:0]   d_req_op,
  output logic [7:0]   d_req_addr,
  output logic [2:0]   d_req_word,
  output logic [255:0] d_req_data,
  output logic [255:0] d_req_mask,
  input  logic         d_rsp_valid,
  input  logic [255:0] d_rsp_data,

  output logic         c_req_valid,
  input  logic         c_req_ready,
  output logic [3:0]   c_req_op,
  output logic [5:0]   c_req_addr,
  output logic [2:0]   c_req_word,
  output logic [255:0] c_req_data,
  output logic [255:0] c_req_mask,
  input  logic         c_rsp_valid,
  input  logic [255:0] c_rsp_data,

  output logic         r_req_valid,
  input  logic         r_req_ready,
  output logic [3:0]   r_req_op,
  output logic [5:0]   r_req_addr,
  output logic [127:0] r_req_data,
  output logic [127:0] r_req_mask,

  output logic         pc_valid,
  input  logic         pc_ready,
  output logic [1:0]   pc_kind,
  output logic [7:0]   pc_tag,
  output logic [5:0]   pc_conn,
  output logic [7:0]   pc_first_sg,
  output logic [7:0]   pc_start_sg,
  output logic [31:0]  pc_start_base,
  output logic [31:0]  pc_offset,
  output logic [23:0]  pc_len,
  output logic [7:0]   pc_response,
  output logic [7:0]   pc_status,
  output logic [7:0]   pc_exc,
  output logic         pc_overflow,
  output logic         pc_underflow,
  output logic [31:0]  pc_residual,
  output logic [31:0]  pc_total,
  output logic         pc_write,
  output logic         pc_generation,
  output logic         pc_held,
  output logic         pc_granted,

  output logic         pd_valid,
  input  logic         pd_ready,
  output logic [127:0] pd_data,
  output logic         pd_last,
  output logic         pd_error,

  output logic         hint_valid,
  output logic [7:0]   hint_tag,
  output logic [7:0]   hint_start_sg,

  output logic         win_valid,
  output logic [5:0]   win_conn,
  output logic         r2t_post_valid,
  output logic [7:0]   r2t_post_tag,
  output logic [6:0]   r2t_tail,
  input  logic [6:0]   r2t_head,
  output logic         nop_valid,
  input  logic         nop_ready,
  output logic [5:0]   nop_conn,
  output logic [31:0]  nop_ttt,
  output logic [63:0]  nop_lun,
  output logic         conn_disable_valid,
  output logic [5:0]   conn_disable_conn,
  output logic         exc_event_valid,
  output logic [7:0]   exc_event_code,
  output logic         rx_idle
);

  localparam logic [1:0] MODE_DROP = 2'd0;
  localparam logic [1:0] MODE_CHECK = 2'd1;
  localparam logic [1:0] MODE_PLACE = 2'd2;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_DATA_STATUS = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_EXCEPTION = 2'd3;

  localparam logic [1:0] R2T_IDLE = 2'd0;
  localparam logic [1:0] R2T_ISSUE = 2'd1;
  localparam logic [1:0] R2T_GRANT = 2'd2;

  // connection updates, lowest bit first
  localparam int C_EXP = 0;
  localparam int C_MAX = 1;
  localparam int C_STATSN = 2;

  // descriptor updates, lowest bit first
  localparam int D_TRANSFER = 0;
  localparam int D_R2TSN = 1;
  localparam int D_COUNT = 2;

  // big-endian 32-bit field at a BHS byte index
  function automatic logic [31:0] field32(input logic [383:0] bhs, input int index);
    return {bhs[8*index +: 8], bhs[8*index + 8 +: 8], bhs[8*index + 16 +: 8], bhs[8*index + 24 +: 8]};
  endfunction

  // every PDU but a NOP-In may name a live task, which an exception then ends
  function automatic logic row_opcode(input logic [5:0] opcode);
    return opcode != OP_NOP_IN;
  endfunction

  // port register
  logic         beat_valid;
  logic         beat_take;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [5:0]   beat_conn;

  // header assembly
  logic [2:0]   position;
  logic         header_beat;
  logic         hand_over;
  logic [127:0] beat0;
  logic [127:0] beat1;
  logic [5:0]   beat0_conn;
  logic         beat_stale;
  logic         beat0_stale;
  logic         beat0_row;
  logic         beat0_clock;
  logic         beat1_clock;
  logic [3:0]   end_index;

  // BHS held while H is busy
  logic         hand_take;
  logic         hold_load;
  logic         h_load;
  logic         h_from_hold;
  logic         data_head;
  logic [5:0]   hand_conn;
  logic         hand_stale;
  logic         hand_runt;
  logic         hand_c_issued;
  logic         hand_d_issued;
  logic         hand_c_skip;
  logic         hand_d_skip;
  logic         hold_valid;
  logic         hold_clock;
  logic [127:0] hold_beat2;
  logic [5:0]   hold_conn;
  logic         hold_stale;
  logic         hold_runt;
  logic         hold_ended;
  logic         hold_c_issued;
  logic         hold_d_issued;
  logic         hold_c_skip;
  logic         hold_d_skip;
  logic [32:0]  hold_hdigest;
  logic         hold_hdigest_valid;
  logic [31:0]  hold_crc;
  logic         hold_crc_valid;

  // data FIFO
  logic         fifo_push;
  logic         fifo_pop;
  logic [132:0] fifo_head;
  logic         fifo_empty;
  logic         fifo_full;

  // header CRC
  logic         header_crc_valid;
  logic [31:0]  header_crc;

  // row reads of the PDU being assembled or waiting in H
  logic         previous_valid;
  logic         previous_c_row;
  logic         previous_d_row;
  logic [5:0]   previous_conn;
  logic [7:0]   previous_tag;
  logic         previous_stale;
  logic         c_skip;
  logic         d_skip;
  logic         beat0_c_skip;
  logic         beat1_d_skip;
  logic         c_read_new;
  logic         d_read_new;
  logic         c_read_pending;
  logic [5:0]   c_read_conn;
  logic         c_read_owner_h;
  logic         c_read_allowed;
  logic         c_pick_read;
  logic         c_taken;
  logic         c_read_taken;
  logic         d_read_pending;
  logic [7:0]   d_read_tag;
  logic         d_read_owner_h;
  logic         d_read_allowed;
  logic         d_pick_read;
  logic         d_taken;
  logic         d_read_taken;
  logic         c_ungranted;
  logic         d_ungranted;

  // responses in request order
  logic [7:0]   c_kind [8];
  logic [2:0]   c_kind_write;
  logic [2:0]   c_kind_read;
  logic [3:0]   c_kind_count;
  logic [7:0]   c_kind_head;
  logic         d_kind [8];
  logic [2:0]   d_kind_write;
  logic [2:0]   d_kind_read;
  logic [3:0]   d_kind_count;
  logic         d_kind_head;
  logic         c_row_push;
  logic [97:0]  c_row;
  logic         c_row_empty;
  logic         c_row_full;
  logic         d_row_push;
  logic [202:0] d_row;
  logic         d_rsp_resume;
  logic [7:0]   d_rsp_start_sg;
  logic [31:0]  d_rsp_start_base;
  logic         d_row_empty;
  logic         d_row_full;

  // header wait stage
  logic         h_valid;
  logic         h_clock;
  logic [383:0] h_bhs;
  logic [5:0]   h_conn;
  logic         h_stale;
  logic         h_runt;
  logic         h_ended;
  logic         h_c_issued;
  logic         h_d_issued;
  logic         h_c_skip;
  logic         h_d_skip;
  logic [32:0]  h_hdigest;
  logic         h_hdigest_valid;
  logic [31:0]  h_crc;
  logic         h_crc_valid;
  logic [32:0]  h_end;
  logic [21:0]  h_words;
  logic [19:0]  h_beats;
  logic         h_window_ok;
  logic         h_go;

  // header fields
  logic [5:0]   opcode;
  logic [23:0]  dsl;
  logic [31:0]  itt;
  logic [7:0]   tag;
  logic [31:0]  statsn;
  logic [31:0]  expcmdsn;
  logic [31:0]  maxcmdsn;
  logic [31:0]  sn;
  logic [31:0]  offset;
  logic [31:0]  word44;
  logic         is_data_in;
  logic         is_r2t;
  logic         is_response;
  logic         is_nop;
  logic         is_reject;
  logic         task_pdu;

  // row fields at the check
  logic         row_hdigest;
  logic         row_ddigest;
  logic [31:0]  row_expcmdsn;
  logic [31:0]  row_maxcmdsn;
  logic [31:0]  row_expstatsn;
  logic [31:0]  row_sent;
  logic [31:0]  row_received;
  logic [31:0]  row_datasn;
  logic [15:0]  row_r2tsn;
  logic [31:0]  row_explen;
  logic [5:0]   row_conn;
  logic         row_read;
  logic         row_write;
  logic [7:0]   row_first_sg;
  logic [7:0]   row_start_sg;
  logic [31:0]  row_start_base;
  logic         row_built;
  logic         row_taken;
  logic         row_generation;
  logic         current_hdigest;
  logic         current_ddigest;
  logic [31:0]  current_expcmdsn;
  logic [31:0]  current_maxcmdsn;
  logic [31:0]  current_expstatsn;
  logic [31:0]  current_sent;
  logic [31:0]  current_received;
  logic [31:0]  current_datasn;
  logic [15:0]  current_r2tsn;
  logic [31:0]  current_explen;
  logic [5:0]   current_conn;
  logic         current_read;
  logic         current_write;
  logic [7:0]   current_first_sg;
  logic [7:0]   current_start_sg;
  logic [31:0]  current_start_base;
  logic         current_built;
  logic         current_taken;
  logic         current_generation;
  logic         live_task;
  logic         h_hint_valid;
  logic [7:0]   h_hint_tag;
  logic [7:0]   h_hint_start_sg;
  logic         k_hint;
  logic         exp_moves;
  logic         max_moves;
  logic         ddigest_present;
  logic         check_disabled;
  logic         check_ahs;
  logic         check_hdigest;
  logic         check_unknown;
  logic         check_itt;
  logic         check_statsn;
  logic         check_sequence;
  logic         check_range;

  // check stage
  logic         k_valid;
  logic         k_decided;
  logic         k_committed;
  logic         k_clock;
  logic         k_value_clock;
  logic         k_load_values;
  logic [5:0]   k_conn;
  logic [7:0]   k_tag;
  logic         k_data_in;
  logic         k_r2t;
  logic         k_response;
  logic         k_nop;
  logic         k_status_pdu;
  logic         k_disabled;
  logic         k_runt;
  logic         k_ahs;
  logic         k_hdigest_bad;
  logic         k_reject;
  logic         k_unknown;
  logic         k_itt_bad;
  logic         k_statsn_bad;
  logic         k_sequence_bad;
  logic         k_range_bad;
  logic         k_fail;
  logic         k_exp_moves;
  logic         k_max_moves;
  logic         k_window_ok;
  logic         k_c_row;
  logic         k_d_row;
  logic         k_hdigest;
  logic         k_ddigest;
  logic         k_row_ddigest;
  logic         k_ended;
  logic [21:0]  k_data_words;
  logic [21:0]  k_total_words;
  logic [19:0]  k_out_beats;
  logic         k_overflow;
  logic         k_underflow;
  logic [7:0]   k_response_code;
  logic [7:0]   k_status;
  logic [23:0]  k_dsl;
  logic [31:0]  k_ttt;
  logic [31:0]  k_offset;
  logic [31:0]  k_word44;
  logic [31:0]  k_explen;
  logic [5:0]   k_row_conn;
  logic         k_row_read;
  logic         k_row_write;
  logic [7:0]   k_first_sg;
  logic [7:0]   k_start_sg;
  logic [31:0]  k_start_base;
  logic         k_built;
  logic         k_live;
  logic         k_taken;
  logic         k_generation;
  logic [31:0]  k_sent;
  logic [31:0]  k_expcmdsn;
  logic [31:0]  k_maxcmdsn;
  logic [31:0]  k_expstatsn;
  logic [31:0]  k_received;
  logic [31:0]  k_datasn;
  logic [15:0]  k_r2tsn;
  logic [1:0]   k_mode;
  logic         k_job_done;
  logic         k_result_done;
  logic         k_result_ok;
  logic [2:0]   k_c_ops;
  logic [2:0]   k_d_ops;
  logic [2:0]   k_c_left;
  logic [2:0]   k_d_left;
  logic         k_updated;
  logic         k_c_busy;
  logic         k_d_busy;
  logic         k_c_update;
  logic         k_d_update;
  logic         k_c_taken;
  logic         k_d_taken;
  logic [3:0]   c_update_op;
  logic [2:0]   c_update_word;
  logic [255:0] d_update_mask;
  logic [3:0]   d_update_op;
  logic         k_accept;
  logic [7:0]   k_code;
  logic         k_entry;
  logic         k_event;
  logic         k_send;
  logic         k_commit;
  logic         k_enabled;
  logic         k_leaving;
  logic         k_judged;
  logic         k_kept;
  logic         k_pass;
  logic         k_discard;
  logic         k_check_failed;
  logic         k_retire;
  logic         c_granted;
  logic         d_granted;
  logic         place_valid;
  logic         place_want;
  logic [1:0]   place_kind;
  logic         place_status;
  logic         place_load;
  logic         place_clock;
  logic         nop_pending;
  logic         release_pending;
  logic [1:0]   r2t_state;
  logic         r2t_slot_free;

  // priority of the header checks
  logic [7:0]   decide_code;
  logic         decide_accept;
  logic         decide_event;

  // data stage results
  logic         job_valid;
  logic         job_ready;
  logic         result_valid;
  logic         result_ok;
  logic         result_take;
  logic         owed_valid;
  logic         owed_report;
  logic [5:0]   owed_conn;
  logic         owed_take;
  logic         own_take;
  logic         release_ready;

  // exception events
  logic         event_pending;
  logic [7:0]   event_code;
  logic         event_disable;
  logic [5:0]   event_conn;
  logic         event_fire;
  logic         recent_valid;
  logic [5:0]   recent_conn;
  logic         recent_free;

  // The sweep's hold comes from across the block, so it is registered here first.
  logic intake_hold_q;

  always_ff @(posedge clk) begin
    if (rst)
      intake_hold_q <= 1'b0;
    else
      intake_hold_q <= intake_hold;
  end

  // port register
  isoe_rx_parser_port u_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tcp_rx_tvalid(tcp_rx_tvalid),
    .tcp_rx_tready(tcp_rx_tready),
    .tcp_rx_tdata(tcp_rx_tdata),
    .tcp_rx_tkeep(tcp_rx_tkeep),
    .tcp_rx_tlast(tcp_rx_tlast),
    .tcp_rx_tid(tcp_rx_tid),
    .beat_valid(beat_valid),
    .beat_take(beat_take),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_conn(beat_conn)
  );

  // -------------------------------------------------------------------------------------------------
  // header assembly

  // Position 3 is the first beat after the BHS, which holds the header digest when it is on.
  assign header_beat = position <= 3'd2;
  assign hand_over = beat_valid & header_beat & ((position == 3'd2) | beat_last);

  // A complete BHS goes to H, or waits in the hold register while H is busy, so the stream stops only at
  // the beat 0 that follows. Beat 0 and beat 1 also wait for the read requests of the PDU before to go.
  // No new packet starts while a sweep waits for the receive path to drain.
  always_comb begin
    beat_take = 1'b0;
    if (beat_valid) begin
      if (hand_over)
        beat_take = (position != 3'd0) | (~hold_valid & ~intake_hold_q);
      else if (position == 3'd0)
        beat_take = ~c_read_pending & ~hold_valid & ~intake_hold_q;
      else if (position == 3'd1)
        beat_take = ~d_read_pending;
      else
        beat_take = ~fifo_full;
    end
  end

  assign hand_take = beat_take & hand_over;
  assign hold_load = hand_take & h_valid;
  assign h_from_hold = hold_valid & ~h_valid;
  assign h_load = h_from_hold | (hand_take & ~h_valid);
  assign data_head = beat_take & (position == 3'd3);

  always_ff @(posedge clk) begin
    if (rst)
      position <= '0;
    else if (beat_take)
      position <= beat_last ? 3'd0 : ((position == 3'd4) ? 3'd4 : position + 3'd1);
  end

  isoe_clock_gate u_beat0_gate (
    .clk(clk),
    .en((beat_take & (position == 3'd0)) | rst),
    .test_en(scan_en),
    .gclk(beat0_clock)
  );

  // A packet that begins while its connection is disabled is dropped even if the connection is
  // enabled again before the packet reaches the check stage, since it belongs to the old login.
  assign beat_stale = ~conn_enable[beat_conn] | (recent_valid & (recent_conn == beat_conn));

  always_ff @(posedge beat0_clock) begin
    beat0 <= beat_data;
    beat0_conn <= beat_conn;
    beat0_stale <= beat_stale;
    beat0_row <= row_opcode(beat_data[5:0]);
  end

  isoe_clock_gate u_beat1_gate (
    .clk(clk),
    .en((beat_take & (position == 3'd1)) | rst),
    .test_en(scan_en),
    .gclk(beat1_clock)
  );

  always_ff @(posedge beat1_clock) begin
    beat1 <= beat_data;
  end

  isoe_crc32c u_header_crc (
    .clk(clk),
    .rst(rst),
    .in_valid(beat_take & header_beat),
    .in_start(position == 3'd0),
    .in_end(hand_over),
    .in_data(beat_data),
    .in_first(4'd0),
    .in_last(4'd15),
    .out_valid(header_crc_valid),
    .out_crc(header_crc)
  );

  // data FIFO, with the index of the last kept byte for the framing check
  always_comb begin
    end_index = '0;
    for (int k = 0; k < 16; k++) begin
      if (beat_keep[k])
        end_index = 4'(k);
    end
  end

  assign fifo_push = beat_take & ~header_beat;

  isoe_rx_parser_fifo #(
    .DEPTH(10),
    .WIDTH(133)
  ) u_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(fifo_push),
    .push_data({end_index, beat_last, beat_data}),
    .pop(fifo_pop),
    .head(fifo_head),
    .empty(fifo_empty),
    .full(fifo_full)
  );

  // -------------------------------------------------------------------------------------------------
  // row reads

  // The connection row is read from beat 0 and the descriptor row from beat 1, so both arrive while the
  // PDU waits in H. When the PDU just before is still in H or K and has the same connection, or the same
  // connection and task, the read is skipped and the check takes the row as K leaves it, because that
  // PDU's updates may still be on their way to the DAU. A PDU that began on a disabled connection may
  // hold the rows of an earlier login, and one judged disabled updates nothing, so no read is skipped
  // behind either.
  assign previous_valid = h_valid | k_valid;
  assign previous_c_row = h_valid ? (h_c_issued | h_c_skip) : k_c_row;
  assign previous_d_row = h_valid ? (h_d_issued | h_d_skip) : k_d_row;
  assign previous_conn = h_valid ? h_conn : k_conn;
  assign previous_tag = h_valid ? h_bhs[159:152] : k_tag;
  assign previous_stale = h_valid ? h_stale : k_disabled;
  assign c_skip = previous_valid & previous_c_row & ~previous_stale & (previous_conn == beat_conn);
  assign d_skip = previous_valid & previous_d_row & ~previous_stale & (previous_conn == beat0_conn)
                & (previous_tag == beat_data[31:24]);

  // A read request waits in a register, which keeps the skip decision off the paths to the DAU.
  assign c_read_new = beat_take & (position == 3'd0) & ~beat_last & ~c_skip;
  assign d_read_new = beat_take & (position == 3'd1) & ~beat_last & beat0_row & ~d_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_read_pending <= 1'b0;
      c_read_owner_h <= 1'b0;
      d_read_pending <= 1'b0;
      d_read_owner_h <= 1'b0;
    end else begin
      if (c_read_new) begin
        c_read_pending <= 1'b1;
        c_read_owner_h <= 1'b0;
      end else if (c_read_taken) begin
        c_read_pending <= 1'b0;
      end else if (h_load) begin
        c_read_owner_h <= 1'b1;
      end
      if (d_read_new) begin
        d_read_pending <= 1'b1;
        d_read_owner_h <= 1'b0;
      end else if (d_read_taken) begin
        d_read_pending <= 1'b0;
      end else if (h_load) begin
        d_read_owner_h <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take & (position == 3'd0)) begin
      c_read_conn <= beat_conn;
      beat0_c_skip <= c_skip;
    end
    if (beat_take & (position == 3'd1)) begin
      d_read_tag <= beat_data[31:24];
      beat1_d_skip <= d_skip;
    end
  end

  // A read of the row that K has yet to update waits while an older PDU sits in H, so that it sees the
  // updates of every PDU but the one just before, whose row it does not read.
  assign c_read_allowed = ~(h_valid & ~c_read_owner_h & k_c_busy & (c_read_conn == k_conn));
  assign d_read_allowed = ~(h_valid & ~d_read_owner_h & k_d_busy & (d_read_tag == k_tag));
  assign c_pick_read = c_read_pending & c_read_allowed;
  assign d_pick_read = d_read_pending & d_read_allowed;

  // connection group port
  always_comb begin
    c_update_op = DAU_WRITE;
    c_update_word = 3'd6;
    if (k_c_ops[C_EXP]) begin
      c_update_op = DAU_MAXSN;
      c_update_word = 3'd4;
    end else if (k_c_ops[C_MAX]) begin
      c_update_op = DAU_MAXSN;
      c_update_word = 3'd5;
    end
  end

  // ExpCmdSN and MaxCmdSN go out at the decision, since two more updates as the PDU leaves would cost
  // the receive path two cycles a task. They are the target's command window, which a PDU dropped with
  // code 12 may still have moved, and that connection's row is written again before it is enabled.
  assign k_c_update = k_decided & (k_c_ops[C_EXP] | k_c_ops[C_MAX] | (k_leaving & k_pass & k_c_ops[C_STATSN]));
  assign c_req_valid = (c_pick_read | k_c_update) & (c_kind_count != 4'd8);
  assign c_req_op = c_pick_read ? DAU_READ : c_update_op;
  assign c_req_addr = c_pick_read ? c_read_conn : k_conn;
  assign c_req_word = c_update_word;
  assign c_req_data = {32'd0, k_expstatsn, 160'd0, k_c_ops[C_EXP] ? k_expcmdsn : k_maxcmdsn};
  assign c_req_mask = {32'd0, 32'hffff_ffff, 192'd0};
  assign c_taken = c_req_valid & c_req_ready;
  assign c_read_taken = c_taken & c_pick_read;
  assign k_c_taken = c_taken & ~c_pick_read;

  // descriptor group port
  always_comb begin
    d_update_op = DAU_WRITE;
    d_update_mask = {128'd0, 32'h0000_ffff, 96'd0};
    if (k_d_ops[D_TRANSFER]) begin
      d_update_mask = '0;
      d_update_mask[DESC_RECEIVED_LSB +: 64] = {64{k_data_in}};
      d_update_mask[DESC_STATUS_TAKEN_BIT] = k_status_pdu;
    end else if (~k_d_ops[D_R2TSN])
      d_update_op = DAU_ADD;
  end

  assign k_d_update = k_leaving & k_pass & (k_d_ops != '0);
  assign d_req_valid = (d_pick_read | k_d_update) & (d_kind_count != 4'd8);
  assign d_req_op = d_pick_read ? DAU_READ : d_update_op;
  assign d_req_addr = d_pick_read ? d_read_tag : k_tag;
  assign d_req_word = 3'd3;
  assign d_req_data = {128'd0, 16'd0, k_r2tsn, k_datasn, k_received, 32'h0001_0000} | (256'd1 << DESC_STATUS_TAKEN_BIT);
  assign d_req_mask = d_update_mask;
  assign d_taken = d_req_valid & d_req_ready;
  assign d_read_taken = d_taken & d_pick_read;
  assign k_d_taken = d_taken & ~d_pick_read;

  // A port register seen free means every request taken before was granted.
  always_ff @(posedge clk) begin
    if (rst) begin
      c_ungranted <= 1'b0;
      d_ungranted <= 1'b0;
    end else begin
      c_ungranted <= c_taken | (c_ungranted & ~c_req_ready);
      d_ungranted <= d_taken | (d_ungranted & ~d_req_ready);
    end
  end

  // -------------------------------------------------------------------------------------------------
  // responses

  // Each taken request leaves a note of its kind, so that read rows go to the row FIFOs and MAXSN answers
  // become window pulses.
  always_ff @(posedge clk) begin
    if (rst) begin
      c_kind_write <= '0;
      c_kind_read <= '0;
      c_kind_count <= '0;
      d_kind_write <= '0;
      d_kind_read <= '0;
      d_kind_count <= '0;
    end else begin
      if (c_taken)
        c_kind_write <= c_kind_write + 3'd1;
      if (c_rsp_valid)
        c_kind_read <= c_kind_read + 3'd1;
      c_kind_count <= c_kind_count + 4'(c_taken) - 4'(c_rsp_valid);
      if (d_taken)
        d_kind_write <= d_kind_write + 3'd1;
      if (d_rsp_valid)
        d_kind_read <= d_kind_read + 3'd1;
      d_kind_count <= d_kind_count + 4'(d_taken) - 4'(d_rsp_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (c_taken)
      c_kind[c_kind_write] <= {c_pick_read, c_req_op == DAU_MAXSN, c_req_addr};
    if (d_taken)
      d_kind[d_kind_write] <= d_pick_read;
  end

  assign c_kind_head = c_kind[c_kind_read];
  assign d_kind_head = d_kind[d_kind_read];
  assign c_row_push = c_rsp_valid & c_kind_head[7];
  assign d_row_push = d_rsp_valid & d_kind_head;

  isoe_rx_parser_fifo #(
    .DEPTH(2),
    .WIDTH(98)
  ) u_c_rows (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(c_row_push),
    .push_data({c_rsp_data[CONN_HDIGEST_BIT], c_rsp_data[CONN_DDIGEST_BIT],
                c_rsp_data[CONN_EXP_CMDSN_LSB +: 32], c_rsp_data[CONN_MAX_CMDSN_LSB +: 32],
                c_rsp_data[CONN_EXP_STATSN_LSB +: 32]}),
    .pop(h_go & h_c_issued),
    .head(c_row),
    .empty(c_row_empty),
    .full(c_row_full)
  );

  // A read task starts placement's walk at the SG position in its descriptor, any other task at its
  // first entry. Words 1 and 2 of a write task hold the builders' SG position, so the Data-In checks
  // take them as zero there, as they are for a task without R.
  assign d_rsp_resume = d_rsp_data[DESC_READ_BIT] & (d_rsp_data[DESC_RECEIVE_BASE_LSB +: 32] != 32'd0);
  assign d_rsp_start_sg = d_rsp_resume ? d_rsp_data[DESC_RECEIVE_SG_LSB +: 8] : d_rsp_data[DESC_FIRST_SG_LSB +: 8];
  assign d_rsp_start_base = d_rsp_data[DESC_RECEIVE_BASE_LSB +: 32] & {32{d_rsp_resume}};

  isoe_rx_parser_fifo #(
    .DEPTH(2),
    .WIDTH(203)
  ) u_d_rows (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(d_row_push),
    .push_data({d_rsp_data[DESC_SENT_LSB +: 32], d_rsp_data[DESC_RECEIVED_LSB +: 32] & {32{d_rsp_data[DESC_READ_BIT]}},
                d_rsp_data[DESC_DATASN_LSB +: 32] & {32{d_rsp_data[DESC_READ_BIT]}},
                d_rsp_data[DESC_R2TSN_LSB +: 16], d_rsp_data[DESC_EXPLEN_LSB +: 32], d_rsp_data[DESC_CONN_LSB +: 6],
                d_rsp_data[DESC_READ_BIT], d_rsp_data[DESC_WRITE_BIT], d_rsp_data[DESC_FIRST_SG_LSB +: 8],
                d_rsp_start_sg, d_rsp_start_base, d_rsp_data[DESC_BUILT_BIT], d_rsp_data[DESC_STATUS_TAKEN_BIT],
                d_rsp_data[DESC_GENERATION_BIT]}),
    .pop(h_go & h_d_issued),
    .head(d_row),
    .empty(d_row_empty),
    .full(d_row_full)
  );

  always_ff @(posedge clk) begin
    if (rst)
      win_valid <= 1'b0;
    else
      win_valid <= c_rsp_valid & c_kind_head[6];
    win_conn <= c_kind_head[5:0];
  end

  // -------------------------------------------------------------------------------------------------
  // header wait stage

  assign hand_conn = (position == 3'd0) ? beat_conn : beat0_conn;
  assign hand_stale = (position == 3'd0) ? beat_stale : beat0_stale;
  assign hand_runt = (position != 3'd2) | ~&beat_keep;
  assign hand_c_issued = (position != 3'd0) & ~beat0_c_skip;
  assign hand_d_issued = (position == 3'd2) & beat0_row & ~beat1_d_skip;
  assign hand_c_skip = (position != 3'd0) & beat0_c_skip;
  assign hand_d_skip = (position == 3'd2) & beat0_row & beat1_d_skip;

  // hold register
  isoe_clock_gate u_hold_gate (
    .clk(clk),
    .en(hold_load | rst),
    .test_en(scan_en),
    .gclk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_beat2 <= beat_data;
    hold_conn <= hand_conn;
    hold_stale <= hand_stale;
    hold_runt <= hand_runt;
    hold_ended <= beat_last;
    hold_c_issued <= hand_c_issued;
    hold_d_issued <= hand_d_issued;
    hold_c_skip <= hand_c_skip;
    hold_d_skip <= hand_d_skip;
  end

  // The header CRC results come in PDU order, so H takes the first one it lacks and the hold register
  // the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_crc_valid <= 1'b0;
      hold_hdigest_valid <= 1'b0;
    end else begin
      if (hold_load) begin
        hold_valid <= 1'b1;
        hold_crc_valid <= 1'b0;
        hold_hdigest_valid <= 1'b0;
      end else if (h_from_hold) begin
        hold_valid <= 1'b0;
      end
      if (header_crc_valid & hold_valid & ~h_from_hold & ~(h_valid & ~h_crc_valid))
        hold_crc_valid <= 1'b1;
      if (data_head & hold_valid & ~h_from_hold)
        hold_hdigest_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_crc_valid)
      hold_crc <= header_crc;
    if (data_head)
      hold_hdigest <= {beat_keep[3], beat_data[31:0]};
  end

  // header wait stage
  isoe_clock_gate u_h_gate (
    .clk(clk),
    .en(h_load | rst),
    .test_en(scan_en),
    .gclk(h_clock)
  );

  always_ff @(posedge h_clock) begin
    h_bhs <= {h_from_hold ? hold_beat2 : beat_data, beat1, beat0};
    h_conn <= h_from_hold ? hold_conn : hand_conn;
    h_stale <= h_from_hold ? hold_stale : hand_stale;
    h_runt <= h_from_hold ? hold_runt : hand_runt;
    h_ended <= h_from_hold ? hold_ended : beat_last;
    h_c_issued <= h_from_hold ? hold_c_issued : hand_c_issued;
    h_d_issued <= h_from_hold ? hold_d_issued : hand_d_issued;
    h_c_skip <= h_from_hold ? hold_c_skip : hand_c_skip;
    h_d_skip <= h_from_hold ? hold_d_skip : hand_d_skip;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
      h_crc_valid <= 1'b0;
      h_hdigest_valid <= 1'b0;
    end else begin
      if (h_load) begin
        h_valid <= 1'b1;
        h_crc_valid <= h_from_hold & (hold_crc_valid | header_crc_valid);
        h_hdigest_valid <= h_from_hold & (hold_hdigest_valid | data_head);
      end else begin
        if (h_go)
          h_valid <= 1'b0;
        if (header_crc_valid & h_valid)
          h_crc_valid <= 1'b1;
        if (data_head & h_valid & ~hold_valid)
          h_hdigest_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (h_load ? (h_from_hold & ~hold_crc_valid) : (header_crc_valid & h_valid & ~h_crc_valid))
      h_crc <= header_crc;
    else if (h_from_hold)
      h_crc <= hold_crc;
    if (h_load ? (h_from_hold & ~hold_hdigest_valid) : (data_head & ~hold_valid))
      h_hdigest <= {beat_keep[3], beat_data[31:0]};
    else if (h_from_hold)
      h_hdigest <= hold_hdigest;
  end

  assign opcode = h_bhs[5:0];
  assign dsl = {h_bhs[47:40], h_bhs[55:48], h_bhs[63:56]};
  assign itt = field32(h_bhs, 16);
  assign tag = itt[7:0];
  assign statsn = field32(h_bhs, 24);
  assign expcmdsn = field32(h_bhs, 28);
  assign maxcmdsn = field32(h_bhs, 32);
  assign sn = field32(h_bhs, 36);
  assign offset = field32(h_bhs, 40);
  assign word44 = field32(h_bhs, 44);
  assign is_data_in = opcode == OP_DATA_IN;
  assign is_r2t = opcode == OP_R2T;
  assign is_response = opcode == OP_SCSI_RSP;
  assign is_nop = opcode == OP_NOP_IN;
  assign is_reject = opcode == OP_REJECT;
  assign task_pdu = is_data_in | is_r2t | is_response;

  // sums and sizes from the BHS alone, ready a cycle after the hand-over
  always_ff @(posedge clk) begin
    h_end <= {1'b0, offset} + (is_r2t ? {1'b0, word44} : 33'(dsl));
    h_words <= 22'((25'(dsl) + 25'd3) >> 2);
    h_beats <= 20'((25'(dsl) + 25'd15) >> 4);
    h_window_ok <= serial_le(expcmdsn - 32'd1, maxcmdsn);
  end

  // -------------------------------------------------------------------------------------------------
  // header checks, from H and the row FIFOs into K

  assign {row_hdigest, row_ddigest, row_expcmdsn, row_maxcmdsn, row_expstatsn} = c_row;
  assign {row_sent, row_received, row_datasn, row_r2tsn, row_explen, row_conn, row_read, row_write,
          row_first_sg, row_start_sg, row_start_base, row_built, row_taken, row_generation} = d_row;

  assign h_go = h_valid & (~k_valid | k_retire) & h_crc_valid
              & (~h_c_issued | ~c_row_empty) & (~h_d_issued | ~d_row_empty)
              & (h_hdigest_valid | h_ended | ~current_hdigest);

  // rows as read, or as K leaves them for a PDU that skipped its read
  assign current_hdigest = h_c_skip ? k_hdigest : (h_c_issued & row_hdigest);
  assign current_ddigest = h_c_skip ? k_row_ddigest : (h_c_issued & row_ddigest);
  assign current_expcmdsn = h_c_skip ? k_expcmdsn : row_expcmdsn;
  assign current_maxcmdsn = h_c_skip ? k_maxcmdsn : row_maxcmdsn;
  assign current_expstatsn = h_c_skip ? k_expstatsn : row_expstatsn;
  assign current_sent = h_d_skip ? k_sent : row_sent;
  assign current_received = h_d_skip ? k_received : row_received;
  assign current_datasn = h_d_skip ? k_datasn : row_datasn;
  assign current_r2tsn = h_d_skip ? k_r2tsn : row_r2tsn;
  assign current_explen = h_d_skip ? k_explen : row_explen;
  assign current_conn = h_d_skip ? k_row_conn : row_conn;
  assign current_read = h_d_skip ? k_row_read : row_read;
  assign current_write = h_d_skip ? k_row_write : row_write;
  assign current_first_sg = h_d_skip ? k_first_sg : row_first_sg;
  assign current_start_sg = h_d_skip ? k_start_sg : row_start_sg;
  assign current_start_base = h_d_skip ? k_start_base : row_start_base;
  assign current_built = (h_d_skip & k_built) | (h_d_issued & row_built);
  assign current_taken = h_d_skip ? k_taken : row_taken;
  assign current_generation = h_d_skip ? k_generation : row_generation;
  assign live_task = (itt[31:8] == 24'd0) & tag_allocated[tag] & current_built & ~current_taken
                   & (current_conn == h_conn);
  assign ddigest_present = current_ddigest & (dsl != '0);
  assign exp_moves = ~serial_le(expcmdsn, current_expcmdsn);
  assign max_moves = ~serial_le(maxcmdsn, current_maxcmdsn);

  // checks in priority order of their exception codes
  assign check_disabled = h_stale | ~conn_enable[h_conn] | (recent_valid & (recent_conn == h_conn));
  assign check_ahs = h_bhs[39:32] != 8'd0;
  // The digest's top bit says that the beat kept all four of its bytes, so a packet of 49 to 51
  // bytes fails as a missing digest whatever the bytes past tkeep hold.
  assign check_hdigest = current_hdigest & (~h_hdigest_valid | (h_hdigest != {1'b1, h_crc}));
  assign check_unknown = ~task_pdu & ~is_nop & ~is_reject;
  assign check_itt = (task_pdu & ~live_task) | (is_nop & (itt != 32'hffff_ffff));
  assign check_statsn = (is_response | (is_data_in & h_bhs[8]) | is_r2t | is_nop) & (statsn != current_expstatsn);
  assign check_sequence = (is_data_in & ((sn != current_datasn) | (offset != current_received)))
                        | (is_r2t & (sn[15:0] != current_r2tsn));
  assign check_range = (is_data_in & (~current_read | (h_end > {1'b0, current_explen})))
                     | (is_r2t & (~current_write | (h_end > {1'b0, current_explen}) | (word44 == 32'd0)));

  isoe_clock_gate u_k_gate (
    .clk(clk),
    .en(h_go | rst),
    .test_en(scan_en),
    .gclk(k_clock)
  );

  always_ff @(posedge k_clock) begin
    k_conn <= h_conn;
    k_tag <= tag;
    k_data_in <= is_data_in;
    k_r2t <= is_r2t;
    k_response <= is_response;
    k_nop <= is_nop;
    k_status_pdu <= is_response | (is_data_in & h_bhs[8]);
    k_disabled <= check_disabled;
    k_runt <= h_runt;
    k_ahs <= check_ahs;
    k_hdigest_bad <= check_hdigest;
    k_reject <= is_reject;
    k_unknown <= check_unknown;
    k_itt_bad <= check_itt;
    k_statsn_bad <= check_statsn;
    k_sequence_bad <= check_sequence;
    k_range_bad <= check_range;
    k_fail <= h_runt | check_ahs | check_hdigest | is_reject | check_unknown | check_itt | check_statsn
            | check_sequence | check_range;
    k_exp_moves <= exp_moves;
    k_max_moves <= max_moves;
    k_window_ok <= h_window_ok;
    k_c_row <= h_c_issued | h_c_skip;
    k_d_row <= h_d_issued | h_d_skip;
    k_hdigest <= current_hdigest;
    k_ddigest <= ddigest_present;
    k_row_ddigest <= current_ddigest;
    k_ended <= h_ended | h_runt;
    k_data_words <= h_words + 22'(current_hdigest);
    k_total_words <= h_words + 22'(current_hdigest) + 22'(ddigest_present);
    k_out_beats <= h_beats;
    k_overflow <= h_bhs[10];
    k_underflow <= h_bhs[9];
    k_response_code <= is_data_in ? 8'd0 : h_bhs[23:16];
    k_status <= h_bhs[31:24];
    k_dsl <= dsl;
    k_ttt <= field32(h_bhs, 20);
    // a NOP-In has no offset or residual, so its LUN is kept in those two words
    k_offset <= is_nop ? field32(h_bhs, 8) : offset;
    k_word44 <= is_nop ? field32(h_bhs, 12) : word44;
    k_explen <= current_explen;
    k_row_conn <= current_conn;
    k_row_read <= current_read;
    k_row_write <= current_write;
    k_first_sg <= current_first_sg;
    k_start_sg <= current_start_sg;
    k_start_base <= current_start_base;
    k_built <= current_built;
    k_generation <= current_generation;
    k_live <= live_task;
  end

  // -------------------------------------------------------------------------------------------------
  // check stage

  always_comb begin
    decide_accept = 1'b0;
    decide_event = 1'b1;
    decide_code = EXC_CONN_DISABLED;
    if (k_disabled)
      decide_code = EXC_CONN_DISABLED;
    else if (k_runt)
      decide_code = EXC_HEADER_DIGEST;
    else if (k_ahs)
      decide_code = EXC_AHS;
    else if (k_hdigest_bad)
      decide_code = EXC_HEADER_DIGEST;
    else if (k_reject)
      decide_code = EXC_REJECT_PDU;
    else if (k_unknown)
      decide_code = EXC_OPCODE;
    else if (k_itt_bad)
      decide_code = EXC_ITT;
    else if (k_statsn_bad)
      decide_code = EXC_STATSN;
    else if (k_sequence_bad)
      decide_code = k_r2t ? EXC_R2TSN : EXC_DATASN;
    else if (k_range_bad)
      decide_code = EXC_RANGE;
    else begin
      decide_accept = 1'b1;
      decide_event = 1'b0;
    end
  end

  assign k_mode = (k_disabled | k_fail) ? MODE_DROP : ((k_data_in & (k_dsl != '0)) ? MODE_PLACE : MODE_CHECK);

  // K keeps the rows as this PDU leaves them. ExpCmdSN and MaxCmdSN take the PDU values when these move,
  // which a failed PDU may leave wrong, but its connection is then disabled.
  assign k_load_values = h_go | (k_valid & ~k_decided & decide_accept);

  isoe_clock_gate u_k_value_gate (
    .clk(clk),
    .en(k_load_values | rst),
    .test_en(scan_en),
    .gclk(k_value_clock)
  );

  always_ff @(posedge k_value_clock) begin
    if (h_go) begin
      k_expcmdsn <= (exp_moves & h_window_ok) ? expcmdsn : current_expcmdsn;
      k_maxcmdsn <= (max_moves & h_window_ok) ? maxcmdsn : current_maxcmdsn;
      k_expstatsn <= current_expstatsn;
      k_received <= current_received;
      k_datasn <= current_datasn;
      k_r2tsn <= current_r2tsn;
      k_sent <= current_sent;
      k_taken <= current_taken;
    end else begin
      k_expstatsn <= k_expstatsn + 32'(k_status_pdu);
      k_received <= k_received + (k_data_in ? 32'(k_dsl) : 32'd0);
      k_datasn <= k_datasn + 32'(k_data_in);
      k_r2tsn <= k_r2tsn + 16'(k_r2t);
      k_taken <= k_taken | k_status_pdu;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      k_valid <= 1'b0;
      k_decided <= 1'b0;
      k_committed <= 1'b0;
      k_job_done <= 1'b0;
      k_result_done <= 1'b0;
      k_c_ops <= '0;
      k_d_ops <= '0;
      k_judged <= 1'b0;
    end else begin
      if (h_go) begin
        k_valid <= 1'b1;
        k_decided <= 1'b0;
        k_committed <= 1'b0;
        k_job_done <= 1'b0;
        k_result_done <= 1'b0;
      end else if (k_retire) begin
        k_valid <= 1'b0;
      end

      if (k_valid & ~k_decided) begin
        k_decided <= 1'b1;
        k_c_ops[C_EXP] <= decide_accept & k_exp_moves & k_window_ok;
        k_c_ops[C_MAX] <= decide_accept & k_max_moves & k_window_ok;
        k_c_ops[C_STATSN] <= decide_accept & k_status_pdu;
        k_d_ops[D_TRANSFER] <= decide_accept & (k_data_in | k_status_pdu);
        k_d_ops[D_R2TSN] <= decide_accept & k_r2t;
        k_d_ops[D_COUNT] <= decide_accept & k_r2t;
      end else if (k_leaving & ~k_pass) begin
        k_c_ops <= '0;
        k_d_ops <= '0;
      end else begin
        k_c_ops <= k_c_left;
        k_d_ops <= k_d_left;
      end

      if (job_valid & job_ready)
        k_job_done <= 1'b1;
      if (own_take)
        k_result_done <= 1'b1;
      if (k_commit)
        k_committed <= 1'b1;
      if (h_go)
        k_judged <= 1'b0;
      else if (k_leaving)
        k_judged <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (k_leaving & ~k_judged)
      k_kept <= k_enabled;
  end

  assign k_c_busy = k_valid & (~k_decided | (k_c_ops != '0));
  assign k_d_busy = k_valid & (~k_decided | (k_d_ops != '0));

  always_ff @(posedge clk) begin
    if (k_valid & ~k_decided) begin
      k_accept <= decide_accept;
      k_code <= decide_code;
      k_event <= decide_event;
      // any exception of a PDU that names a live task ends the task, unless the header is not trusted
      k_entry <= k_live & (decide_code != EXC_CONN_DISABLED) & (decide_code != EXC_HEADER_DIGEST)
               & (decide_code != EXC_ITT);
    end
    if (own_take)
      k_result_ok <= result_ok;
  end

  // A PDU leaves K once every earlier PDU has its data result. It is judged against the enable bit in
  // the first cycle that it could leave, and only then are its descriptor updates and ExpStatSN issued,
  // so that a PDU dropped for a connection disabled while it waited counts no bytes and takes no status
  // or sequence number. The verdict is kept while the updates go out.
  assign k_enabled = conn_enable[k_conn] & ~(recent_valid & (recent_conn == k_conn));
  assign k_leaving = k_valid & k_decided & ~k_committed & k_job_done & ~owed_valid
                   & ((k_mode != MODE_CHECK) | k_result_done) & ~event_pending & ~place_valid;
  assign k_pass = k_judged ? k_kept : k_enabled;
  assign k_discard = k_disabled | ~k_pass;
  assign k_check_failed = (k_mode == MODE_CHECK) & ~k_result_ok;
  assign c_granted = ~c_ungranted | c_req_ready;
  assign d_granted = ~d_ungranted | d_req_ready;
  assign k_c_left = k_c_taken ? (k_c_ops & (k_c_ops - 3'd1)) : k_c_ops;
  assign k_d_left = k_d_taken ? (k_d_ops & (k_d_ops - 3'd1)) : k_d_ops;
  assign k_updated = (k_nop | k_r2t) ? ((k_c_ops == '0) & (k_d_ops == '0)) : ((k_c_left == '0) & (k_d_left == '0));
  assign k_commit = k_leaving & (~k_pass | k_updated) & (~(k_nop | k_r2t) | (c_granted & d_granted));
  assign k_retire = k_valid & k_committed & ~nop_pending & (r2t_state == R2T_IDLE) & ~release_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      nop_pending <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      if (k_commit) begin
        nop_pending <= ~k_discard & ~k_check_failed & k_accept & k_nop & (k_ttt != 32'hffff_ffff);
        release_pending <= k_mode == MODE_PLACE;
      end else begin
        if (nop_ready)
          nop_pending <= 1'b0;
        if (release_ready)
          release_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (k_commit)
      k_send <= ~k_discard;
  end

  // place register
  assign place_want = ~k_discard & (k_check_failed ? (k_data_in | k_r2t | k_response)
                                  : (k_accept ? ((k_data_in & ((k_dsl != '0) | k_status_pdu)) | k_response) : k_entry));
  assign place_kind = (k_check_failed | ~k_accept) ? KIND_EXCEPTION
                    : (k_response ? KIND_STATUS : (k_status_pdu ? KIND_DATA_STATUS : KIND_DATA));
  assign place_status = (place_kind == KIND_STATUS) | (place_kind == KIND_DATA_STATUS);
  assign place_load = k_commit & place_want;

  always_ff @(posedge clk) begin
    if (rst)
      place_valid <= 1'b0;
    else if (place_load)
      place_valid <= 1'b1;
    else if (pc_valid & pc_ready)
      place_valid <= 1'b0;
  end

  isoe_clock_gate u_place_gate (
    .clk(clk),
    .en(place_load | rst),
    .test_en(scan_en),
    .gclk(place_clock)
  );

  always_ff @(posedge place_clock) begin
    pc_kind <= place_kind;
    pc_tag <= k_tag;
    pc_conn <= k_conn;
    pc_first_sg <= k_first_sg;
    pc_start_sg <= k_start_sg;
    pc_start_base <= k_start_base;
    pc_offset <= place_kind[1] ? 32'd0 : k_offset;
    pc_len <= place_kind[1] ? 24'd0 : k_dsl;
    pc_response <= (place_kind == KIND_STATUS) ? k_response_code : 8'd0;
    pc_status <= place_status ? k_status : 8'd0;
    pc_exc <= (place_kind == KIND_EXCEPTION) ? (k_check_failed ? EXC_DATA_DIGEST : k_code) : 8'd0;
    pc_overflow <= place_status & k_overflow;
    pc_underflow <= place_status & k_underflow;
    pc_residual <= place_status ? k_word44 : 32'd0;
    pc_total <= k_row_write ? k_sent : k_received;
    pc_write <= k_row_write;
    pc_generation <= k_generation;
  end

  assign pc_valid = place_valid;
  assign pc_held = place_valid;

  // The descriptor update of a PDU is taken as the PDU leaves K, so it can still wait in the DAU port
  // register after the place entry has gone. Placement holds a completion until every request taken
  // here has been granted, so the task cannot be freed and reused before its update lands.
  assign pc_granted = ~d_ungranted;

  // Placement reads the start SG entry of the task ahead. H names it earlier than K, once its row is in,
  // and only a live read task of an enabled connection is named, so that the SG entry cannot be freed
  // and rewritten behind the read.
  always_ff @(posedge clk) begin
    if (rst)
      h_hint_valid <= 1'b0;
    else
      h_hint_valid <= h_valid & is_data_in & (dsl != '0) & h_d_issued & ~d_row_empty & row_read & live_task
                    & ~check_disabled;
    h_hint_tag <= tag;
    h_hint_start_sg <= row_start_sg;
  end

  assign k_hint = k_valid & ~k_committed & (k_mode == MODE_PLACE) & k_enabled;
  assign hint_valid = h_hint_valid | k_hint;
  assign hint_tag = h_hint_valid ? h_hint_tag : k_tag;
  assign hint_start_sg = h_hint_valid ? h_hint_start_sg : k_start_sg;

  assign nop_valid = nop_pending;
  assign nop_conn = k_conn;
  assign nop_ttt = k_ttt;
  assign nop_lun = {k_offset, k_word44};

  // -------------------------------------------------------------------------------------------------
  // R2T slot write, posted once the write has left the port register

  assign r2t_slot_free = 7'(r2t_tail - r2t_head) < 7'd64;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2t_state <= R2T_IDLE;
      r2t_tail <= '0;
      r2t_post_valid <= 1'b0;
    end else begin
      r2t_post_valid <= 1'b0;
      case (r2t_state)
        R2T_IDLE:
          if (k_commit & ~k_discard & ~k_check_failed & k_accept & k_r2t)
            r2t_state <= R2T_ISSUE;
        R2T_ISSUE:
          if (r_req_valid & r_req_ready)
            r2t_state <= R2T_GRANT;
        default:
          if (r_req_ready) begin
            r2t_state <= R2T_IDLE;
            r2t_tail <= r2t_tail + 7'd1;
            r2t_post_valid <= 1'b1;
          end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (r2t_state == R2T_GRANT)
      r2t_post_tag <= k_tag;
  end

  assign r_req_valid = (r2t_state == R2T_ISSUE) & r2t_slot_free;
  assign r_req_op = DAU_WRITE;
  assign r_req_addr = r2t_tail[5:0];
  assign r_req_data = {18'd0, k_conn, k_tag, k_word44, k_offset, k_ttt};
  assign r_req_mask = '1;

  // -------------------------------------------------------------------------------------------------
  // data results and exception events

  // The result of a PDU that left K without waiting for it is owed to the next one. A failed data digest
  // or framing of placed data is reported then, and the connection is disabled before the next PDU leaves.
  assign owed_take = owed_valid & result_valid & ~event_pending;
  assign own_take = k_valid & k_job_done & (k_mode == MODE_CHECK) & ~k_result_done & ~owed_valid & result_valid;
  assign result_take = owed_take | own_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_valid <= 1'b0;
    end else if (k_retire) begin
      owed_valid <= k_mode != MODE_CHECK;
    end else if (owed_take) begin
      owed_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (k_retire) begin
      owed_report <= (k_mode == MODE_PLACE) & k_send;
      owed_conn <= k_conn;
    end
  end

  assign recent_free = ~recent_valid | ~conn_enable[recent_conn];
  assign event_fire = event_pending & (~event_disable | recent_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_pending <= 1'b0;
      recent_valid <= 1'b0;
      exc_event_valid <= 1'b0;
      conn_disable_valid <= 1'b0;
    end else begin
      exc_event_valid <= event_fire;
      conn_disable_valid <= event_fire & event_disable;
      if (owed_take & ~result_ok & owed_report)
        event_pending <= 1'b1;
      else if (k_commit & (k_discard | k_check_failed | k_event))
        event_pending <= 1'b1;
      else if (event_fire)
        event_pending <= 1'b0;
      recent_valid <= (event_fire & event_disable) | (recent_valid & conn_enable[recent_conn]);
    end
  end

  always_ff @(posedge clk) begin
    if (owed_take) begin
      event_code <= EXC_DATA_DIGEST;
      event_disable <= 1'b1;
      event_conn <= owed_conn;
    end else if (k_commit) begin
      event_code <= k_discard ? EXC_CONN_DISABLED : (k_check_failed ? EXC_DATA_DIGEST : k_code);
      event_disable <= ~k_discard & (k_check_failed | k_event);
      event_conn <= k_conn;
    end
    if (event_fire) begin
      exc_event_code <= event_code;
      conn_disable_conn <= event_conn;
    end
    if (event_fire & event_disable)
      recent_conn <= event_conn;
  end

  // No packet is open, about to open or waiting ahead of the check stage, nothing of a connection that
  // is no longer enabled is held here or waits for a grant, and no place entry waits for placement,
  // which places and posts every entry it is given. A packet that began while its connection was
  // enabled is judged again only in the check stage, so the sweep must not end while one is still on
  // its way there. The beat 0 term covers the cycle before the registered intake hold takes effect.
  assign rx_idle = (position == 3'd0) & ~(beat_valid & ~intake_hold_q) & ~hold_valid & ~h_valid
                 & ~(k_valid & ~k_enabled) & ~c_ungranted & ~d_ungranted & ~(event_pending & event_disable)
                 & ~place_valid;

  // -------------------------------------------------------------------------------------------------
  // data stage

  assign job_valid = k_valid & ~k_job_done;

  isoe_rx_parser_data u_data (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_mode(k_mode),
    .job_hdigest(k_hdigest),
    .job_digest(k_ddigest),
    .job_ended(k_ended),
    .job_data_words(k_data_words),
    .job_total_words(k_total_words),
    .job_out_beats(k_out_beats),
    .fifo_empty(fifo_empty),
    .fifo_pop(fifo_pop),
    .fifo_data(fifo_head[127:0]),
    .fifo_last(fifo_head[128]),
    .fifo_end(fifo_head[132:129]),
    .result_valid(result_valid),
    .result_ok(result_ok),
    .result_take(result_take),
    .release_valid(release_pending),
    .release_send(k_send),
    .release_ready(release_ready),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_data(pd_data),
    .pd_last(pd_last),
    .pd_error(pd_error)
  );

endmodule

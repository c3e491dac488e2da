// We take a command beat by beat, allocate its task tag and SG indices from free maps in flops, and
// write the descriptor and the SG entries through the DAU. Once those writes have left our DAU port
// registers, the task is appended to its connection's pending list with one connection-row update,
// and the response tells us whether to link the old tail to it. A bad command takes no resources
// and leaves as a rejected completion, and one found bad in its SG beats is rolled back first.
module isoe_cmd_mgr
  import isoe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [255:0] cmd_data,
  input  logic cmd_last,

  input  logic [63:0] conn_enable,
  input  logic [5:0] sweep_conn,
  output logic cmd_busy,

  input  logic free_tag_valid,
  input  logic [7:0] free_tag,
  input  logic free_sg_valid,
  input  logic [7:0] free_sg,
  output logic [255:0] tag_allocated,
  output logic [255:0] tag_generation,
  input  logic [31:0] named_tags,
  input  logic [3:0] named_valid,

  output logic rej_valid,
  input  logic rej_ready,
  output logic [127:0] rej_data,

  output logic append_valid,
  output logic [5:0] append_conn,

  output logic exc_event_valid,
  output logic [7:0] exc_event_code,

  output logic d_req_valid,
  input  logic d_req_ready,
  output logic [3:0] d_req_op,
  output logic [7:0] d_req_addr,
  output logic [255:0] d_req_data,
  output logic [255:0] d_req_mask,

  output logic c_req_valid,
  input  logic c_req_ready,
  output logic [3:0] c_req_op,
  output logic [5:0] c_req_addr,
  output logic [255:0] c_req_data,
  input  logic c_rsp_valid,
  input  logic [255:0] c_rsp_data,

  output logic s_req_valid,
  input  logic s_req_ready,
  output logic [3:0] s_req_op,
  output logic [7:0] s_req_addr,
  output logic [127:0] s_req_data
);

  // a header is taken only with this many SG indices free, the most one command can use
  localparam int SG_RESERVE = 16;
  localparam int SG_BEATS_MAX = 8;

  localparam logic [255:0] LINK_MASK = 256'h1ff << DESC_LINK_LSB;

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] highest_of_16(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // first set bit from either end, as two levels of 16
  function automatic logic [7:0] lowest_of_256(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0] group_index [16];
    logic [3:0] group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
      group_index[g] = lowest_of_16(bits[16*g +: 16]);
    end
    group = lowest_of_16(group_any);
    return {group, group_index[group]};
  endfunction

  function automatic logic [7:0] highest_of_256(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0] group_index [16];
    logic [3:0] group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
      group_index[g] = highest_of_16(bits[16*g +: 16]);
    end
    group = highest_of_16(group_any);
    return {group, group_index[group]};
  endfunction

  // command port register
  logic ready_q;
  logic beat_valid;
  logic beat_last;
  logic [255:0] beat;
  logic expect_header;
  logic take;
  logic consume;
  logic beat_clock;

  assign take = cmd_valid && cmd_ready;
  assign cmd_ready = ready_q;

  isoe_clock_gate u_beat_gate (
    .clk(clk),
    .en(take),
    .test_en(scan_en),
    .gclk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= cmd_data;
    beat_last <= cmd_last;
  end

  // header fields
  logic [5:0] beat_conn;
  logic beat_read;
  logic beat_write;
  logic [15:0] beat_host_id;
  logic entry0_present;
  logic entry1_present;

  assign beat_conn = beat[229:224];
  assign beat_read = beat[232];
  assign beat_write = beat[233];
  assign beat_host_id = beat[255:240];
  assign entry0_present = beat[96];
  assign entry1_present = beat[224];

  // free maps and their candidates
  logic [255:0] tag_used;
  logic [255:0] tag_named;
  logic [255:0] sg_used;
  logic [8:0] sg_free_count;
  logic tag_open;
  logic [7:0] tag_candidate;
  logic [7:0] sg_low;
  logic [7:0] sg_high;
  logic candidate_hold;
  logic resources;

  assign tag_allocated = tag_used;
  assign resources = tag_open && (sg_free_count >= 9'(SG_RESERVE));

  // tags named by late receive requests
  // A free tag is kept from allocation while a receive completion request names it, so that its
  // generation bit cannot come round to the request's value again. A request is only made for an
  // allocated tag, whose free comes several cycles later, so the mask may lag the list by a cycle.
  logic [255:0] named_next;

  always_comb begin
    named_next = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (named_valid[entry]) begin
        named_next[named_tags[8*entry +: 8]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_named <= named_next;
  end

  // The candidates lag the maps by one cycle. Allocations are at least two cycles apart, and one
  // beat takes the lowest and the highest free index together, so a candidate is never stale.
  // tag_open lags the same way, which is safe because a header that takes a tag is followed by an SG
  // beat.
  always_ff @(posedge clk) begin
    tag_open <= |(~(tag_used | tag_named));
    if (!candidate_hold) begin
      tag_candidate <= lowest_of_256(~(tag_used | tag_named));
      sg_low <= lowest_of_256(~sg_used);
      sg_high <= highest_of_256(~sg_used);
    end
  end

  // command state
  typedef enum logic [2:0] {
    A_HEADER,
    A_FIRST,
    A_SECOND,
    A_DRAIN,
    A_ROLLBACK
  } accept_state_t;

  accept_state_t accept_state;
  logic [7:0] command_tag;
  logic [5:0] command_conn;
  logic [15:0] command_host_id;
  logic [7:0] command_d_ticket;
  logic [7:0] sg_current;
  logic [7:0] sg_second;
  logic [2:0] sg_beats;
  logic [7:0] sg_list [SG_RESERVE];
  logic [4:0] sg_list_count;
  logic [4:0] rollback_index;
  logic drain_after_rollback;
  logic header_hold;

  // record queue to the append stage
  logic [1:0] record_count;
  logic [7:0] record_tag [2];
  logic [5:0] record_conn [2];
  logic [7:0] record_d_ticket [2];
  logic [7:0] record_s_ticket [2];
  logic record_push;
  logic record_pop;
  logic record_room;

  assign record_room = record_count != 2'd2;

  // rejected completion and exception event
  logic rej_pending;
  logic [15:0] rej_host_id;
  logic [5:0] rej_conn;
  logic [7:0] rej_code;

  // DAU take and grant counters
  logic [7:0] d_taken;
  logic [7:0] d_granted;
  logic [7:0] s_taken;
  logic [7:0] s_granted;
  logic d_occupied;
  logic s_occupied;
  logic d_take;
  logic s_take;

  assign d_take = d_req_valid && d_req_ready;
  assign s_take = s_req_valid && s_req_ready;

  // A port register is free again only after the DAU granted what it held, so counting the
  // cycles in which ours turns free counts our grants.
  always_ff @(posedge clk) begin
    if (rst) begin
      d_taken <= 8'd0;
      d_granted <= 8'd0;
      s_taken <= 8'd0;
      s_granted <= 8'd0;
      d_occupied <= 1'b0;
      s_occupied <= 1'b0;
    end else begin
      d_taken <= d_taken + 8'(d_take);
      s_taken <= s_taken + 8'(s_take);
      d_granted <= d_granted + 8'(d_occupied && d_req_ready);
      s_granted <= s_granted + 8'(s_occupied && s_req_ready);
      d_occupied <= d_take || (d_occupied && !d_req_ready);
      s_occupied <= s_take || (s_occupied && !s_req_ready);
    end
  end

  // link writes waiting for the descriptor port
  logic [1:0] link_count;
  logic [7:0] link_addr [2];
  logic [7:0] link_tag [2];
  logic [5:0] link_conn [2];
  logic link_push;
  logic [7:0] link_push_addr;
  logic link_send;
  logic link_pop;

  // descriptor port, link writes first unless a header already waits
  logic header_request;
  logic header_take;

  assign link_send = (link_count != 2'd0) && !header_hold;
  assign d_req_valid = link_send || header_request;
  assign header_take = header_request && !link_send && d_req_ready;
  assign link_pop = link_send && d_req_ready;
  assign d_req_op = DAU_WRITE;

  always_comb begin
    if (link_send) begin
      d_req_addr = link_addr[0];
      d_req_data = {4'b0, 1'b1, link_tag[0], 243'b0};
      d_req_mask = LINK_MASK;
    end else begin
      d_req_addr = tag_candidate;
      d_req_data = {1'b0, ~tag_generation[tag_candidate], 3'b0, 8'b0, sg_low, beat[236:232], beat[229:0]};
      d_req_mask = {256{1'b1}};
    end
  end

  // header and SG checks
  logic [7:0] header_code;
  logic sg_bad;
  logic first_last;

  always_comb begin
    if (!conn_enable[beat_conn]) begin
      header_code = EXC_CONN_DISABLED;
    end else if ((beat_read && beat_write) || (!beat_read && !beat_write && (beat[223:192] != 32'd0)) || beat_last) begin
      header_code = EXC_BAD_COMMAND;
    end else begin
      header_code = 8'd0;
    end
  end

  assign sg_bad = !entry0_present
                  || (!beat_last && !entry1_present)
                  || (!beat_last && (sg_beats == 3'(SG_BEATS_MAX - 1)));
  assign first_last = beat_last && !entry1_present;

  // SG port
  logic [7:0] first_next;
  logic [7:0] second_next;

  assign first_next = first_last ? 8'd0 : sg_low;
  assign second_next = beat_last ? 8'd0 : sg_current;
  assign s_req_op = DAU_WRITE;

  always_comb begin
    s_req_valid = 1'b0;
    s_req_addr = sg_current;
    s_req_data = {command_host_id, 7'b0, first_last, first_next, beat[95:0]};
    if (accept_state == A_FIRST) begin
      s_req_valid = beat_valid && !sg_bad && (record_room || !first_last);
    end else if (accept_state == A_SECOND) begin
      s_req_valid = record_room || !beat_last;
      s_req_addr = sg_second;
      s_req_data = {command_host_id, 7'b0, beat_last, second_next, beat[223:128]};
    end
  end

  assign header_request = (accept_state == A_HEADER) && beat_valid && (header_hold || (header_code == 8'd0));
  assign candidate_hold = (header_request && !header_take) || ((accept_state == A_FIRST) && s_req_valid && !s_req_ready);

  // accept state machine
  logic reject;
  logic [7:0] reject_code;
  logic tag_allocate;
  logic [1:0] sg_allocate;
  logic rollback_free;
  logic rollback_tag;

  always_comb begin
    consume = 1'b0;
    reject = 1'b0;
    reject_code = EXC_BAD_COMMAND;
    tag_allocate = 1'b0;
    sg_allocate = 2'd0;
    record_push = 1'b0;
    rollback_free = 1'b0;
    rollback_tag = 1'b0;
    case (accept_state)
      A_HEADER: begin
        if (beat_valid && !header_hold && (header_code != 8'd0) && !rej_pending) begin
          reject = 1'b1;
          reject_code = header_code;
          consume = 1'b1;
        end else if (header_take) begin
          tag_allocate = 1'b1;
          sg_allocate = 2'd1;
          consume = 1'b1;
        end
      end

      A_FIRST: begin
        if (beat_valid && sg_bad && !rej_pending) begin
          reject = 1'b1;
          consume = 1'b1;
        end else if (s_take) begin
          if (first_last) begin
            record_push = 1'b1;
            consume = 1'b1;
          end else begin
            sg_allocate = beat_last ? 2'd1 : 2'd2;
          end
        end
      end

      A_SECOND: begin
        if (s_take) begin
          record_push = beat_last;
          consume = 1'b1;
        end
      end

      A_DRAIN: begin
        consume = beat_valid;
      end

      default: begin
        rollback_free = 1'b1;
        rollback_tag = rollback_index == sg_list_count - 5'd1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_state <= A_HEADER;
      header_hold <= 1'b0;
      sg_list_count <= 5'd0;
      rollback_index <= 5'd0;
    end else begin
      header_hold <= header_request && !header_take && !link_send;
      case (accept_state)
        A_HEADER: begin
          if (reject && !beat_last) begin
            accept_state <= A_DRAIN;
          end else if (header_take) begin
            sg_list_count <= 5'd1;
            accept_state <= A_FIRST;
          end
        end

        A_FIRST: begin
          if (reject) begin
            rollback_index <= 5'd0;
            accept_state <= A_ROLLBACK;
          end else if (s_take) begin
            if (first_last) begin
              accept_state <= A_HEADER;
            end else begin
              sg_list_count <= sg_list_count + 5'(sg_allocate);
              accept_state <= A_SECOND;
            end
          end
        end

        A_SECOND: begin
          if (s_take && beat_last) begin
            accept_state <= A_HEADER;
          end else if (s_take) begin
            accept_state <= A_FIRST;
          end
        end

        A_DRAIN: begin
          if (beat_valid && beat_last) begin
            accept_state <= A_HEADER;
          end
        end

        default: begin
          rollback_index <= rollback_index + 5'd1;
          if (rollback_tag && drain_after_rollback) begin
            accept_state <= A_DRAIN;
          end else if (rollback_tag) begin
            accept_state <= A_HEADER;
          end
        end
      endcase
    end
  end

  // command registers, loaded as the command moves on
  always_ff @(posedge clk) begin
    if (header_take) begin
      command_tag <= tag_candidate;
      command_conn <= beat_conn;
      command_host_id <= beat_host_id;
      command_d_ticket <= d_taken + 8'd1;
      sg_current <= sg_low;
      sg_beats <= 3'd0;
      sg_list[0] <= sg_low;
    end

    if ((accept_state == A_FIRST) && (sg_allocate != 2'd0)) begin
      sg_second <= sg_low;
      sg_list[sg_list_count[3:0]] <= sg_low;
      if (sg_allocate == 2'd2) begin
        sg_current <= sg_high;
        sg_list[sg_list_count[3:0] + 4'd1] <= sg_high;
      end
    end

    if ((accept_state == A_SECOND) && s_take) begin
      sg_beats <= sg_beats + 3'd1;
    end

    if (reject) begin
      drain_after_rollback <= !beat_last;
    end
  end

  // port register and ready
  // Ready is a flop, so it is raised only for a cycle in which the beat register is sure to be
  // free at its end. It never stays high two cycles running, and before a header it also waits
  // for a free tag and SG_RESERVE free SG indices.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      beat_valid <= 1'b0;
      expect_header <= 1'b1;
    end else begin
      ready_q <= !ready_q && (!beat_valid || consume) && (!expect_header || resources);
      if (take) begin
        beat_valid <= 1'b1;
        expect_header <= cmd_last;
      end else if (consume) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // free maps
  logic [255:0] tag_set;
  logic [255:0] tag_clear;
  logic [255:0] sg_set;
  logic [255:0] sg_clear;

  always_comb begin
    tag_set = '0;
    tag_clear = '0;
    sg_set = '0;
    sg_clear = '0;
    if (tag_allocate) begin
      tag_set[tag_candidate] = 1'b1;
    end
    if (free_tag_valid) begin
      tag_clear[free_tag] = 1'b1;
    end
    if (rollback_tag) begin
      tag_clear[command_tag] = 1'b1;
    end
    if (sg_allocate != 2'd0) begin
      sg_set[sg_low] = 1'b1;
    end
    if (sg_allocate == 2'd2) begin
      sg_set[sg_high] = 1'b1;
    end
    if (free_sg_valid) begin
      sg_clear[free_sg] = 1'b1;
    end
    if (rollback_free) begin
      sg_clear[sg_list[rollback_index[3:0]]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_used <= '0;
      sg_used <= '0;
      sg_free_count <= 9'd256;
    end else begin
      tag_used <= (tag_used & ~tag_clear) | tag_set;
      sg_used <= (sg_used & ~sg_clear) | sg_set;
      sg_free_count <= sg_free_count + 9'(free_sg_valid) + 9'(rollback_free) - 9'(sg_allocate);
    end
  end

  // generation of each tag, flipped at every allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_generation <= '0;
    end else if (tag_allocate) begin
      tag_generation[tag_candidate] <= ~tag_generation[tag_candidate];
    end
  end

  // rejected completions and exception events
  always_ff @(posedge clk) begin
    if (rst) begin
      rej_pending <= 1'b0;
      exc_event_valid <= 1'b0;
    end else begin
      exc_event_valid <= reject;
      if (reject) begin
        rej_pending <= 1'b1;
      end else if (rej_ready) begin
        rej_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reject) begin
      exc_event_code <= reject_code;
      rej_code <= reject_code;
      rej_host_id <= (accept_state == A_HEADER) ? beat_host_id : command_host_id;
      rej_conn <= (accept_state == A_HEADER) ? beat_conn : command_conn;
    end
  end

  assign rej_valid = rej_pending;
  assign rej_data = {72'b0, rej_code, 16'b0, CPL_REJECTED, rej_conn, 8'b0, rej_host_id};

  // record queue
  logic d_done;
  logic s_done;
  logic [7:0] d_difference;
  logic [7:0] s_difference;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= 2'd0;
    end else begin
      record_count <= record_count + 2'(record_push) - 2'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop) begin
      record_tag[0] <= record_tag[1];
      record_conn[0] <= record_conn[1];
      record_d_ticket[0] <= record_d_ticket[1];
      record_s_ticket[0] <= record_s_ticket[1];
    end
    if (record_push) begin
      if (record_count == 2'd0 || (record_count == 2'd1 && record_pop)) begin
        record_tag[0] <= command_tag;
        record_conn[0] <= command_conn;
        record_d_ticket[0] <= command_d_ticket;
        record_s_ticket[0] <= s_taken + 8'd1;
      end else begin
        record_tag[1] <= command_tag;
        record_conn[1] <= command_conn;
        record_d_ticket[1] <= command_d_ticket;
        record_s_ticket[1] <= s_taken + 8'd1;
      end
    end
  end

  // A ticket is the take count after the command's last write, and the append waits until as
  // many grants have been seen. The counters wrap, so the difference is read as a signed number.
  assign d_difference = d_granted - record_d_ticket[0];
  assign s_difference = s_granted - record_s_ticket[0];
  assign d_done = !d_difference[7];
  assign s_done = !s_difference[7];

  // append stage
  logic append_wait;
  logic [7:0] append_tag;
  logic [5:0] append_conn_q;
  logic [8:0] old_count;

  assign c_req_valid = !append_wait && (record_count != 2'd0) && d_done && s_done && (link_count != 2'd2);
  assign c_req_op = DAU_APPEND;
  assign c_req_addr = record_conn[0];
  assign c_req_data = {248'b0, record_tag[0]};
  assign record_pop = c_req_valid && c_req_ready;
  assign old_count = c_rsp_data[CONN_COUNT_LSB +: 9];
  assign link_push = append_wait && c_rsp_valid && (old_count != 9'd0);
  assign link_push_addr = c_rsp_data[CONN_TAIL_LSB +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      append_wait <= 1'b0;
      append_valid <= 1'b0;
    end else begin
      append_valid <= append_wait && c_rsp_valid;
      if (record_pop) begin
        append_wait <= 1'b1;
      end else if (c_rsp_valid) begin
        append_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop) begin
      append_tag <= record_tag[0];
      append_conn_q <= record_conn[0];
    end
    if (append_wait && c_rsp_valid) begin
      append_conn <= append_conn_q;
    end
  end

  // link queue
  always_ff @(posedge clk) begin
    if (rst) begin
      link_count <= 2'd0;
    end else begin
      link_count <= link_count + 2'(link_push) - 2'(link_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (link_pop) begin
      link_addr[0] <= link_addr[1];
      link_tag[0] <= link_tag[1];
      link_conn[0] <= link_conn[1];
    end
    if (link_push) begin
      if (link_count == 2'd0 || (link_count == 2'd1 && link_pop)) begin
        link_addr[0] <= link_push_addr;
        link_tag[0] <= append_tag;
        link_conn[0] <= append_conn_q;
      end else begin
        link_addr[1] <= link_push_addr;
        link_tag[1] <= append_tag;
        link_conn[1] <= append_conn_q;
      end
    end
  end

  // commands of the swept connection still on their way to the list
  logic swept;

  always_comb begin
    swept = 1'b0;
    if ((accept_state == A_HEADER) && header_hold && (beat_conn == sweep_conn)) begin
      swept = 1'b1;
    end
    if ((accept_state != A_HEADER) && (accept_state != A_DRAIN) && (command_conn == sweep_conn)) begin
      swept = 1'b1;
    end
    if ((record_count != 2'd0) && (record_conn[0] == sweep_conn)) begin
      swept = 1'b1;
    end
    if ((record_count == 2'd2) && (record_conn[1] == sweep_conn)) begin
      swept = 1'b1;
    end
    if (append_wait && (append_conn_q == sweep_conn)) begin
      swept = 1'b1;
    end
    if ((link_count != 2'd0) && (link_conn[0] == sweep_conn)) begin
      swept = 1'b1;
    end
    if ((link_count == 2'd2) && (link_conn[1] == sweep_conn)) begin
      swept = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_busy <= 1'b0;
    end else begin
      cmd_busy <= swept;
    end
  end

endmodule

// We take the place commands in PDU order, walk the task's SG list to the entry that holds the buffer
// offset, and write the data segment to the host as one request per contiguous piece, realigned to byte 0
// of its first beat. The walker keeps its last position, and when it leaves a task that is still open
// it writes that position into the task's descriptor, so the task resumes there when it comes back
// instead of at its first entry. The position of the task it left stays in hand as well, so two tasks
// taking turns change over as fast as one task runs on. The start entry of a new task waiting at the
// input and the entry after the current one are prefetched, and a walk that used up its entry steps
// into the next one while idle, so SG reads stay off the per-PDU path. Status and exceptions follow
// their data and go to the completion unit only after the host has accepted every earlier write.
module isoe_rx_place
  import isoe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pc_valid,
  input  logic         pc_granted,
  output logic         pc_ready,
  input  logic [1:0]   pc_kind,
  input  logic [7:0]   pc_tag,
  input  logic [5:0]   pc_conn,
  input  logic [7:0]   pc_first_sg,
  input  logic [7:0]   pc_start_sg,
  input  logic [31:0]  pc_start_base,
  input  logic [31:0]  pc_offset,
  input  logic [23:0]  pc_len,
  input  logic [7:0]   pc_response,
  input  logic [7:0]   pc_status,
  input  logic [7:0]   pc_exc,
  input  logic         pc_overflow,
  input  logic         pc_underflow,
  input  logic [31:0]  pc_residual,
  input  logic [31:0]  pc_total,
  input  logic         pc_write,
  input  logic         pc_generation,

  input  logic         pd_valid,
  output logic         pd_ready,
  input  logic [127:0] pd_data,
  input  logic         pd_last,
  input  logic         pd_error,

  input  logic         hint_valid,
  input  logic [7:0]   hint_tag,
  input  logic [7:0]   hint_start_sg,

  input  logic [63:0]  conn_enable,

  output logic         sg_req_valid,
  input  logic         sg_req_ready,
  output logic [7:0]   sg_req_addr,
  input  logic         sg_rsp_valid,
  input  logic [127:0] sg_rsp_data,

  input  logic         free_sg_valid,
  input  logic [7:0]   free_sg,

  output logic         desc_req_valid,
  input  logic         desc_req_ready,
  output logic [7:0]   desc_req_addr,
  output logic [255:0] desc_req_data,
  output logic [255:0] desc_req_mask,
  input  logic         desc_rsp_valid,

  output logic         dma_wr_req_valid,
  input  logic         dma_wr_req_ready,
  output logic [63:0]  dma_wr_req_addr,
  output logic [23:0]  dma_wr_req_len,
  output logic         dma_wr_valid,
  input  logic         dma_wr_ready,
  output logic [127:0] dma_wr_data,
  output logic         dma_wr_last,

  output logic         cplq_valid,
  input  logic         cplq_ready,
  output logic [127:0] cplq_data,
  output logic [7:0]   cplq_first_sg,
  output logic         cplq_single,
  output logic         cplq_write,
  output logic         cplq_generation,

  output logic [23:0]  listed_tags,
  output logic [2:0]   listed_valid,

  output logic         sg_end_valid,
  output logic [5:0]   sg_end_conn,

  output logic         place_idle
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_EXCEPTION = 2'd3;

  localparam logic [1:0] PIECE_PLACE = 2'd0;
  localparam logic [1:0] PIECE_DROP = 2'd1;
  localparam logic [1:0] PIECE_NODATA = 2'd2;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_FETCH,
    WALK_LOCATE,
    WALK_CUT,
    WALK_TAIL,
    WALK_TOKEN
  } walk_state_t;

  walk_state_t walk_state;

  // entry register
  logic         entry_held;
  logic         take_entry;
  logic [1:0]   entry_kind;
  logic [7:0]   entry_tag;
  logic [5:0]   entry_conn;
  logic [7:0]   entry_first_sg;
  logic [7:0]   entry_start_sg;
  logic [31:0]  entry_start_base;
  logic [7:0]   entry_response;
  logic [7:0]   entry_status;
  logic [7:0]   entry_exc;
  logic         entry_overflow;
  logic         entry_underflow;
  logic [31:0]  entry_residual;
  logic [31:0]  entry_total;
  logic         entry_write;
  logic         entry_generation;
  logic         entry_clk;
  logic         entry_ahead;
  logic         ahead_freed;

  // walk position
  logic [31:0]  walk_offset;
  logic [23:0]  walk_remain;
  logic [32:0]  walk_end;
  logic         walk_clk;
  logic         mode_place;
  logic         mode_post;
  logic         mode_cond;
  logic         mode_sg_end;

  // current entry, kept across PDUs
  logic         cur_valid;
  logic [7:0]   cur_tag;
  logic [7:0]   cur_index;
  logic [31:0]  cur_base;
  logic [32:0]  cur_end;
  logic [63:0]  cur_addr;
  logic [7:0]   cur_next;
  logic         cur_last;
  logic [15:0]  cur_host;
  logic [31:0]  cur_len;
  logic         cur_base_set;
  logic         cur_saved;
  logic         cur_done;
  logic [5:0]   cur_conn;
  logic         cur_spent;
  logic         cur_same;
  logic         cur_step;
  logic         cur_load;
  logic         cur_clk;
  logic         resume;
  logic         load_idle;
  logic         load_stage;
  logic [7:0]   load_index;

  // entry wanted by the walker
  logic [7:0]   fetch_index;
  logic [31:0]  fetch_base;
  logic         fetch_base_set;
  logic         fetch_from_start;
  logic         fetch_set;
  logic [7:0]   fetch_set_index;
  logic [31:0]  fetch_set_base;
  logic         fetch_set_start;
  logic         fetch_set_next;
  logic         fetch_next;
  logic         step_wanted;
  logic         start_usable;
  logic         fetch_clk;

  // staging entry, filled by every SG read
  logic         stage_valid;
  logic [7:0]   stage_index;
  logic [63:0]  stage_addr;
  logic [31:0]  stage_len;
  logic [7:0]   stage_next;
  logic         stage_last;
  logic [15:0]  stage_host;
  logic         stage_hit;
  logic         stage_fill;
  logic         stage_swap;
  logic         stage_clk;

  // start entry of the task waiting at the input
  logic         ahead_valid;
  logic [7:0]   ahead_index;
  logic [63:0]  ahead_addr;
  logic [31:0]  ahead_len;
  logic [7:0]   ahead_next;
  logic         ahead_last;
  logic [15:0]  ahead_host;
  logic         ahead_hit;
  logic         ahead_fill;
  logic         ahead_swap;
  logic         ahead_clk;
  logic         ahead_kept;
  logic         ahead_position;
  logic         ahead_saved;
  logic [7:0]   ahead_tag;
  logic [31:0]  ahead_base;
  logic [32:0]  ahead_end;
  logic         swap;
  logic         swap_valid;

  // SG read port
  logic         read_busy;
  logic         read_stale;
  logic         read_ahead;
  logic         read_spare;
  logic [7:0]   read_index;
  logic [7:0]   read_tag;
  logic         sg_req_valid_q;
  logic         read_demand;
  logic         read_lookahead;
  logic         pc_new_task;
  logic         pc_lookahead;
  logic         hint_new_task;
  logic         hint_lookahead;
  logic         read_after_ahead;
  logic         read_beyond;
  logic         read_prefetch;
  logic         read_issue;
  logic         read_issue_ahead;
  logic         read_issue_spare;
  logic [7:0]   read_issue_index;
  logic [7:0]   read_issue_tag;
  logic         fetch_hit;
  logic [63:0]  fetch_addr;
  logic [7:0]   fetch_link;
  logic         fetch_last;
  logic [15:0]  fetch_host;
  logic [32:0]  stage_fetch_end;
  logic [32:0]  ahead_fetch_end;

  // locate and cut
  logic         loc_before;
  logic         loc_seg_end;
  logic         loc_exact;
  logic         loc_from_ahead;
  logic [32:0]  loc_end;
  logic [31:0]  loc_base;
  logic [31:0]  loc_offset;
  logic [23:0]  loc_avail;
  logic         loc_clk;
  logic         cut_push;

  // SG position writes to the descriptor
  logic         save_wanted;
  logic         save_blocked;
  logic         save_issue;
  logic         save_valid;
  logic [2:0]   save_count;
  logic         save_taken;
  logic         save_clear;
  logic [7:0]   save_tag;
  logic [7:0]   save_sg;
  logic [31:0]  save_base;
  logic         save_clk;

  // piece queue, slot fields {type, address carry, addr, len, len >= 16, segment end, token}
  logic [93:0]  slot0;
  logic [93:0]  slot1;
  logic [93:0]  push_word;
  logic [93:0]  head_word;
  logic         slot0_clk;
  logic         slot1_clk;
  logic [1:0]   queue_count;
  logic         queue_write_ptr;
  logic         queue_read_ptr;
  logic         queue_space;
  logic         queue_push;
  logic         queue_pop;
  logic [1:0]   push_type;
  logic [63:0]  push_addr;
  logic         push_carry;
  logic [32:0]  push_addr_low;
  logic [23:0]  push_len;
  logic         push_seg_end;
  logic         push_token;

  // token register
  logic         token_valid;
  logic [127:0] token_word;
  logic [7:0]   token_first_sg;
  logic         token_single;
  logic         token_write;
  logic         token_generation;
  logic         token_cond;
  logic         token_load;
  logic         token_clk;
  logic [127:0] token_build;
  logic         walk_done;
  logic         tail_piece;

  // data input window
  logic [1:0]   in_count;
  logic [127:0] in_data0;
  logic [127:0] in_data1;
  logic         in_error0;
  logic         in_error1;
  logic         in_take;
  logic         in_shift;
  logic         in_load0;
  logic         in_load1;
  logic [1:0]   in_remaining;
  logic         in0_clk;
  logic         in1_clk;

  // data stage
  logic [3:0]   seg_pos;
  logic         piece_started;
  logic [23:0]  beat_remain;
  logic         beat_big;
  logic         head_valid;
  logic [1:0]   head_type;
  logic [63:0]  head_addr;
  logic         head_carry;
  logic [23:0]  head_len;
  logic         head_big;
  logic         head_seg_end;
  logic         head_token;
  logic [23:0]  remain;
  logic         remain_big;
  logic         last_beat;
  logic [4:0]   size;
  logic [4:0]   sum;
  logic         need_next;
  logic [1:0]   pop_count;
  logic         advance;
  logic         piece_end;
  logic         beat_push;
  logic [255:0] window;
  logic [127:0] shifted;
  logic         token_take;
  logic         segment_error;
  logic         digest_override;
  logic [23:0]  remain_after;

  // host write ports
  logic         out_valid;
  logic         out_last;
  logic [127:0] out_data;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         port_free;
  logic         out_load;
  logic         out_valid_next;
  logic         skid_valid_next;
  logic         beat_taken;
  logic         out_clk;
  logic         skid_clk;
  logic         req_valid;
  logic         req_load;
  logic         req_taken;
  logic         req_valid_next;
  logic         req_clk;

  // completion hold
  logic         hold_valid;
  logic [127:0] hold_word;
  logic [7:0]   hold_first_sg;
  logic         hold_single;
  logic         hold_write;
  logic         hold_generation;
  logic [1:0]   hold_beats;
  logic         hold_request;
  logic         hold_clk;
  logic         hold_taken;

  logic         sg_end_valid_q;

  // -------------------------------------------------------------------------------------------------
  // entry register

  assign walk_done = (cut_push && loc_seg_end && !mode_post)
                  || ((walk_state == WALK_TAIL) && (queue_space || !tail_piece) && !mode_post)
                  || ((walk_state == WALK_TOKEN) && !token_valid);

  assign pc_ready = !rst && (!entry_held || walk_done);
  assign take_entry = pc_valid && pc_ready;

  isoe_clock_gate u_entry_gate (
    .clk(clk),
    .en(take_entry || rst),
    .test_en(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_kind <= pc_kind;
    entry_tag <= pc_tag;
    entry_conn <= pc_conn;
    entry_first_sg <= pc_first_sg;
    entry_start_sg <= pc_start_sg;
    entry_start_base <= pc_start_base;
    entry_response <= pc_response;
    entry_status <= pc_status;
    entry_exc <= pc_exc;
    entry_overflow <= pc_overflow;
    entry_underflow <= pc_underflow;
    entry_residual <= pc_residual;
    entry_total <= pc_total;
    entry_write <= pc_write;
    entry_generation <= pc_generation;
  end

  // Whether the ahead register holds the position from which the new entry's data resumes is judged when
  // the entry is taken, so the walker needs no compare before it loads the entry. The ahead register
  // cannot take a swap in that cycle, since the walker takes no entry while it fetches or resumes. The
  // flag is dropped when a read or a free changes the register, and once the walker leaves the idle state.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_ahead <= 1'b0;
    end else if (take_entry) begin
      entry_ahead <= ahead_kept && (ahead_tag == pc_tag) && !pc_kind[1] && (pc_len != 24'd0)
                  && (pc_offset >= ahead_base) && !ahead_fill && !ahead_freed && !(cur_valid && (cur_tag == pc_tag));
    end else if (ahead_fill || ahead_freed || (walk_state != WALK_IDLE)) begin
      entry_ahead <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------------------------------
  // walker

  assign tail_piece = (walk_remain != 24'd0) || mode_post;
  assign stage_hit = stage_valid && (stage_index == fetch_index);
  assign ahead_hit = ahead_valid && (ahead_index == fetch_index);
  assign fetch_hit = stage_hit || ahead_hit;

  // A new task starts at the SG position its descriptor held when the parser read it, which lies at or
  // before the offset of every later Data-In of the task. The check against the offset only guards
  // against a position that does not.
  assign start_usable = entry_kind[1] || (walk_offset >= entry_start_base);

  // A walk whose last piece ended exactly at the end of its entry has used the entry up. While the walker
  // is idle it then takes the next entry from staging, so that the task's next Data-In, and the position
  // kept when the walker leaves the task, start in the entry that holds their offset.
  assign step_wanted = (walk_state == WALK_IDLE) && !entry_held && cur_spent && cur_valid && !cur_last && !cur_done
                    && conn_enable[cur_conn];
  assign cur_step = step_wanted && fetch_next && stage_hit;

  always_comb begin
    fetch_set = 1'b0;
    fetch_set_index = entry_first_sg;
    fetch_set_base = 32'd0;
    fetch_set_start = 1'b0;
    fetch_set_next = 1'b0;
    if (step_wanted && !fetch_next) begin
      fetch_set = 1'b1;
      fetch_set_index = cur_next;
      fetch_set_base = cur_end[31:0];
      fetch_set_next = 1'b1;
    end
    if ((walk_state == WALK_IDLE) && entry_held) begin
      fetch_set = 1'b1;
      if (start_usable) begin
        fetch_set_index = entry_start_sg;
        fetch_set_base = entry_start_base;
        fetch_set_start = 1'b1;
      end
    end
    if (walk_state == WALK_CUT) begin
      fetch_set = 1'b1;
      fetch_set_index = cur_next;
      fetch_set_base = cur_end[31:0];
      fetch_set_next = 1'b1;
    end
  end

  isoe_clock_gate u_fetch_gate (
    .clk(clk),
    .en(fetch_set || rst),
    .test_en(scan_en),
    .gclk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_index <= fetch_set_index;
    fetch_base <= fetch_set_base;
    fetch_base_set <= fetch_set_base != 32'd0;
    fetch_from_start <= fetch_set_start;
    fetch_next <= fetch_set_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state <= WALK_IDLE;
      entry_held <= 1'b0;
      mode_place <= 1'b0;
      mode_post <= 1'b0;
      mode_cond <= 1'b0;
      mode_sg_end <= 1'b0;
      sg_end_valid_q <= 1'b0;
    end else begin
      sg_end_valid_q <= 1'b0;
      if (walk_done) begin
        entry_held <= 1'b0;
        walk_state <= WALK_IDLE;
      end
      if (take_entry) begin
        entry_held <= 1'b1;
      end

      case (walk_state)
        WALK_IDLE: begin
          if (entry_held && !save_blocked) begin
            mode_sg_end <= 1'b0;
            mode_place <= 1'b0;
            mode_post <= 1'b0;
            mode_cond <= 1'b0;
            walk_state <= WALK_TAIL;

            // The parser makes an entry only for a PDU whose enable bit was set as it left the check stage,
            // and the sweep waits for every entry, so an entry is placed and posted even when the
            // connection has been disabled since, for example by the data digest of this very PDU.
            if (entry_kind == KIND_EXCEPTION) begin
              mode_post <= 1'b1;
              if (!(cur_valid && (cur_tag == entry_tag))) begin
                walk_state <= WALK_FETCH;
              end
            end else begin
              if ((entry_kind != KIND_STATUS) && (walk_remain != 24'd0)) begin
                mode_place <= 1'b1;
                mode_post <= 1'b1;
                mode_cond <= (entry_kind == KIND_DATA);
                if (entry_ahead || (cur_same && (walk_offset >= cur_base))) begin
                  walk_state <= WALK_CUT;
                end else begin
                  walk_state <= WALK_FETCH;
                end
              end else if (entry_kind != KIND_DATA) begin
                mode_post <= 1'b1;
                if (!(cur_valid && (cur_tag == entry_tag))) begin
                  walk_state <= WALK_FETCH;
                end
              end
            end
          end
        end

        WALK_FETCH: begin
          if (fetch_hit && mode_place) begin
            walk_state <= WALK_LOCATE;
          end else if (fetch_hit) begin
            walk_state <= WALK_TAIL;
          end
        end

        WALK_LOCATE: begin
          walk_state <= WALK_CUT;
        end

        WALK_CUT: begin
          if (loc_before || queue_space) begin
            if (!loc_before && loc_seg_end) begin
              if (mode_post) begin
                walk_state <= WALK_TOKEN;
              end
            end else if (!cur_last) begin
              walk_state <= WALK_FETCH;
            end else begin
              mode_sg_end <= 1'b1;
              mode_post <= 1'b1;
              mode_cond <= 1'b0;
              sg_end_valid_q <= 1'b1;
              walk_state <= WALK_TAIL;
            end
          end
        end

        WALK_TAIL: begin
          if ((queue_space || !tail_piece) && mode_post) begin
            walk_state <= WALK_TOKEN;
          end
        end

        WALK_TOKEN: begin
        end

        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  assign sg_end_valid = sg_end_valid_q && !rst;
  assign sg_end_conn = entry_conn;

  // Offset and remaining length move with every placed piece. Their sum, the end of the segment's
  // data in the buffer, does not, so it is added once at the input.
  assign cut_push = (walk_state == WALK_CUT) && !loc_before && queue_space;

  isoe_clock_gate u_walk_gate (
    .clk(clk),
    .en(take_entry || cut_push || rst),
    .test_en(scan_en),
    .gclk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (take_entry) begin
      walk_offset <= pc_offset;
      walk_remain <= pc_len;
      walk_end <= {1'b0, pc_offset} + {9'd0, pc_len};
    end else if (loc_seg_end) begin
      walk_offset <= walk_end[31:0];
      walk_remain <= 24'd0;
    end else begin
      walk_offset <= cur_end[31:0];
      walk_remain <= walk_remain - loc_avail;
    end
  end

  // Current entry, loaded by a fetch, by a task that resumes from the ahead register, or by a step. A
  // resume does not wait for the connection check, because loading an entry of a disabled connection
  // moves no data and writes no position.
  assign cur_same = cur_valid && (cur_tag == entry_tag);
  assign resume = (walk_state == WALK_IDLE) && entry_held && entry_ahead && !save_blocked;
  assign cur_load = ((walk_state == WALK_FETCH) && fetch_hit) || resume || cur_step;

  // In the idle state an entry held means a resume from ahead and none a step from staging, so the source
  // follows from registered state alone.
  assign load_idle = (walk_state == WALK_IDLE) && entry_held;
  assign load_stage = (walk_state == WALK_IDLE) ? !entry_held : stage_hit;
  assign load_index = load_idle ? ahead_index : fetch_index;
  assign fetch_addr = load_stage ? stage_addr : ahead_addr;
  assign stage_fetch_end = {1'b0, fetch_base} + {1'b0, stage_len};
  assign ahead_fetch_end = {1'b0, fetch_base} + {1'b0, ahead_len};
  assign fetch_link = load_stage ? stage_next : ahead_next;
  assign fetch_last = load_stage ? stage_last : ahead_last;
  assign fetch_host = load_stage ? stage_host : ahead_host;

  isoe_clock_gate u_cur_gate (
    .clk(clk),
    .en(cur_load || rst),
    .test_en(scan_en),
    .gclk(cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    if (!cur_step) begin
      cur_tag <= entry_tag;
      cur_conn <= entry_conn;
    end
    cur_index <= load_index;
    if (load_idle) begin
      cur_base <= ahead_base;
      cur_end <= ahead_end;
      cur_base_set <= ahead_base != 32'd0;
    end else begin
      cur_base <= fetch_base;
      cur_end <= load_stage ? stage_fetch_end : ahead_fetch_end;
      cur_base_set <= fetch_base_set;
    end
    cur_addr <= fetch_addr;
    cur_next <= fetch_link;
    cur_last <= fetch_last;
    cur_host <= fetch_host;
    cur_len <= load_stage ? stage_len : ahead_len;
  end

  // A freed SG index may be rewritten for a new task, so every copy of it is dropped at the free.
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (cur_load) begin
      cur_valid <= !(free_sg_valid && (free_sg == load_index));
    end else if (free_sg_valid && (free_sg == cur_index)) begin
      cur_valid <= 1'b0;
    end
  end

  // the descriptor already holds the current position, or needs none for a first entry
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_saved <= 1'b0;
    end else if (cur_load) begin
      cur_saved <= load_idle ? ahead_saved : fetch_from_start;
    end else if (save_issue) begin
      cur_saved <= 1'b1;
    end
  end

  // the last piece cut from the current entry ended exactly at its end
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_spent <= 1'b0;
    end else if (cur_load) begin
      cur_spent <= 1'b0;
    end else if (cut_push) begin
      cur_spent <= loc_seg_end && loc_exact;
    end
  end

  // The current task has ended once its status or exception has passed the walker, or a completion
  // of it has left, and its position is then never written.
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_done <= 1'b0;
    end else if (cur_load) begin
      cur_done <= 1'b0;
    end else if ((token_load && !mode_cond && (entry_tag == cur_tag))
                 || (hold_taken && (cplq_data[23:16] == cur_tag))) begin
      cur_done <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------------------------------
  // SG position writes, one waiting at the port at a time. When an entry of another task is taken and
  // the current position lies past the first entry of a task that is still open, the entry's index
  // and start offset go into that task's descriptor. Tasks that run one after another therefore write
  // nothing. Completions wait until every write has been answered, and a task whose completion has
  // left or whose connection is disabled is not written, so a write never lands after the task is
  // freed and its tag allocated again.

  assign save_wanted = (walk_state == WALK_IDLE) && entry_held && cur_valid && (cur_tag != entry_tag)
                    && cur_base_set && !cur_saved && !cur_done && conn_enable[cur_conn];
  assign save_blocked = save_wanted && save_valid;
  assign save_issue = save_wanted && !save_valid;
  assign save_taken = desc_req_valid && desc_req_ready;
  assign save_clear = !save_valid && (save_count == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      save_valid <= 1'b0;
      save_count <= 3'd0;
    end else begin
      if (save_issue) begin
        save_valid <= 1'b1;
      end else if (save_taken) begin
        save_valid <= 1'b0;
      end
      save_count <= save_count + {2'd0, save_taken} - {2'd0, desc_rsp_valid};
    end
  end

  isoe_clock_gate u_save_gate (
    .clk(clk),
    .en(save_issue || rst),
    .test_en(scan_en),
    .gclk(save_clk)
  );

  always_ff @(posedge save_clk) begin
    save_tag <= cur_tag;
    save_sg <= cur_index;
    save_base <= cur_base;
  end

  assign desc_req_valid = save_valid && !rst;
  assign desc_req_addr = save_tag;

  always_comb begin
    desc_req_data = '0;
    desc_req_data[DESC_RECEIVE_SG_LSB +: 8] = save_sg;
    desc_req_data[DESC_RECEIVE_BASE_LSB +: 32] = save_base;
    desc_req_mask = '0;
    desc_req_mask[DESC_RECEIVE_SG_LSB +: 8] = 8'hff;
    desc_req_mask[DESC_RECEIVE_BASE_LSB +: 32] = 32'hffff_ffff;
  end

  // -------------------------------------------------------------------------------------------------
  // SG reads, one outstanding: demand reads for the walker first, then the start entry of a new task
  // waiting at the input or still in the parser, then the entries after the current one

  assign read_demand = (walk_state == WALK_FETCH) && !fetch_hit;
  assign ahead_kept = ahead_valid && ahead_position;
  assign pc_new_task = pc_valid
                    && !(cur_valid && (cur_tag == pc_tag))
                    && !(entry_held && (entry_tag == pc_tag))
                    && !(ahead_kept && (ahead_tag == pc_tag));
  assign pc_lookahead = pc_new_task
                     && !(ahead_valid && (ahead_index == pc_start_sg))
                     && !(stage_valid && (stage_index == pc_start_sg));

  // The parser names the task of a Data-In in its header or check stage several cycles before the entry
  // arrives, which hides the SG read at a change of task. A waiting new task keeps the ahead register.
  assign hint_new_task = hint_valid
                      && !(cur_valid && (cur_tag == hint_tag))
                      && !(entry_held && (entry_tag == hint_tag))
                      && !(ahead_kept && (ahead_tag == hint_tag));
  assign hint_lookahead = hint_new_task
                       && !pc_new_task
                       && !(ahead_valid && (ahead_index == hint_start_sg))
                       && !(stage_valid && (stage_index == hint_start_sg));
  assign read_lookahead = pc_lookahead || hint_lookahead;
  assign read_prefetch = cur_valid && !cur_last && (walk_state != WALK_FETCH)
                      && !(stage_valid && (stage_index == cur_next));

  // Once the current list has no entry left to fetch, the staging register takes the second entry of
  // the waiting task, which a first PDU that crosses an entry boundary needs at once.
  assign read_after_ahead = ahead_valid && !ahead_last && (!cur_valid || cur_last) && (walk_state != WALK_FETCH)
                         && !(stage_valid && (stage_index == ahead_next));

  // With no new task waiting, the ahead register takes the entry after the staged one, so that a short
  // entry does not stall the walk. It does so only while the ahead register holds nothing of another task.
  assign read_beyond = cur_valid && !cur_last && stage_valid && (stage_index == cur_next) && !stage_last
                    && !pc_new_task && !hint_new_task && !(ahead_valid && (ahead_tag != cur_tag))
                    && !(ahead_valid && (ahead_index == stage_next));

  always_comb begin
    read_issue = 1'b0;
    read_issue_ahead = 1'b0;
    read_issue_spare = 1'b0;
    read_issue_index = cur_next;
    read_issue_tag = cur_tag;
    if (!read_busy) begin
      if (read_demand) begin
        read_issue = 1'b1;
        read_issue_index = fetch_index;
        read_issue_tag = entry_tag;
      end else if (read_lookahead) begin
        read_issue = 1'b1;
        read_issue_ahead = 1'b1;
        read_issue_index = pc_lookahead ? pc_start_sg : hint_start_sg;
        read_issue_tag = pc_lookahead ? pc_tag : hint_tag;
      end else if (read_prefetch) begin
        read_issue = 1'b1;
      end else if (read_after_ahead) begin
        read_issue = 1'b1;
        read_issue_index = ahead_next;
        read_issue_tag = ahead_tag;
      end else if (read_beyond) begin
        read_issue = 1'b1;
        read_issue_ahead = 1'b1;
        read_issue_spare = 1'b1;
        read_issue_index = stage_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
      read_stale <= 1'b0;
      sg_req_valid_q <= 1'b0;
    end else begin
      if (read_issue) begin
        read_busy <= 1'b1;
        read_stale <= 1'b0;
        sg_req_valid_q <= 1'b1;
      end
      if (sg_req_valid && sg_req_ready) begin
        sg_req_valid_q <= 1'b0;
      end
      if (sg_rsp_valid) begin
        read_busy <= 1'b0;
      end
      if (read_busy && free_sg_valid && (free_sg == read_index)) begin
        read_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_index <= read_issue_index;
      read_ahead <= read_issue_ahead;
      read_spare <= read_issue_spare;
      read_tag <= read_issue_tag;
    end
  end

  assign sg_req_valid = sg_req_valid_q && !rst;
  assign sg_req_addr = read_index;

  // The register that hands a new entry to the walker takes the old current entry in exchange, so that
  // with two tasks taking turns the entry of the other task is still at hand when it comes back. When
  // the ahead register takes the entry of a task the walker leaves, it also keeps that task's tag, start
  // offset and end, from which the task resumes without a fetch. A read answered into the same register
  // in that cycle wins.
  assign stage_fill = sg_rsp_valid && !read_ahead;
  assign ahead_fill = sg_rsp_valid && read_ahead && !(read_spare && ahead_kept && (ahead_tag != cur_tag));
  assign swap = cur_load && cur_valid && (cur_index != load_index);
  assign swap_valid = !(free_sg_valid && (free_sg == cur_index));
  assign stage_swap = swap && load_stage && !stage_fill;
  assign ahead_swap = swap && !load_stage && !ahead_fill;
  assign ahead_freed = free_sg_valid && (free_sg == ahead_index);

  isoe_clock_gate u_stage_gate (
    .clk(clk),
    .en(stage_fill || stage_swap || rst),
    .test_en(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (stage_fill) begin
      stage_index <= read_index;
      stage_addr <= sg_rsp_data[SG_ADDR_LSB +: 64];
      stage_len <= sg_rsp_data[SG_LENGTH_LSB +: 32];
      stage_next <= sg_rsp_data[SG_NEXT_LSB +: 8];
      stage_last <= sg_rsp_data[SG_LAST_BIT];
      stage_host <= sg_rsp_data[SG_HOST_ID_LSB +: 16];
    end else begin
      stage_index <= cur_index;
      stage_addr <= cur_addr;
      stage_len <= cur_len;
      stage_next <= cur_next;
      stage_last <= cur_last;
      stage_host <= cur_host;
    end
  end

  isoe_clock_gate u_ahead_gate (
    .clk(clk),
    .en(ahead_fill || ahead_swap || rst),
    .test_en(scan_en),
    .gclk(ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    if (ahead_fill) begin
      ahead_index <= read_index;
      ahead_tag <= read_tag;
      ahead_addr <= sg_rsp_data[SG_ADDR_LSB +: 64];
      ahead_len <= sg_rsp_data[SG_LENGTH_LSB +: 32];
      ahead_next <= sg_rsp_data[SG_NEXT_LSB +: 8];
      ahead_last <= sg_rsp_data[SG_LAST_BIT];
      ahead_host <= sg_rsp_data[SG_HOST_ID_LSB +: 16];
    end else begin
      ahead_index <= cur_index;
      ahead_addr <= cur_addr;
      ahead_len <= cur_len;
      ahead_next <= cur_next;
      ahead_last <= cur_last;
      ahead_host <= cur_host;
      ahead_tag <= cur_tag;
      ahead_base <= cur_base;
      ahead_end <= cur_end;
      ahead_saved <= cur_saved || save_issue;
    end
  end

  // A position is kept only for an open task that the walker leaves for another one. The flag is
  // qualified by ahead_valid, which has a reset.
  always_ff @(posedge ahead_clk) begin
    ahead_position <= !ahead_fill && (cur_tag != entry_tag) && !cur_done;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      ahead_valid <= 1'b0;
    end else begin
      if (stage_fill) begin
        stage_valid <= !read_stale && !(free_sg_valid && (free_sg == read_index));
      end else if (stage_swap) begin
        stage_valid <= swap_valid;
      end else if (free_sg_valid && (free_sg == stage_index)) begin
        stage_valid <= 1'b0;
      end
      if (ahead_fill) begin
        ahead_valid <= !read_stale && !(free_sg_valid && (free_sg == read_index));
      end else if (ahead_swap) begin
        ahead_valid <= swap_valid;
      end else if (free_sg_valid && (free_sg == ahead_index)) begin
        ahead_valid <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------------------------------
  // locate the offset in the current entry, also in the cycle that takes an entry so that a hit cuts
  // its first piece in the next cycle

  isoe_clock_gate u_loc_gate (
    .clk(clk),
    .en((walk_state == WALK_LOCATE) || ((walk_state == WALK_IDLE) && entry_held) || rst),
    .test_en(scan_en),
    .gclk(loc_clk)
  );

  assign loc_from_ahead = (walk_state == WALK_IDLE) && entry_ahead;
  assign loc_end = loc_from_ahead ? ahead_end : cur_end;
  assign loc_base = loc_from_ahead ? ahead_base : cur_base;

  always_ff @(posedge loc_clk) begin
    loc_before <= {1'b0, walk_offset} >= loc_end;
    loc_seg_end <= walk_end <= loc_end;
    loc_exact <= walk_end == loc_end;
    loc_offset <= walk_offset - loc_base;
    loc_avail <= loc_end[23:0] - walk_offset[23:0];
  end

  // -------------------------------------------------------------------------------------------------
  // piece queue, two slots

  assign queue_space = (queue_count != 2'd2);

  always_comb begin
    queue_push = cut_push;
    push_type = PIECE_PLACE;
    push_addr = {cur_addr[63:32], push_addr_low[31:0]};
    push_carry = push_addr_low[32];
    push_len = loc_seg_end ? walk_remain : loc_avail;
    push_seg_end = loc_seg_end;
    push_token = loc_seg_end && mode_post;
    if (walk_state == WALK_TAIL) begin
      queue_push = queue_space && tail_piece;
      push_type = (walk_remain != 24'd0) ? PIECE_DROP : PIECE_NODATA;
      push_carry = 1'b0;
      push_len = walk_remain;
      push_seg_end = 1'b1;
      push_token = mode_post;
    end
  end

  // The piece address is added in two halves: the low half here, its carry into the high half when
  // the request port is loaded, to keep a 64-bit add out of one cycle.
  assign push_addr_low = {1'b0, cur_addr[31:0]} + {1'b0, loc_offset};
  assign push_word = {push_type, push_carry, push_addr, push_len, push_len[23:4] != 20'd0, push_seg_end,
                      push_token};

  isoe_clock_gate u_slot0_gate (
    .clk(clk),
    .en((queue_push && !queue_write_ptr) || rst),
    .test_en(scan_en),
    .gclk(slot0_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0 <= push_word;
  end

  isoe_clock_gate u_slot1_gate (
    .clk(clk),
    .en((queue_push && queue_write_ptr) || rst),
    .test_en(scan_en),
    .gclk(slot1_clk)
  );

  always_ff @(posedge slot1_clk) begin
    slot1 <= push_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_write_ptr <= 1'b0;
      queue_read_ptr <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= !queue_write_ptr;
      end
      if (queue_pop) begin
        queue_read_ptr <= !queue_read_ptr;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  // -------------------------------------------------------------------------------------------------
  // token register, one status or exception waiting behind its data

  assign token_load = (walk_state == WALK_TOKEN) && !token_valid;

  always_comb begin
    token_build = '0;
    token_build[15:0] = cur_host;
    token_build[23:16] = entry_tag;
    token_build[29:24] = entry_conn;
    token_build[31:30] = CPL_STATUS;
    token_build[39:32] = entry_response;
    token_build[47:40] = entry_status;
    token_build[56] = entry_overflow;
    token_build[57] = entry_underflow;
    token_build[95:64] = entry_residual;
    token_build[127:96] = entry_total;
    if (entry_kind == KIND_EXCEPTION) begin
      token_build[31:30] = CPL_EXCEPTION;
      token_build[55:48] = entry_exc;
    end
    if (mode_sg_end) begin
      token_build[31:30] = CPL_EXCEPTION;
      token_build[55:48] = EXC_SG_END;
      token_build[127:96] = entry_total - {8'd0, walk_remain};
    end
  end

  isoe_clock_gate u_token_gate (
    .clk(clk),
    .en(token_load || rst),
    .test_en(scan_en),
    .gclk(token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_word <= token_build;
    token_first_sg <= entry_first_sg;
    token_single <= cur_valid && (cur_index == entry_first_sg) && cur_last;
    token_write <= entry_write;
    token_generation <= entry_generation;
    token_cond <= mode_cond;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
    end else if (token_load) begin
      token_valid <= 1'b1;
    end else if (token_take) begin
      token_valid <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------------------------------
  // data stage: one output beat a cycle from a two-beat window of the segment

  assign head_valid = (queue_count != 2'd0);
  assign head_word = queue_read_ptr ? slot1 : slot0;
  assign head_type = head_word[93:92];
  assign head_carry = head_word[91];
  assign head_addr = head_word[90:27];
  assign head_len = head_word[26:3];
  assign head_big = head_word[2];
  assign head_seg_end = head_word[1];
  assign head_token = head_word[0];

  assign remain = piece_started ? beat_remain : head_len;
  assign remain_big = piece_started ? beat_big : head_big;
  assign size = remain_big ? 5'd16 : remain[4:0];
  assign last_beat = !remain_big || (remain == 24'd16);
  assign sum = {1'b0, seg_pos} + size;
  assign need_next = sum[4] && (sum[3:0] != 4'd0);
  assign remain_after = remain - {19'd0, size};

  always_comb begin
    advance = head_valid;
    if (head_type == PIECE_NODATA) begin
      advance = advance && token_valid && !hold_valid;
    end else begin
      if (in_count == 2'd0) begin
        advance = 1'b0;
      end
      if (need_next && (in_count != 2'd2)) begin
        advance = 1'b0;
      end
      if ((head_type == PIECE_PLACE) && skid_valid) begin
        advance = 1'b0;
      end
      if ((head_type == PIECE_PLACE) && !piece_started && req_valid) begin
        advance = 1'b0;
      end
      if (head_token && last_beat && !(token_valid && !hold_valid)) begin
        advance = 1'b0;
      end
    end
  end

  assign piece_end = advance && ((head_type == PIECE_NODATA) || last_beat);
  assign queue_pop = piece_end;
  assign beat_push = advance && (head_type == PIECE_PLACE);
  assign token_take = piece_end && head_token;

  always_comb begin
    pop_count = 2'd0;
    if (advance && (head_type != PIECE_NODATA)) begin
      if (head_seg_end && last_beat) begin
        pop_count = need_next ? 2'd2 : 2'd1;
      end else if (sum[4]) begin
        pop_count = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_pos <= 4'd0;
      piece_started <= 1'b0;
    end else if (advance && (head_type != PIECE_NODATA)) begin
      seg_pos <= (head_seg_end && last_beat) ? 4'd0 : sum[3:0];
      piece_started <= !last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_remain <= remain_after;
      beat_big <= (remain_after[23:4] != 20'd0);
    end
  end

  assign window = {in_data1, in_data0};
  assign shifted = window[{1'b0, seg_pos, 3'b000} +: 128];

  // input window
  assign pd_ready = !rst && ((in_count != 2'd2) || (pop_count != 2'd0));
  assign in_take = pd_valid && pd_ready;
  assign in_remaining = in_count - pop_count;
  assign in_shift = (pop_count == 2'd1) && (in_count == 2'd2);
  assign in_load0 = in_take && (in_remaining == 2'd0);
  assign in_load1 = in_take && (in_remaining == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_count <= 2'd0;
    end else begin
      in_count <= in_remaining + {1'b0, in_take};
    end
  end

  isoe_clock_gate u_in0_gate (
    .clk(clk),
    .en(in_shift || in_load0 || rst),
    .test_en(scan_en),
    .gclk(in0_clk)
  );

  always_ff @(posedge in0_clk) begin
    if (in_shift) begin
      in_data0 <= in_data1;
      in_error0 <= in_error1;
    end else begin
      in_data0 <= pd_data;
      in_error0 <= pd_last && pd_error;
    end
  end

  isoe_clock_gate u_in1_gate (
    .clk(clk),
    .en(in_load1 || rst),
    .test_en(scan_en),
    .gclk(in1_clk)
  );

  always_ff @(posedge in1_clk) begin
    in_data1 <= pd_data;
    in_error1 <= pd_last && pd_error;
  end

  // -------------------------------------------------------------------------------------------------
  // write data port with a skid register, so the host ready only reaches the port register

  assign beat_taken = dma_wr_valid && dma_wr_ready;
  assign port_free = !out_valid || dma_wr_ready;
  assign out_load = port_free && (skid_valid || beat_push);
  assign out_valid_next = port_free ? (skid_valid || beat_push) : 1'b1;
  assign skid_valid_next = port_free ? 1'b0 : (skid_valid || beat_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  isoe_clock_gate u_out_gate (
    .clk(clk),
    .en(out_load || rst),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid)
      out_data <= skid_data;
    else
      out_data <= shifted;
  end

  // dma_wr_last is a control output, so it gets a reset although the port qualifies it by valid
  always_ff @(posedge out_clk) begin
    if (rst)
      out_last <= 1'b0;
    else if (skid_valid)
      out_last <= skid_last;
    else
      out_last <= last_beat;
  end

  isoe_clock_gate u_skid_gate (
    .clk(clk),
    .en((beat_push && !port_free) || rst),
    .test_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= shifted;
    skid_last <= last_beat;
  end

  assign dma_wr_valid = out_valid;
  assign dma_wr_data = out_data;
  assign dma_wr_last = out_last;

  // write request port, loaded with the first beat of each placed piece
  assign req_taken = dma_wr_req_valid && dma_wr_req_ready;
  assign req_load = beat_push && !piece_started;
  assign req_valid_next = req_load || (req_valid && !req_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= req_valid_next;
    end
  end

  isoe_clock_gate u_req_gate (
    .clk(clk),
    .en(req_load || rst),
    .test_en(scan_en),
    .gclk(req_clk)
  );

  always_ff @(posedge req_clk) begin
    dma_wr_req_addr <= {head_addr[63:32] + {31'd0, head_carry}, head_addr[31:0]};
    dma_wr_req_len <= head_len;
  end

  assign dma_wr_req_valid = req_valid;

  // -------------------------------------------------------------------------------------------------
  // completion hold: counts the requests and beats still ahead of it at the host ports

  assign segment_error = (head_type != PIECE_NODATA) && (need_next ? in_error1 : in_error0);
  assign digest_override = segment_error && (token_word[31:30] == CPL_STATUS);

  isoe_clock_gate u_hold_gate (
    .clk(clk),
    .en(token_take || rst),
    .test_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= token_word;
    if (digest_override) begin
      hold_word[31:30] <= CPL_EXCEPTION;
      hold_word[55:48] <= EXC_DATA_DIGEST;
    end
    hold_first_sg <= token_first_sg;
    hold_single <= token_single;
    hold_write <= token_write;
    hold_generation <= token_generation;
  end

  assign hold_taken = cplq_valid && cplq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_beats <= 2'd0;
      hold_request <= 1'b0;
    end else if (token_take) begin
      hold_valid <= !token_cond || segment_error;
      hold_beats <= {1'b0, out_valid_next} + {1'b0, skid_valid_next};
      hold_request <= req_valid_next;
    end else begin
      if (hold_taken) begin
        hold_valid <= 1'b0;
      end
      if (beat_taken && (hold_beats != 2'd0)) begin
        hold_beats <= hold_beats - 2'd1;
      end
      if (req_taken) begin
        hold_request <= 1'b0;
      end
    end
  end

  assign cplq_valid = hold_valid && (hold_beats == 2'd0) && !hold_request && save_clear && pc_granted && !rst;
  assign cplq_data = hold_word;
  assign cplq_first_sg = hold_first_sg;
  assign cplq_single = hold_single;
  assign cplq_write = hold_write;
  assign cplq_generation = hold_generation;

  // Every entry, token and hold names a task whose completion request may still reach the completion
  // unit, so the command manager keeps these tags from allocation.
  assign listed_tags = {hold_word[23:16], token_word[23:16], entry_tag};
  assign listed_valid = {hold_valid, token_valid, entry_held};

  // -------------------------------------------------------------------------------------------------
  // idle, the placement part of rx_idle

  assign place_idle = !entry_held
                   && (walk_state == WALK_IDLE)
                   && (queue_count == 2'd0)
                   && !token_valid
                   && (in_count == 2'd0)
                   && !out_valid
                   && !skid_valid
                   && !req_valid
                   && !hold_valid
                   && save_clear;

endmodule

// We post completions from placement, the transmit side and the command manager on cpl_* in the order
// they are accepted, and queue every live task that ends for freeing. A task's completion is accepted
// only once no transmit job, host read or unsent PDU names its tag, and accepting it cancels the task's
// stored R2Ts. A request whose tag is free or of another generation belongs to a task that has ended
// and is dropped. The free engine walks the task's SG list, returning each SG index and then the tag.
// A connection sweep holds off new work until both paths and this unit are idle, then scans all
// allocated tags and posts an aborted completion for every current task of the connection.
module isoe_cpl
  import isoe_pkg::*;
#(
  parameter int TX_JOBS = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cplq_valid,
  output logic         cplq_ready,
  input  logic [127:0] cplq_data,
  input  logic [7:0]   cplq_first_sg,
  input  logic         cplq_single,
  input  logic         cplq_write,
  input  logic         cplq_generation,

  input  logic         txexc_valid,
  output logic         txexc_ready,
  input  logic [127:0] txexc_data,
  input  logic         txexc_generation,

  input  logic         rej_valid,
  output logic         rej_ready,
  input  logic [127:0] rej_data,

  input  logic         sweep_req,
  input  logic [5:0]   sweep_conn,
  output logic         sweep_busy,
  input  logic         rx_idle,
  input  logic         tx_idle,
  input  logic [255:0] tag_allocated,
  input  logic [255:0] tag_generation,
  input  logic [8*TX_JOBS-1:0] flight_tags,
  input  logic [TX_JOBS-1:0]   flight_valid,
  input  logic [TX_JOBS-1:0]   flight_late,
  output logic         cancel_valid,
  output logic [7:0]   cancel_tag,
  output logic         intake_hold,

  output logic         desc_req_valid,
  input  logic         desc_req_ready,
  output logic [7:0]   desc_req_addr,
  input  logic         desc_rsp_valid,
  input  logic [255:0] desc_rsp_data,

  output logic         sg_req_valid,
  input  logic         sg_req_ready,
  output logic [7:0]   sg_req_addr,
  input  logic         sg_rsp_valid,
  input  logic [127:0] sg_rsp_data,

  output logic         free_sg_valid,
  output logic [7:0]   free_sg,
  output logic         free_tag_valid,
  output logic [7:0]   free_tag,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data
);

  // The command manager's tag_allocated must drop within this many cycles of a free_tag pulse, and the
  // sweep scan starts no earlier, so a task freed just before a sweep is not found again.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    BYTES_IDLE,
    BYTES_REQ,
    BYTES_WAIT,
    BYTES_HAVE
  } bytes_state_t;

  typedef enum logic [3:0] {
    FREE_IDLE,
    FREE_HOLD,
    FREE_DESC_REQ,
    FREE_DESC_WAIT,
    FREE_SG_REQ,
    FREE_SG_WAIT,
    FREE_INDEX,
    FREE_TAG,
    SWEEP_SCAN,
    SWEEP_POST,
    SWEEP_NEXT
  } free_state_t;

  free_state_t free_state;
  bytes_state_t bytes_state;

  // acceptance
  logic         accept_open;
  logic         take_place;
  logic         take_tx;
  logic         take_rej;
  logic         take_any;
  logic         place_busy;
  logic         place_seen;
  logic         place_stale;
  logic         tx_busy;
  logic         tx_seen;
  logic         tx_stale;
  logic         place_ready;
  logic         tx_ready;
  logic         engine_holds;
  logic         drop_place;
  logic         drop_tx;
  logic         abort_post;
  logic         port_load;
  logic [127:0] port_word;
  logic         port_clk;
  logic         cpl_valid_q;

  // bytes sent, read for a write task's completion once its hold has ended
  logic         bytes_start;
  logic         bytes_void;
  logic         bytes_leave;
  logic [31:0]  bytes_value;
  logic         desc_free_go;
  logic         desc_bytes_go;

  // free queue, fields {tag, first SG index, index known, single entry}
  logic [17:0]  queue0;
  logic [17:0]  queue1;
  logic [17:0]  queue_push_word;
  logic [17:0]  queue_head;
  logic [1:0]   queue_count;
  logic         queue_write_ptr;
  logic         queue_read_ptr;
  logic         queue_push;
  logic         queue_pop;
  logic         queue0_valid;
  logic         queue1_valid;
  logic         head_in_flight;

  // free engine
  logic [7:0]   task_tag;
  logic [7:0]   task_sg;
  logic [7:0]   task_next;
  logic         task_last;
  logic         task_abort;
  logic         sweeping;

  // sweep
  logic         sweep_busy_q;
  logic         sweep_start;
  logic [5:0]   sweep_conn_q;
  logic [7:0]   scan_index;
  logic         scan_generation;
  logic [1:0]   settle;
  logic [31:0]  abort_bytes;
  logic [15:0]  abort_host;
  logic [127:0] abort_word;
  logic         desc_built;
  logic         desc_read;
  logic         desc_write;

  logic         free_sg_valid_q;
  logic [7:0]   free_sg_q;
  logic         free_tag_valid_q;
  logic         free_tag_late;
  logic [7:0]   free_tag_q;

  // -------------------------------------------------------------------------------------------------
  // acceptance, fixed priority placement, transmit, rejected

  assign sweep_start = sweep_busy_q
                    && !sweeping
                    && rx_idle
                    && tx_idle
                    && (free_state == FREE_IDLE)
                    && (queue_count == 2'd0)
                    && (settle == SETTLE_CYCLES);

  assign accept_open = !cpl_valid_q && (queue_count != 2'd2) && !sweeping && !sweep_start;

  // A completion of a task that has already ended is taken at once and dropped, so the task gets one
  // completion and a held free cannot wait on a full queue behind it. This happens when both paths end
  // one write task, and a transmit exception also gives way to a receive completion of its task that
  // waits at the same time. A task is found ended while it waits for its free or is being freed, for
  // two cycles after its tag is freed, until tag_allocated has fallen, and after that by the registered
  // generation look-up, however late its completion comes.
  function automatic logic ended(input logic [7:0] tag);
    return (queue0_valid && (tag == queue0[17:10]))
        || (queue1_valid && (tag == queue1[17:10]))
        || (engine_holds && (tag == task_tag))
        || ((free_tag_valid_q || free_tag_late) && (tag == free_tag_q));
  endfunction

  assign drop_place = cplq_valid && !sweeping && (ended(cplq_data[23:16]) || (place_seen && place_stale));
  assign drop_tx = txexc_valid && !sweeping
                && (ended(txexc_data[23:16]) || (tx_seen && tx_stale)
                    || (cplq_valid && (cplq_data[23:16] == txexc_data[23:16]) && (cplq_generation == txexc_generation)));

  // A completion is taken in the cycle after it is first offered, when the registered look-up of its
  // tag on the transmit list is known. One that waits lets the other sources pass. The priority
  // follows these short ready terms, so that the port register's select stays off the drop compares.
  assign place_ready = cplq_valid && place_seen && !place_busy && (!cplq_write || (bytes_state == BYTES_HAVE));
  assign tx_ready = txexc_valid && tx_seen && !tx_busy;

  assign take_place = !rst && place_ready && accept_open && !drop_place;
  assign take_tx = !rst && tx_ready && accept_open && !drop_tx && !place_ready;
  assign take_rej = !rst && rej_valid && accept_open && !place_ready && !tx_ready;
  assign take_any = take_place || take_tx || take_rej;

  assign cplq_ready = !rst && (drop_place || take_place);
  assign txexc_ready = !rst && (drop_tx || take_tx);
  assign rej_ready = !rst && accept_open && !place_ready && !tx_ready;

  // -------------------------------------------------------------------------------------------------
  // completion port register

  assign abort_post = (free_state == SWEEP_POST) && !cpl_valid_q;
  assign port_load = take_any || abort_post;

  assign abort_word = {abort_bytes, 32'd0, 8'd0, EXC_CONN_DISABLED, 8'd0, 8'd0,
                       CPL_ABORTED, sweep_conn_q, task_tag, abort_host};

  always_comb begin
    port_word = rej_data;
    if (free_state == SWEEP_POST) begin
      port_word = abort_word;
    end else if (place_ready) begin
      port_word = cplq_data;
      if (cplq_write) begin
        port_word[127:96] = bytes_value;
      end
    end else if (tx_ready) begin
      port_word = txexc_data;
    end
  end

  isoe_clock_gate u_port_gate (
    .clk(clk),
    .en(port_load || rst),
    .test_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    cpl_data <= port_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid_q <= 1'b0;
    end else if (port_load) begin
      cpl_valid_q <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid_q <= 1'b0;
    end
  end

  assign cpl_valid = cpl_valid_q;

  // -------------------------------------------------------------------------------------------------
  // free queue, two entries

  assign queue_push = take_place || take_tx;
  assign queue_push_word = take_place ? {cplq_data[23:16], cplq_first_sg, 1'b1, cplq_single}
                                      : {txexc_data[23:16], 8'd0, 1'b0, 1'b0};
  assign queue_head = queue_read_ptr ? queue1 : queue0;
  assign queue_pop = (free_state == FREE_HOLD) && !head_in_flight;
  assign queue0_valid = (queue_count == 2'd2) || ((queue_count == 2'd1) && !queue_read_ptr);
  assign queue1_valid = (queue_count == 2'd2) || ((queue_count == 2'd1) && queue_read_ptr);

  always_ff @(posedge clk) begin
    if (queue_push && !queue_write_ptr) begin
      queue0 <= queue_push_word;
    end
    if (queue_push && queue_write_ptr) begin
      queue1 <= queue_push_word;
    end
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
  // look-ups on the transmit list

  // The compares are registered for timing. An offer and the queue head stay as they are until taken,
  // and a job of a task only enters the list from the R2T table, whose entries of an ended task are
  // cancelled and dropped, so a result one cycle old is safe. The queue head still waits in FREE_HOLD
  // while such a cancelled job passes through the listed stages.
  function automatic logic listed(input logic [7:0] tag, input logic [TX_JOBS-1:0] valid);
    logic hit;
    hit = 1'b0;
    for (int job = 0; job < TX_JOBS; job++) begin
      if (valid[job] && (flight_tags[8*job +: 8] == tag)) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      head_in_flight <= 1'b0;
      place_busy <= 1'b0;
      place_seen <= 1'b0;
      tx_busy <= 1'b0;
      tx_seen <= 1'b0;
    end else begin
      head_in_flight <= listed(queue_head[17:10], flight_valid);
      place_busy <= listed(cplq_data[23:16], flight_valid);
      place_seen <= cplq_valid && !cplq_ready;
      tx_busy <= listed(txexc_data[23:16], flight_valid & ~flight_late);
      tx_seen <= txexc_valid && !txexc_ready;
    end
  end

  // A request whose tag is free, or whose generation is not the tag's, belongs to a task that has ended.
  // The look-up is registered like the one above. A task that ends meanwhile is caught by ended().
  always_ff @(posedge clk) begin
    place_stale <= !tag_allocated[cplq_data[23:16]] || (tag_generation[cplq_data[23:16]] != cplq_generation);
    tx_stale <= !tag_allocated[txexc_data[23:16]] || (tag_generation[txexc_data[23:16]] != txexc_generation);
  end

  // Bytes sent are read after the hold, because the transmit side adds a job's bytes only when the job
  // ends. The value is dropped when the request leaves or the hold comes back, and read again. A stale
  // request is dropped in the cycle that would start its read, so no read starts then, or the next
  // write request from placement would be posted with the dropped task's count.
  assign bytes_start = cplq_valid && cplq_write && place_seen && !place_busy && !cplq_ready;
  assign bytes_leave = cplq_ready || place_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      bytes_state <= BYTES_IDLE;
      bytes_void <= 1'b0;
    end else begin
      case (bytes_state)
        BYTES_IDLE: begin
          if (bytes_start) begin
            bytes_state <= BYTES_REQ;
          end
        end

        BYTES_REQ: begin
          if (desc_bytes_go && desc_req_ready) begin
            bytes_void <= bytes_leave;
            bytes_state <= BYTES_WAIT;
          end else if (bytes_leave) begin
            bytes_state <= BYTES_IDLE;
          end
        end

        BYTES_WAIT: begin
          if (desc_rsp_valid) begin
            bytes_void <= 1'b0;
            if (bytes_void || bytes_leave) begin
              bytes_state <= BYTES_IDLE;
            end else begin
              bytes_state <= BYTES_HAVE;
            end
          end else if (bytes_leave) begin
            bytes_void <= 1'b1;
          end
        end

        BYTES_HAVE: begin
          if (bytes_leave) begin
            bytes_state <= BYTES_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((bytes_state == BYTES_WAIT) && desc_rsp_valid) begin
      bytes_value <= desc_rsp_data[DESC_SENT_LSB +: 32];
    end
  end

  // The task's R2Ts still in the table are cancelled, so they never become jobs of a reused tag.
  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= take_place || take_tx;
    end
    cancel_tag <= take_place ? cplq_data[23:16] : txexc_data[23:16];
  end

  // -------------------------------------------------------------------------------------------------
  // free engine and sweep

  // The engine holds a task popped from the queue until its tag is freed.
  assign engine_holds = (free_state == FREE_DESC_REQ) || (free_state == FREE_DESC_WAIT)
                     || (free_state == FREE_SG_REQ) || (free_state == FREE_SG_WAIT)
                     || (free_state == FREE_INDEX) || (free_state == FREE_TAG);

  assign desc_built = desc_rsp_data[DESC_BUILT_BIT];
  assign desc_read = desc_rsp_data[DESC_READ_BIT];
  assign desc_write = desc_rsp_data[DESC_WRITE_BIT];

  always_ff @(posedge clk) begin
    if (rst) begin
      free_state <= FREE_IDLE;
      sweeping <= 1'b0;
      sweep_busy_q <= 1'b0;
      task_abort <= 1'b0;
      free_sg_valid_q <= 1'b0;
      free_tag_valid_q <= 1'b0;
      free_tag_late <= 1'b0;
      settle <= 2'd0;
    end else begin
      free_sg_valid_q <= 1'b0;
      free_tag_valid_q <= 1'b0;
      free_tag_late <= free_tag_valid_q;
      if (settle != SETTLE_CYCLES) begin
        settle <= settle + 2'd1;
      end
      if (sweep_req && !sweep_busy_q) begin
        sweep_busy_q <= 1'b1;
      end

      case (free_state)
        FREE_IDLE: begin
          if (sweep_start) begin
            sweeping <= 1'b1;
            free_state <= SWEEP_SCAN;
          end else if (queue_count != 2'd0) begin
            free_state <= FREE_HOLD;
          end
        end

        FREE_HOLD: begin
          if (!head_in_flight) begin
            if (!queue_head[1]) begin
              free_state <= FREE_DESC_REQ;
            end else if (queue_head[0]) begin
              free_state <= FREE_INDEX;
            end else begin
              free_state <= FREE_SG_REQ;
            end
          end
        end

        FREE_DESC_REQ: begin
          if (desc_free_go && desc_req_ready) begin
            free_state <= FREE_DESC_WAIT;
          end
        end

        FREE_DESC_WAIT: begin
          if (desc_rsp_valid) begin
            if (!sweeping) begin
              free_state <= FREE_SG_REQ;
            end else if ((desc_rsp_data[DESC_CONN_LSB +: 6] == sweep_conn_q)
                         && (desc_rsp_data[DESC_GENERATION_BIT] == scan_generation)) begin
              task_abort <= 1'b1;
              free_state <= FREE_SG_REQ;
            end else begin
              free_state <= SWEEP_NEXT;
            end
          end
        end

        FREE_SG_REQ: begin
          if (sg_req_ready) begin
            free_state <= FREE_SG_WAIT;
          end
        end

        FREE_SG_WAIT: begin
          if (sg_rsp_valid && task_abort) begin
            free_state <= SWEEP_POST;
          end else if (sg_rsp_valid) begin
            free_state <= FREE_INDEX;
          end
        end

        SWEEP_POST: begin
          if (!cpl_valid_q) begin
            task_abort <= 1'b0;
            free_state <= FREE_INDEX;
          end
        end

        FREE_INDEX: begin
          free_sg_valid_q <= 1'b1;
          if (task_last) begin
            free_state <= FREE_TAG;
          end else begin
            free_state <= FREE_SG_REQ;
          end
        end

        FREE_TAG: begin
          free_tag_valid_q <= 1'b1;
          settle <= 2'd0;
          if (sweeping) begin
            free_state <= SWEEP_NEXT;
          end else begin
            free_state <= FREE_IDLE;
          end
        end

        SWEEP_SCAN: begin
          if (tag_allocated[scan_index]) begin
            free_state <= FREE_DESC_REQ;
          end else begin
            free_state <= SWEEP_NEXT;
          end
        end

        SWEEP_NEXT: begin
          if (scan_index == 8'd255) begin
            sweeping <= 1'b0;
            sweep_busy_q <= 1'b0;
            free_state <= FREE_IDLE;
          end else begin
            free_state <= SWEEP_SCAN;
          end
        end

        default: begin
          free_state <= FREE_IDLE;
        end
      endcase
    end
  end

  // task being freed
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      task_tag <= queue_head[17:10];
      task_sg <= queue_head[9:2];
      task_last <= queue_head[0];
    end
    if ((free_state == SWEEP_SCAN) && tag_allocated[scan_index]) begin
      task_tag <= scan_index;
      scan_generation <= tag_generation[scan_index];
    end
    if ((free_state == FREE_DESC_WAIT) && desc_rsp_valid) begin
      task_sg <= desc_rsp_data[DESC_FIRST_SG_LSB +: 8];
    end
    if ((free_state == FREE_SG_WAIT) && sg_rsp_valid) begin
      task_next <= sg_rsp_data[SG_NEXT_LSB +: 8];
      task_last <= sg_rsp_data[SG_LAST_BIT];
    end
    if ((free_state == FREE_INDEX) && !task_last) begin
      task_sg <= task_next;
    end
  end

  // fields of the aborted completion
  always_ff @(posedge clk) begin
    if ((free_state == FREE_DESC_WAIT) && desc_rsp_valid) begin
      abort_bytes <= 32'd0;
      if (desc_built && desc_read) begin
        abort_bytes <= desc_rsp_data[DESC_RECEIVED_LSB +: 32];
      end else if (desc_built && desc_write) begin
        abort_bytes <= desc_rsp_data[DESC_SENT_LSB +: 32];
      end
    end
    if ((free_state == FREE_SG_WAIT) && sg_rsp_valid) begin
      abort_host <= sg_rsp_data[SG_HOST_ID_LSB +: 16];
    end
  end

  // sweep request and scan position
  always_ff @(posedge clk) begin
    if (sweep_req && !sweep_busy_q) begin
      sweep_conn_q <= sweep_conn;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_index <= 8'd0;
    end else if (sweep_start) begin
      scan_index <= 8'd0;
    end else if ((free_state == SWEEP_NEXT) && (scan_index != 8'd255)) begin
      scan_index <= scan_index + 8'd1;
    end
  end

  assign sweep_busy = sweep_busy_q;

  // A waiting sweep stops new packets and new pops, so that both paths drain under traffic of other
  // connections as well.
  assign intake_hold = sweep_busy_q && !sweeping;

  // -------------------------------------------------------------------------------------------------
  // memory requests and free pulses

  // One descriptor read at a time, so each response goes to the one that waits for it. The free
  // engine goes first.
  assign desc_free_go = (free_state == FREE_DESC_REQ) && (bytes_state != BYTES_WAIT);
  assign desc_bytes_go = (bytes_state == BYTES_REQ) && (free_state != FREE_DESC_REQ) && (free_state != FREE_DESC_WAIT);
  assign desc_req_valid = (desc_free_go || desc_bytes_go) && !rst;
  assign desc_req_addr = desc_bytes_go ? cplq_data[23:16] : task_tag;
  assign sg_req_valid = (free_state == FREE_SG_REQ) && !rst;
  assign sg_req_addr = task_sg;

  always_ff @(posedge clk) begin
    if (free_state == FREE_INDEX) begin
      free_sg_q <= task_sg;
    end
    if (free_state == FREE_TAG) begin
      free_tag_q <= task_tag;
    end
  end

  assign free_sg_valid = free_sg_valid_q && !rst;
  assign free_sg = free_sg_q;
  assign free_tag_valid = free_tag_valid_q && !rst;
  assign free_tag = free_tag_q;

endmodule

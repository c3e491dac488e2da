// We walk the beats that follow each BHS, one job per PDU in PDU order, counting 4-byte words so that the
// header digest, the padded data, the data digest and the expected end of the packet fall out of three down
// counters. Data of a placed PDU is realigned to start at byte 0 and queued for placement, but its beats leave
// only once the check stage has released or dropped them. The data digest and the packet framing give one
// result per job, which goes back to the check stage and, for placed data, onto the last beat.
module isoe_rx_parser_data (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_mode,
  input  logic         job_hdigest,
  input  logic         job_digest,
  input  logic         job_ended,
  input  logic [21:0]  job_data_words,
  input  logic [21:0]  job_total_words,
  input  logic [19:0]  job_out_beats,

  input  logic         fifo_empty,
  output logic         fifo_pop,
  input  logic [127:0] fifo_data,
  input  logic         fifo_last,
  input  logic [3:0]   fifo_end,

  output logic         result_valid,
  output logic         result_ok,
  input  logic         result_take,

  input  logic         release_valid,
  input  logic         release_send,
  output logic         release_ready,

  output logic         pd_valid,
  input  logic         pd_ready,
  output logic [127:0] pd_data,
  output logic         pd_last,
  output logic         pd_error
);

  localparam logic [1:0] MODE_DROP = 2'd0;
  localparam logic [1:0] MODE_PLACE = 2'd2;

  localparam logic [1:0] EMIT_BEAT = 2'd0;
  localparam logic [1:0] EMIT_JOIN = 2'd1;
  localparam logic [1:0] EMIT_TAIL = 2'd2;

  // job state
  logic        active;
  logic [1:0]  mode;
  logic        hdigest;
  logic        digest;
  logic        first;
  logic        ended;
  logic        framing_bad;
  logic        digest_wanted;
  logic [21:0] total_left;
  logic [21:0] data_left;
  logic [19:0] out_left;
  logic [2:0]  owed_result;
  logic [2:0]  owed_place;

  // item choice
  logic        sourcing;
  logic        tail;
  logic        draining;
  logic        needs_pop;
  logic        go;
  logic        popped_last;
  logic        final_item;
  logic        load;
  logic        place;
  logic        last_source;
  logic [3:0]  end_expected;
  logic        item_bad;
  logic        emit;
  logic [21:0] total_next;
  logic [21:0] data_next;
  logic [19:0] out_next;
  logic        out_more;
  logic        job_clock;
  logic        ended_next;

  // second stage
  logic         x1_valid;
  logic         x1_free;
  logic         x1_advance;
  logic [127:0] x1_data;
  logic         x1_source;
  logic         x1_crc;
  logic         x1_crc_start;
  logic         x1_crc_end;
  logic [3:0]   x1_crc_first;
  logic [3:0]   x1_crc_last;
  logic         x1_digest_here;
  logic [1:0]   x1_digest_index;
  logic         x1_emit;
  logic [1:0]   x1_emit_kind;
  logic         x1_out_last;
  logic         x1_final;
  logic         x1_bad;
  logic         x1_digest;
  logic         x1_place;
  logic         x1_clock;
  logic [95:0]  hold;
  logic         hold_clock;
  logic [31:0]  x1_word;
  logic [31:0]  digest_word;
  logic [127:0] emit_data;

  // digest check
  logic        crc_valid;
  logic [31:0] crc_value;
  logic [31:0] crc_hold;
  logic        r1_valid;
  logic        r1_good;
  logic        r1_digest;
  logic [31:0] r1_word;
  logic        r1_place;
  logic        r2_valid;
  logic        r2_good;
  logic        r2_digest;
  logic [31:0] r2_word;
  logic        r2_place;
  logic        r2_ok;

  // small result and release queues
  logic [3:0]  result_bits;
  logic [1:0]  result_write;
  logic [1:0]  result_read;
  logic [2:0]  result_count;
  logic [3:0]  place_bits;
  logic [1:0]  place_write;
  logic [1:0]  place_read;
  logic [2:0]  place_count;
  logic [3:0]  release_bits;
  logic [1:0]  release_write;
  logic [1:0]  release_read;
  logic [2:0]  release_count;
  logic        place_pop;

  // placement queue
  logic         queue_push;
  logic         queue_pop;
  logic [128:0] queue_head;
  logic         queue_empty;
  logic         queue_full;
  logic         queue_send;
  logic         queue_drop;

  // item choice: source beats, then the tail of realigned data, then any surplus beats up to tlast
  assign place = mode == MODE_PLACE;
  assign sourcing = total_left != '0;
  assign tail = ~sourcing & place & hdigest & (out_left != '0);
  assign draining = ~sourcing & ~tail & ~ended;
  assign needs_pop = (sourcing & ~ended) | draining;
  assign go = active & x1_free & (~needs_pop | ~fifo_empty);
  assign fifo_pop = go & needs_pop;
  assign popped_last = fifo_pop & fifo_last;

  assign last_source = total_left <= 22'd4;
  assign end_expected = last_source ? {total_left[1:0] - 2'd1, 2'b11} : 4'd15;
  assign emit = sourcing & place & (out_left != '0) & (~hdigest | ~first);

  // A short packet is padded with zero beats and a long one is drained, so a job always takes exactly
  // its own beats and the placement gets exactly the beats of its length.
  always_comb begin
    item_bad = 1'b0;
    if (sourcing & ended)
      item_bad = 1'b1;
    if (sourcing & popped_last & (~last_source | (fifo_end != end_expected)))
      item_bad = 1'b1;
    if (sourcing & last_source & fifo_pop & ~fifo_last)
      item_bad = 1'b1;
  end

  assign total_next = last_source ? '0 : total_left - 22'd4;
  assign data_next = (data_left <= 22'd4) ? '0 : data_left - 22'd4;
  assign out_next = tail ? '0 : out_left - 20'(emit);
  assign ended_next = ended | popped_last;
  assign out_more = ~tail & ((out_left[19:1] != '0) | (out_left[0] & ~emit));
  assign final_item = (~sourcing | last_source) & ended_next & ~(place & hdigest & out_more);

  assign load = job_valid & job_ready;
  assign job_ready = (~active | (go & final_item)) & (owed_result != 3'd4) & (owed_place != 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (go & final_item) begin
      active <= 1'b0;
    end
  end

  isoe_clock_gate u_job_gate (
    .clk(clk),
    .en(load | go | rst),
    .test_en(scan_en),
    .gclk(job_clock)
  );

  always_ff @(posedge job_clock) begin
    if (load) begin
      mode <= job_mode;
      hdigest <= job_hdigest;
      digest <= job_digest;
      first <= 1'b1;
      ended <= job_ended;
      framing_bad <= 1'b0;
      digest_wanted <= job_digest;
      total_left <= (job_mode == MODE_DROP) ? '0 : job_total_words;
      data_left <= job_data_words;
      out_left <= (job_mode == MODE_PLACE) ? job_out_beats : '0;
    end else begin
      if (sourcing) begin
        first <= 1'b0;
        total_left <= total_next;
        data_left <= data_next;
      end
      ended <= ended_next;
      framing_bad <= framing_bad | item_bad | draining;
      if (sourcing & (data_left <= 22'd3))
        digest_wanted <= 1'b0;
      out_left <= out_next;
    end
  end

  // results owed to the check stage and to placement
  always_ff @(posedge clk) begin
    if (rst) begin
      owed_result <= '0;
      owed_place <= '0;
    end else begin
      owed_result <= owed_result + 3'(load) - 3'(result_take);
      owed_place <= owed_place + 3'(load & (job_mode == MODE_PLACE)) - 3'(place_pop);
    end
  end

  // second stage
  assign x1_advance = x1_valid & (~x1_emit | ~queue_full);
  assign x1_free = ~x1_valid | x1_advance;

  always_ff @(posedge clk) begin
    if (rst)
      x1_valid <= 1'b0;
    else if (x1_free)
      x1_valid <= go;
  end

  isoe_clock_gate u_x1_gate (
    .clk(clk),
    .en((go & x1_free) | rst),
    .test_en(scan_en),
    .gclk(x1_clock)
  );

  always_ff @(posedge x1_clock) begin
    x1_data <= (sourcing & ~ended) ? fifo_data : '0;
    x1_source <= sourcing;
    x1_crc <= sourcing & digest & (data_left != '0);
    x1_crc_start <= first;
    x1_crc_end <= data_left <= 22'd4;
    x1_crc_first <= first ? {1'b0, hdigest, 2'b00} : 4'd0;
    x1_crc_last <= (data_left >= 22'd4) ? 4'd15 : {data_left[1:0] - 2'd1, 2'b11};
    x1_digest_here <= sourcing & digest & digest_wanted & (data_left <= 22'd3);
    x1_digest_index <= data_left[1:0];
    x1_emit <= emit | tail;
    x1_emit_kind <= tail ? EMIT_TAIL : (hdigest ? EMIT_JOIN : EMIT_BEAT);
    x1_out_last <= ~out_more;
    x1_final <= final_item;
    x1_bad <= framing_bad | item_bad | draining;
    x1_digest <= digest;
    x1_place <= place;
  end

  // upper 12 bytes of the previous source beat
  isoe_clock_gate u_hold_gate (
    .clk(clk),
    .en((x1_advance & x1_source) | rst),
    .test_en(scan_en),
    .gclk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold <= x1_data[127:32];
  end

  always_comb begin
    case (x1_emit_kind)
      EMIT_JOIN: emit_data = {x1_data[31:0], hold};
      EMIT_TAIL: emit_data = {32'd0, hold};
      default:   emit_data = x1_data;
    endcase
  end

  assign x1_word = x1_data[32*x1_digest_index +: 32];

  always_ff @(posedge clk) begin
    if (x1_advance & x1_digest_here)
      digest_word <= x1_word;
  end

  isoe_crc32c u_data_crc (
    .clk(clk),
    .rst(rst),
    .in_valid(x1_advance & x1_crc),
    .in_start(x1_crc_start),
    .in_end(x1_crc_end),
    .in_data(x1_data),
    .in_first(x1_crc_first),
    .in_last(x1_crc_last),
    .out_valid(crc_valid),
    .out_crc(crc_value)
  );

  always_ff @(posedge clk) begin
    if (crc_valid)
      crc_hold <= crc_value;
  end

  // The digest of a job is ready at most two cycles after its last item, which is when r2 holds it.
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= x1_advance & x1_final;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_good <= ~x1_bad;
    r1_digest <= x1_digest;
    r1_word <= x1_digest_here ? x1_word : digest_word;
    r1_place <= x1_place;
    r2_good <= r1_good;
    r2_digest <= r1_digest;
    r2_word <= r1_word;
    r2_place <= r1_place;
  end

  assign r2_ok = r2_good & (~r2_digest | ((crc_valid ? crc_value : crc_hold) == r2_word));

  // result queues
  always_ff @(posedge clk) begin
    if (rst) begin
      result_write <= '0;
      result_read <= '0;
      result_count <= '0;
      place_write <= '0;
      place_read <= '0;
      place_count <= '0;
    end else begin
      if (r2_valid)
        result_write <= result_write + 1'b1;
      if (result_take)
        result_read <= result_read + 1'b1;
      result_count <= result_count + 3'(r2_valid) - 3'(result_take);
      if (r2_valid & r2_place)
        place_write <= place_write + 1'b1;
      if (place_pop)
        place_read <= place_read + 1'b1;
      place_count <= place_count + 3'(r2_valid & r2_place) - 3'(place_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid)
      result_bits[result_write] <= r2_ok;
    if (r2_valid & r2_place)
      place_bits[place_write] <= r2_ok;
  end

  assign result_valid = result_count != '0;
  assign result_ok = result_bits[result_read];

  // release decisions from the check stage
  assign release_ready = release_count != 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_write <= '0;
      release_read <= '0;
      release_count <= '0;
    end else begin
      if (release_valid & release_ready)
        release_write <= release_write + 1'b1;
      if (place_pop)
        release_read <= release_read + 1'b1;
      release_count <= release_count + 3'(release_valid & release_ready) - 3'(place_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid & release_ready)
      release_bits[release_write] <= release_send;
  end

  // placement queue
  assign queue_push = x1_advance & x1_emit;

  isoe_rx_parser_fifo #(
    .DEPTH(3),
    .WIDTH(129)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(queue_push),
    .push_data({x1_out_last, emit_data}),
    .pop(queue_pop),
    .head(queue_head),
    .empty(queue_empty),
    .full(queue_full)
  );

  // The last beat of a job waits for its result, so that pd_error can go with it.
  assign queue_send = ~queue_empty & (release_count != '0) & (~queue_head[128] | (place_count != '0));
  assign queue_drop = queue_send & ~release_bits[release_read];
  assign pd_valid = queue_send & release_bits[release_read];
  assign pd_data = queue_head[127:0];
  assign pd_last = queue_head[128];
  assign pd_error = queue_head[128] & ~place_bits[place_read];
  assign queue_pop = (pd_valid & pd_ready) | queue_drop;
  assign place_pop = queue_pop & queue_head[128];

endmodule

// We place host read data at the byte position it takes in its packet and write it into the transmit
// data FIFO, one host beat a cycle. A short beat at a segment end leaves a partial beat in the
// accumulator for the next segment to fill, and the last beat of a PDU is cut at the pad boundary with
// zeros. The data digest runs on the beats as they leave the write register, and the beat that is to
// carry the digest waits there until the CRC unit returns it two cycles after the end of the span.
module isoe_tx_stream_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         job_push,
  input  logic [23:0]  job_len,
  input  logic         job_hdigest,
  input  logic         job_ddigest,
  output logic         job_full,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [23:0]  seg_len,

  input  logic         dma_rd_valid,
  output logic         dma_rd_ready,
  input  logic [127:0] dma_rd_data,
  input  logic         dma_rd_last,

  output logic         fifo_push,
  output logic [130:0] fifo_data,
  input  logic         fifo_full,

  output logic         idle
);

  // PDU jobs, oldest first
  logic [1:0]  job_count;
  logic [25:0] job_head;
  logic [25:0] job_tail;
  logic [25:0] job_entry;
  logic        job_pop;

  assign job_entry = {job_hdigest, job_ddigest, job_len};
  assign job_full = job_count == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count <= '0;
    end else begin
      job_count <= job_count + 2'(job_push) - 2'(job_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      job_head <= (job_count == 2'd2) ? job_tail : job_entry;
      job_tail <= job_entry;
    end else if (job_push) begin
      if (job_count == 2'd0)
        job_head <= job_entry;
      else
        job_tail <= job_entry;
    end
  end

  // Read segments are taken as soon as they are queued, whether or not their PDU has arrived, because a
  // builder offers a header only after all of its reads are in the arbiter's queue. Eight entries here
  // and eight there cover the sixteen segments that a PDU can have, one per SG entry.
  logic        length_take;
  logic [23:0] length_head;
  logic        length_empty;
  logic        length_full;

  assign seg_ready = ~length_full & ~rst;

  isoe_tx_stream_fifo #(
    .DEPTH(8),
    .WIDTH(24)
  ) u_lengths (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(seg_valid & seg_ready),
    .push_data(seg_len),
    .pop(length_take),
    .head(length_head),
    .empty(length_empty),
    .full(length_full)
  );

  // Segment marking. Each segment is marked with its last-beat byte count and whether it ends its PDU,
  // found by counting the PDU's length down.
  logic        mark_active;
  logic [23:0] remaining;
  logic        mark_hdigest;
  logic        mark_ddigest;
  logic        seg_final;

  logic [1:0]  info_count;
  logic [6:0]  info_head;
  logic [6:0]  info_tail;
  logic [6:0]  info_entry;
  logic        info_pop;
  logic        info_valid;
  logic [3:0]  info_tail_bytes;
  logic        info_final;
  logic        info_hdigest;
  logic        info_ddigest;

  assign job_pop = ~mark_active & (job_count != 2'd0);
  assign length_take = mark_active & ~length_empty & (info_count != 2'd2);
  assign seg_final = remaining == length_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_active <= 1'b0;
    end else if (job_pop) begin
      mark_active <= 1'b1;
    end else if (length_take & seg_final) begin
      mark_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      remaining <= job_head[23:0];
      mark_ddigest <= job_head[24];
      mark_hdigest <= job_head[25];
    end else if (length_take) begin
      remaining <= remaining - length_head;
    end
  end

  assign info_entry = {length_head[3:0], seg_final, mark_hdigest, mark_ddigest};

  always_ff @(posedge clk) begin
    if (rst) begin
      info_count <= '0;
    end else begin
      info_count <= info_count + 2'(length_take) - 2'(info_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (info_pop) begin
      info_head <= (info_count == 2'd2) ? info_tail : info_entry;
      info_tail <= info_entry;
    end else if (length_take) begin
      if (info_count == 2'd0)
        info_head <= info_entry;
      else
        info_tail <= info_entry;
    end
  end

  assign info_valid = info_count != 2'd0;
  assign info_tail_bytes = info_head[6:3];
  assign info_final = info_head[2];
  assign info_hdigest = info_head[1];
  assign info_ddigest = info_head[0];

  // Host data port with one skid entry. The port register loads whenever ready was high, and a beat
  // it still holds moves to the skid entry, so ready can come from a flop.
  logic         ready_q;
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_last;
  logic         port_clock;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_clock;
  logic         skid_load;
  logic         take;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;

  assign skid_load = ~skid_valid & port_valid & ~take;
  assign skid_valid_next = (skid_valid | port_valid) & ~take;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
      if (ready_q)
        port_valid <= dma_rd_valid;
      else if (take & ~skid_valid)
        port_valid <= 1'b0;
      skid_valid <= skid_valid_next;
    end
  end

  isoe_clock_gate u_port_gate (
    .clk(clk),
    .en(ready_q | rst),
    .test_en(scan_en),
    .gclk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= dma_rd_data;
    port_last <= dma_rd_last;
  end

  isoe_clock_gate u_skid_gate (
    .clk(clk),
    .en(skid_load | rst),
    .test_en(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= port_data;
    skid_last <= port_last;
  end

  assign dma_rd_ready = ready_q;
  assign head_valid = skid_valid | port_valid;
  assign head_data = skid_valid ? skid_data : port_data;
  assign head_last = skid_valid ? skid_last : port_last;

  // realignment state
  logic [3:0]   position;
  logic [127:0] accumulator;
  logic         accumulator_clock;
  logic         pdu_fresh;
  logic         span_fresh;
  logic         flush_pending;
  logic         flush_ddigest;
  logic         digest_pending;

  // write register
  logic         w_valid;
  logic [127:0] w_data;
  logic         w_clock;
  logic         w_wait;
  logic         w_end;
  logic [1:0]   w_words;
  logic         w_feed;
  logic         w_span_start;
  logic         w_span_end;
  logic [3:0]   w_first;
  logic [3:0]   w_last;
  logic         w_free;
  logic         w_load;
  logic         w_push;

  // data digest
  logic         crc_valid;
  logic [31:0]  crc_value;
  logic         digest_valid;
  logic [31:0]  digest_held;
  logic         digest_ready;
  logic [31:0]  digest;

  // one beat of realignment
  logic [3:0]   shift;
  logic [4:0]   beat_bytes;
  logic [4:0]   total;
  logic [127:0] rotated;
  logic [127:0] combined;
  logic         pdu_end;
  logic         full;
  logic         close_now;
  logic         flush_step;
  logic         digest_step;
  logic [3:0]   limit;
  logic [1:0]   end_words;
  logic [127:0] source;
  logic [127:0] masked;
  logic         span_ddigest;

  assign take = head_valid & info_valid & w_free & ~flush_pending & ~digest_pending;
  assign info_pop = take & head_last;

  // The header digest takes bytes 0 to 3 of the first data beat, so a PDU that has one starts at 4.
  assign shift = {position[3], position[2] | (pdu_fresh & info_hdigest), position[1:0]};
  assign beat_bytes = head_last ? {info_tail_bytes == 4'd0, info_tail_bytes} : 5'd16;
  assign total = {1'b0, shift} + beat_bytes;

  always_comb begin
    rotated = head_data;
    for (int k = 0; k < 4; k++) begin
      if (shift[k])
        rotated = (rotated << (8 << k)) | (rotated >> (128 - (8 << k)));
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (4'(j) < shift)
        combined[8*j +: 8] = accumulator[8*j +: 8];
      else
        combined[8*j +: 8] = rotated[8*j +: 8];
    end
  end

  assign pdu_end = head_last & info_final;
  assign full = total[4];
  assign close_now = pdu_end & (~total[4] | (total[3:0] == 4'd0));
  assign flush_step = flush_pending & w_free;
  assign digest_step = digest_pending & ~flush_pending & w_free;

  // Bytes from the limit on are cleared, which gives the pad. A limit of 0 stands for 16.
  assign limit = flush_pending ? position : (close_now ? total[3:0] : 4'd0);
  assign end_words = 2'((limit - 4'd1) >> 2);
  assign source = flush_pending ? accumulator : combined;
  assign span_ddigest = flush_pending ? flush_ddigest : info_ddigest;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (limit == 4'd0 || 4'(j) < limit)
        masked[8*j +: 8] = source[8*j +: 8];
      else
        masked[8*j +: 8] = 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      pdu_fresh <= 1'b1;
      span_fresh <= 1'b1;
      flush_pending <= 1'b0;
      flush_ddigest <= 1'b0;
      digest_pending <= 1'b0;
    end else begin
      if (take) begin
        pdu_fresh <= pdu_end;
        if (close_now) begin
          position <= '0;
        end else begin
          position <= total[3:0];
        end
        if (pdu_end & ~close_now) begin
          flush_pending <= 1'b1;
          flush_ddigest <= info_ddigest;
        end
        if (close_now & info_ddigest & (end_words == 2'd3)) begin
          digest_pending <= 1'b1;
        end
      end

      if (flush_step) begin
        position <= '0;
        flush_pending <= 1'b0;
        if (flush_ddigest & (end_words == 2'd3)) begin
          digest_pending <= 1'b1;
        end
      end

      if (digest_step) begin
        digest_pending <= 1'b0;
      end

      if ((take & (full | close_now)) | flush_step) begin
        span_fresh <= close_now | flush_step;
      end
    end
  end

  isoe_clock_gate u_accumulator_gate (
    .clk(clk),
    .en(take | rst),
    .test_en(scan_en),
    .gclk(accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= full ? rotated : combined;
  end

  // write register
  assign w_load = (take & (full | close_now)) | flush_step | digest_step;
  assign w_push = w_valid & (~w_wait | digest_ready) & ~fifo_full;
  assign w_free = ~w_valid | w_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_feed <= 1'b0;
    end else begin
      w_valid <= w_load | (w_valid & ~w_push);
      w_feed <= w_load & ~digest_step & span_ddigest;
    end
  end

  isoe_clock_gate u_w_gate (
    .clk(clk),
    .en(w_load | rst),
    .test_en(scan_en),
    .gclk(w_clock)
  );

  // A closing beat with a digest and room for it waits for the digest. One that is already full is
  // sent as it is and a digest-only beat follows.
  always_ff @(posedge w_clock) begin
    if (digest_step) begin
      w_data <= '0;
      w_wait <= 1'b1;
      w_end <= 1'b1;
      w_words <= 2'd0;
      w_span_end <= 1'b0;
    end else if (close_now | flush_step) begin
      w_data <= masked;
      w_wait <= span_ddigest & (end_words != 2'd3);
      w_end <= ~span_ddigest | (end_words != 2'd3);
      w_words <= end_words + 2'(span_ddigest & (end_words != 2'd3));
      w_span_end <= 1'b1;
    end else begin
      w_data <= masked;
      w_wait <= 1'b0;
      w_end <= 1'b0;
      w_words <= 2'd3;
      w_span_end <= 1'b0;
    end
    w_span_start <= span_fresh & ~flush_step;
    w_first <= (span_fresh & ~flush_step & info_hdigest) ? 4'd4 : 4'd0;
    w_last <= {end_words, 2'b11};
  end

  // data digest
  isoe_crc32c u_data_crc (
    .clk(clk),
    .rst(rst),
    .in_valid(w_feed),
    .in_start(w_span_start),
    .in_end(w_span_end),
    .in_data(w_data),
    .in_first(w_first),
    .in_last(w_last),
    .out_valid(crc_valid),
    .out_crc(crc_value)
  );

  // The CRC unit shows the digest for one cycle only, so it is held until the beat that carries it can
  // be written.
  assign digest_ready = crc_valid | digest_valid;
  assign digest = digest_valid ? digest_held : crc_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      digest_valid <= 1'b0;
    end else begin
      digest_valid <= digest_ready & ~(w_push & w_wait);
    end
  end

  always_ff @(posedge clk) begin
    if (crc_valid) begin
      digest_held <= crc_value;
    end
  end

  // FIFO entry: end flag, keep words less one, data
  logic [127:0] digest_lane;

  // The lane is picked by a compare per word, not by a variable part-select. Yosys writes that select
  // as a negative-offset read of the digest, which Verilator evaluates as offset zero.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (w_wait && (w_words == 2'(k)))
        digest_lane[32*k +: 32] = digest;
      else
        digest_lane[32*k +: 32] = '0;
    end
  end

  assign fifo_push = w_push;
  assign fifo_data = {w_end, w_words, w_data | digest_lane};

  assign idle = (job_count == 2'd0) & length_empty & ~mark_active & ~info_valid & ~port_valid & ~skid_valid & ~w_valid
              & ~flush_pending & ~digest_pending;

endmodule

// We send one PDU per TOE packet: the BHS straight from the header register, then the header digest,
// data, pad and data digest from the transmit data FIFO, which the aligner fills with packet-aligned
// beats that already carry the data digest. The header register frees when the last BHS beat leaves, so
// the next PDU is taken and its header digest computed while the current packet's data goes out, and
// its BHS can follow a tlast in the next cycle.
module isoe_tx_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pdu_valid,
  output logic         pdu_ready,
  input  logic [383:0] pdu_header,
  input  logic [5:0]   pdu_conn,
  input  logic         pdu_hdigest,
  input  logic         pdu_ddigest,
  input  logic [23:0]  pdu_data_len,
  input  logic [7:0]   pdu_tag,
  input  logic         pdu_task,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [23:0]  seg_len,

  input  logic         dma_rd_valid,
  output logic         dma_rd_ready,
  input  logic [127:0] dma_rd_data,
  input  logic         dma_rd_last,

  output logic         tcp_tx_tvalid,
  input  logic         tcp_tx_tready,
  output logic [127:0] tcp_tx_tdata,
  output logic [15:0]  tcp_tx_tkeep,
  output logic         tcp_tx_tlast,
  output logic [5:0]   tcp_tx_tid,

  output logic [15:0]  listed_tags,
  output logic [1:0]   listed_valid,

  output logic         stream_idle
);

  // Eight entries are twice the four cycles from dma_rd_ready through the port, the aligner and the
  // write register, which keeps the output from waiting for data that the host already holds. Host
  // latency is hidden by issuing reads ahead of their headers. More depth would not help there,
  // because data enters only for PDUs that the stream has taken.
  localparam int DATA_DEPTH = 8;

  typedef enum logic [2:0] {
    OUT_IDLE,
    OUT_BHS1,
    OUT_BHS2,
    OUT_HDIGEST,
    OUT_DATA
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  logic         accept;
  logic         release_header;
  logic         job_full;
  logic         align_idle;

  // header register
  logic         header_valid;
  logic [383:0] header;
  logic [5:0]   header_conn;
  logic         header_hdigest;
  logic         header_has_data;
  logic         header_clock;

  assign pdu_ready = (~header_valid | release_header) & ~job_full & ~rst;
  assign accept = pdu_valid & pdu_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
    end else if (accept) begin
      header_valid <= 1'b1;
    end else if (release_header) begin
      header_valid <= 1'b0;
    end
  end

  isoe_clock_gate u_header_gate (
    .clk(clk),
    .en(accept | rst),
    .test_en(scan_en),
    .gclk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    header <= pdu_header;
    header_conn <= pdu_conn;
    header_hdigest <= pdu_hdigest;
    header_has_data <= pdu_data_len != '0;
  end

  // Header digest. The first BHS beat goes in from the PDU queue's register in the cycle the PDU is
  // taken and the other two from the header register, so the digest is ready for a header digest beat
  // that follows a three-beat packet with no gap.
  logic         feed_active;
  logic         feed_last;
  logic         hcrc_valid;
  logic [31:0]  hcrc_value;
  logic [127:0] feed_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_active <= 1'b0;
      feed_last <= 1'b0;
    end else if (accept) begin
      feed_active <= 1'b1;
      feed_last <= 1'b0;
    end else if (feed_active) begin
      feed_active <= ~feed_last;
      feed_last <= ~feed_last;
    end
  end

  always_comb begin
    if (accept)
      feed_data = pdu_header[127:0];
    else if (feed_last)
      feed_data = header[383:256];
    else
      feed_data = header[255:128];
  end

  isoe_crc32c u_header_crc (
    .clk(clk),
    .rst(rst),
    .in_valid(accept ? pdu_hdigest : (feed_active & header_hdigest)),
    .in_start(accept),
    .in_end(feed_last),
    .in_data(feed_data),
    .in_first(4'd0),
    .in_last(4'd15),
    .out_valid(hcrc_valid),
    .out_crc(hcrc_value)
  );

  // PDUs with data go to the aligner in packet order
  logic         fifo_push;
  logic [130:0] fifo_write;
  logic         fifo_pop;
  logic [130:0] fifo_head;
  logic         fifo_empty;
  logic         fifo_full;

  isoe_tx_stream_align u_align (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_push(accept & (pdu_data_len != '0)),
    .job_len(pdu_data_len),
    .job_hdigest(pdu_hdigest),
    .job_ddigest(pdu_ddigest),
    .job_full(job_full),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_len(seg_len),
    .dma_rd_valid(dma_rd_valid),
    .dma_rd_ready(dma_rd_ready),
    .dma_rd_data(dma_rd_data),
    .dma_rd_last(dma_rd_last),
    .fifo_push(fifo_push),
    .fifo_data(fifo_write),
    .fifo_full(fifo_full),
    .idle(align_idle)
  );

  isoe_tx_stream_fifo #(
    .DEPTH(DATA_DEPTH),
    .WIDTH(131)
  ) u_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(fifo_push),
    .push_data(fifo_write),
    .pop(fifo_pop),
    .head(fifo_head),
    .empty(fifo_empty),
    .full(fifo_full)
  );

  // Packet state, copied from the header register as it frees. The header digest of a PDU can arrive
  // after its header register has been taken by the next PDU, so it is steered by packet_due.
  logic         packet_has_data;
  logic [5:0]   packet_conn;
  logic         header_digest_valid;
  logic [31:0]  header_digest;
  logic         packet_digest_valid;
  logic [31:0]  packet_digest;
  logic         packet_due;
  logic         digest_ready;
  logic [31:0]  digest;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_digest_valid <= 1'b0;
      packet_digest_valid <= 1'b0;
      packet_due <= 1'b0;
    end else begin
      if (release_header) begin
        packet_digest_valid <= header_digest_valid | hcrc_valid;
        packet_due <= header_hdigest & ~header_digest_valid & ~hcrc_valid;
      end else if (hcrc_valid & packet_due) begin
        packet_digest_valid <= 1'b1;
        packet_due <= 1'b0;
      end

      if (accept | release_header) begin
        header_digest_valid <= 1'b0;
      end else if (hcrc_valid & ~packet_due) begin
        header_digest_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_header) begin
      packet_has_data <= header_has_data;
      packet_conn <= header_conn;
      packet_digest <= header_digest_valid ? header_digest : hcrc_value;
    end else if (hcrc_valid & packet_due) begin
      packet_digest <= hcrc_value;
    end

    if (hcrc_valid & ~packet_due) begin
      header_digest <= hcrc_value;
    end
  end

  assign digest_ready = packet_digest_valid | (hcrc_valid & packet_due);
  assign digest = packet_digest_valid ? packet_digest : hcrc_value;

  // beat selection
  logic         skid_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [5:0]   beat_tid;
  logic         push;
  logic         fifo_end;
  logic [1:0]   fifo_words;
  logic [15:0]  fifo_keep;

  assign fifo_end = fifo_head[130];
  assign fifo_words = fifo_head[129:128];
  assign fifo_keep = fifo_end ? {{4{fifo_words == 2'd3}}, {4{fifo_words >= 2'd2}}, {4{fifo_words != 2'd0}}, 4'hF}
                              : 16'hFFFF;

  always_comb begin
    beat_ready = 1'b0;
    beat_data = fifo_head[127:0];
    beat_keep = 16'hFFFF;
    beat_last = 1'b0;
    beat_tid = packet_conn;
    fifo_pop = 1'b0;
    phase_next = phase;
    case (phase)
      OUT_IDLE: begin
        beat_ready = header_valid;
        beat_data = header[127:0];
        beat_tid = header_conn;
        phase_next = OUT_BHS1;
      end
      OUT_BHS1: begin
        beat_ready = 1'b1;
        beat_data = header[255:128];
        beat_tid = header_conn;
        phase_next = OUT_BHS2;
      end
      OUT_BHS2: begin
        beat_ready = 1'b1;
        beat_data = header[383:256];
        beat_tid = header_conn;
        beat_last = ~header_hdigest & ~header_has_data;
        if (header_hdigest)
          phase_next = OUT_HDIGEST;
        else if (header_has_data)
          phase_next = OUT_DATA;
        else
          phase_next = OUT_IDLE;
      end
      OUT_HDIGEST: begin
        beat_ready = digest_ready & (~packet_has_data | ~fifo_empty);
        beat_data = {packet_has_data ? fifo_head[127:32] : 96'd0, digest};
        beat_keep = packet_has_data ? fifo_keep : 16'h000F;
        beat_last = ~packet_has_data | fifo_end;
        fifo_pop = packet_has_data & beat_ready & ~skid_valid;
        if (beat_last)
          phase_next = OUT_IDLE;
        else
          phase_next = OUT_DATA;
      end
      OUT_DATA: begin
        beat_ready = ~fifo_empty;
        beat_keep = fifo_keep;
        beat_last = fifo_end;
        fifo_pop = beat_ready & ~skid_valid;
        if (beat_last)
          phase_next = OUT_IDLE;
      end
      default: begin
        phase_next = OUT_IDLE;
      end
    endcase
  end

  assign push = beat_ready & ~skid_valid;
  assign release_header = push & (phase == OUT_BHS2);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= OUT_IDLE;
    end else if (push) begin
      phase <= phase_next;
    end
  end

  // TOE port register with a skid entry, so tcp_tx_tready only reaches these two registers
  logic         out_valid;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic         out_last;
  logic [5:0]   out_tid;
  logic         out_clock;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [5:0]   skid_tid;
  logic         skid_clock;
  logic         port_free;
  logic         out_load;
  logic         skid_load;

  assign port_free = ~out_valid | tcp_tx_tready;
  assign out_load = port_free & (skid_valid | push);
  assign skid_load = ~port_free & push;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~port_free | skid_valid | push;
      skid_valid <= ~port_free & (skid_valid | push);
    end
  end

  isoe_clock_gate u_out_gate (
    .clk(clk),
    .en(out_load | rst),
    .test_en(scan_en),
    .gclk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : beat_data;
  end

  always_ff @(posedge out_clock) begin
    if (rst) begin
      out_keep <= '0;
      out_last <= 1'b0;
      out_tid <= '0;
    end else begin
      out_keep <= skid_valid ? skid_keep : beat_keep;
      out_last <= skid_valid ? skid_last : beat_last;
      out_tid <= skid_valid ? skid_tid : beat_tid;
    end
  end

  isoe_clock_gate u_skid_gate (
    .clk(clk),
    .en(skid_load | rst),
    .test_en(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_last <= beat_last;
    skid_tid <= beat_tid;
  end

  assign tcp_tx_tvalid = out_valid;
  assign tcp_tx_tdata = out_data;
  assign tcp_tx_tkeep = out_keep;
  assign tcp_tx_tlast = out_last;
  assign tcp_tx_tid = out_tid;

  // Task tags of the PDUs taken from the merge whose tlast the TOE has not taken yet, for the completion
  // unit. Two slots are enough: the header register holds one PDU, and a PDU ahead of it still owes at most
  // its last beats, which the port and skid registers hold, since the next BHS cannot pass them.
  logic [7:0] slot_tag [2];
  logic [1:0] slot_held;
  logic [1:0] slot_task;
  logic       slot_write;
  logic       slot_read;
  logic       packet_end;

  assign packet_end = out_valid & tcp_tx_tready & out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_held <= '0;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
    end else begin
      if (accept) begin
        slot_held[slot_write] <= 1'b1;
        slot_write <= ~slot_write;
      end
      if (packet_end) begin
        slot_held[slot_read] <= 1'b0;
        slot_read <= ~slot_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_tag[slot_write] <= pdu_tag;
      slot_task[slot_write] <= pdu_task;
    end
  end

  assign listed_tags = {slot_tag[1], slot_tag[0]};
  assign listed_valid = slot_held & slot_task;

  assign stream_idle = align_idle & fifo_empty & ~header_valid & (phase == OUT_IDLE) & ~out_valid & ~skid_valid;

endmodule

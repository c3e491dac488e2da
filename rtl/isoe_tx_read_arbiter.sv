// Host read request port and read-segment queue, builders served in job order.
module isoe_tx_read_arbiter #(
  parameter int BUILDERS = 2,
  parameter int SEG_DEPTH = 8,
  parameter int READ_TAGS = 32
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [BUILDERS-1:0]    rd_valid,
  output logic [BUILDERS-1:0]    rd_ready,
  input  logic [64*BUILDERS-1:0] rd_addr,
  input  logic [24*BUILDERS-1:0] rd_len,
  input  logic [BUILDERS-1:0]    rd_end,
  input  logic [8*BUILDERS-1:0]  rd_tag,
  input  logic                   rd_done,

  output logic                   dma_rd_req_valid,
  input  logic                   dma_rd_req_ready,
  output logic [63:0]            dma_rd_req_addr,
  output logic [23:0]            dma_rd_req_len,

  output logic                   seg_valid,
  input  logic                   seg_ready,
  output logic [23:0]            seg_len,

  output logic [8*READ_TAGS-1:0] read_tags,
  output logic [READ_TAGS-1:0]   read_valid,

  output logic                   idle
);

  localparam int COUNT_WIDTH = $clog2(SEG_DEPTH + 1);

  // The owner keeps the port until it marks the last read of its job. A zero-length request is
  // only that mark and goes neither to the host nor into the segment queue.
  logic [BUILDERS-1:0]    owner;
  logic                   port_valid;
  logic [COUNT_WIDTH-1:0] seg_count;
  logic                   space;
  logic                   select_valid;
  logic                   select_end;
  logic [63:0]            select_addr;
  logic [23:0]            select_len;
  logic [7:0]             select_tag;
  logic                   tags_full;
  logic                   marker;
  logic                   take;
  logic                   push;
  logic                   pop;

  always_comb begin
    select_valid = 1'b0;
    select_end = 1'b0;
    select_addr = '0;
    select_len = '0;
    select_tag = '0;
    for (int k = 0; k < BUILDERS; k++) begin
      if (owner[k]) begin
        select_valid = select_valid | rd_valid[k];
        select_end = select_end | rd_end[k];
        select_addr = select_addr | rd_addr[64*k +: 64];
        select_len = select_len | rd_len[24*k +: 24];
        select_tag = select_tag | rd_tag[8*k +: 8];
      end
    end
  end

  assign marker = select_len == '0;
  assign space = ~port_valid & (seg_count != COUNT_WIDTH'(SEG_DEPTH)) & ~tags_full;
  assign rd_ready = owner & {BUILDERS{marker | space}};
  assign take = select_valid & (marker | space);
  assign push = take & ~marker;
  assign pop = seg_valid & seg_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= BUILDERS'(1);
      port_valid <= 1'b0;
      seg_count <= '0;
    end else begin
      if (take & select_end) begin
        owner <= (owner << 1) | (owner >> (BUILDERS - 1));
      end

      if (push) begin
        port_valid <= 1'b1;
      end else if (dma_rd_req_ready) begin
        port_valid <= 1'b0;
      end

      if (push & ~pop) begin
        seg_count <= seg_count + 1'b1;
      end else if (pop & ~push) begin
        seg_count <= seg_count - 1'b1;
      end
    end
  end

  // port register
  logic port_gclk;
  logic [63:0] port_addr;
  logic [23:0] port_len;

  isoe_clock_gate u_port_gate (
    .clk(clk),
    .en(push | rst),
    .test_en(scan_en),
    .gclk(port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_addr <= select_addr;
    port_len <= select_len;
  end

  assign dma_rd_req_valid = port_valid;
  assign dma_rd_req_addr = port_addr;
  assign dma_rd_req_len = port_len;

  // Segment queue. SEG_DEPTH must be a power of two, because the pointers wrap by overflow.
  localparam int POINTER_WIDTH = $clog2(SEG_DEPTH);

  logic seg_gclk;
  logic [23:0] seg_entry [SEG_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  isoe_clock_gate u_seg_gate (
    .clk(clk),
    .en(push | rst),
    .test_en(scan_en),
    .gclk(seg_gclk)
  );

  always_ff @(posedge seg_gclk) begin
    seg_entry[write_pointer] <= select_len;
  end

  assign seg_valid = seg_count != '0;
  assign seg_len = seg_entry[read_pointer];

  // Tags of the reads whose data has not all come back, oldest first. The data returns in request
  // order, so each last beat retires the oldest entry.
  localparam int TAG_POINTER_WIDTH = $clog2(READ_TAGS);

  logic                         tag_gclk;
  logic                         tag_pop;
  logic [7:0]                   tag_entry [READ_TAGS];
  logic [TAG_POINTER_WIDTH-1:0] tag_write;
  logic [TAG_POINTER_WIDTH-1:0] tag_read;
  logic [TAG_POINTER_WIDTH:0]   tag_count;

  assign tags_full = tag_count == (TAG_POINTER_WIDTH + 1)'(READ_TAGS);
  assign tag_pop = rd_done & (tag_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
      read_valid <= '0;
    end else begin
      if (push) begin
        tag_write <= tag_write + 1'b1;
        read_valid[tag_write] <= 1'b1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 1'b1;
        read_valid[tag_read] <= 1'b0;
      end
      tag_count <= tag_count + (TAG_POINTER_WIDTH + 1)'(push) - (TAG_POINTER_WIDTH + 1)'(tag_pop);
    end
  end

  isoe_clock_gate u_tag_gate (
    .clk(clk),
    .en(push | rst),
    .test_en(scan_en),
    .gclk(tag_gclk)
  );

  always_ff @(posedge tag_gclk) begin
    tag_entry[tag_write] <= select_tag;
  end

  for (genvar k = 0; k < READ_TAGS; k++) begin : g_read_tag
    assign read_tags[8*k +: 8] = tag_entry[k];
  end

  assign idle = ~port_valid & (seg_count == '0);

endmodule

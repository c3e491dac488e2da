// Host read request port and read-segment queue, builders served in job order.
module isoe_tx_read_arbiter #(
  parameter int BUILDERS = 2,
  parameter int SEG_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [BUILDERS-1:0]    rd_valid,
  output logic [BUILDERS-1:0]    rd_ready,
  input  logic [64*BUILDERS-1:0] rd_addr,
  input  logic [24*BUILDERS-1:0] rd_len,
  input  logic [BUILDERS-1:0]    rd_end,

  output logic                   dma_rd_req_valid,
  input  logic                   dma_rd_req_ready,
  output logic [63:0]            dma_rd_req_addr,
  output logic [23:0]            dma_rd_req_len,

  output logic                   seg_valid,
  input  logic                   seg_ready,
  output logic [23:0]            seg_len,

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
  logic                   marker;
  logic                   take;
  logic                   push;
  logic                   pop;

  always_comb begin
    select_valid = 1'b0;
    select_end = 1'b0;
    select_addr = '0;
    select_len = '0;
    for (int k = 0; k < BUILDERS; k++) begin
      if (owner[k]) begin
        select_valid = select_valid | rd_valid[k];
        select_end = select_end | rd_end[k];
        select_addr = select_addr | rd_addr[64*k +: 64];
        select_len = select_len | rd_len[24*k +: 24];
      end
    end
  end

  assign marker = select_len == '0;
  assign space = ~port_valid & (seg_count != COUNT_WIDTH'(SEG_DEPTH));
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

  assign idle = ~port_valid & (seg_count == '0);

endmodule

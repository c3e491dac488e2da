// Transmit data FIFO, one clock gate per entry
module isoe_tx_stream_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 131
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic [POINTER:0]   count_next;
  logic [DEPTH-1:0]   entry_clock;
  logic [WIDTH-1:0]   entry [DEPTH];

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    isoe_clock_gate u_gate (
      .clk(clk),
      .en((push & (write_pointer == POINTER'(i))) | rst),
      .test_en(scan_en),
      .gclk(entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // pointers and flags
  assign count_next = count + (POINTER + 1)'(push) - (POINTER + 1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count_next;
      empty <= count_next == '0;
      full <= count_next == (POINTER + 1)'(DEPTH);
    end
  end

  assign head = entry[read_pointer];

endmodule

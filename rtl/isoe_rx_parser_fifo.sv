// Beat FIFO of the receive path with its oldest entry in a head register, one clock gate per entry
module isoe_rx_parser_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 133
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

  // The head register keeps the read select off the paths that start at the head, because the select
  // fans out to every bit of every entry. The select is one-hot for the same reason.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER = (STORE > 1) ? $clog2(STORE) : 1;

  logic               head_valid;
  logic               head_free;
  logic               head_load;
  logic               head_clock;
  logic               store_push;
  logic               store_pop;
  logic [POINTER-1:0] write_pointer;
  logic [STORE-1:0]   read_select;
  logic [WIDTH-1:0]   selected;
  logic [POINTER:0]   stored;
  logic [STORE-1:0]   entry_clock;
  logic [WIDTH-1:0]   entry [STORE];

  assign head_free = ~head_valid | pop;
  assign head_load = head_free & ((stored != '0) | push);
  assign store_pop = head_free & (stored != '0);
  assign store_push = push & ~(head_free & (stored == '0));

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    isoe_clock_gate u_gate (
      .clk(clk),
      .en((store_push & (write_pointer == POINTER'(i))) | rst),
      .test_en(scan_en),
      .gclk(entry_clock[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  isoe_clock_gate u_head_gate (
    .clk(clk),
    .en(head_load | rst),
    .test_en(scan_en),
    .gclk(head_clock)
  );

  always_comb begin
    selected = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_select[i])
        selected = selected | entry[i];
    end
  end

  always_ff @(posedge head_clock) begin
    head <= (stored != '0) ? selected : push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_select <= STORE'(1);
      stored <= '0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
      if (store_push)
        write_pointer <= (write_pointer == POINTER'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      if (store_pop)
        read_select <= STORE'(read_select << 1) | STORE'(read_select[STORE-1]);
      stored <= stored + (POINTER + 1)'(store_push) - (POINTER + 1)'(store_pop);
    end
  end

  assign empty = ~head_valid;
  assign full = head_valid & (stored == (POINTER + 1)'(STORE));

endmodule

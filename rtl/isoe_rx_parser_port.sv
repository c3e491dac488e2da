// Receive stream port register, two beats deep so that tready comes straight from a flop
module isoe_rx_parser_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tcp_rx_tvalid,
  output logic         tcp_rx_tready,
  input  logic [127:0] tcp_rx_tdata,
  input  logic [15:0]  tcp_rx_tkeep,
  input  logic         tcp_rx_tlast,
  input  logic [5:0]   tcp_rx_tid,

  output logic         beat_valid,
  input  logic         beat_take,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic         beat_last,
  output logic [5:0]   beat_conn
);

  logic         ready_q;
  logic         accept;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   slot_clock;
  logic [150:0] slot [2];
  logic [150:0] head;

  assign tcp_rx_tready = ready_q;
  assign accept = tcp_rx_tvalid & tcp_rx_tready;
  assign count_next = count + {1'b0, accept} - {1'b0, beat_take};

  // slot registers, one gate each
  for (genvar i = 0; i < 2; i++) begin : g_slot
    isoe_clock_gate u_gate (
      .clk(clk),
      .en((accept & (write_slot == 1'(i))) | rst),
      .test_en(scan_en),
      .gclk(slot_clock[i])
    );

    logic [150:0] value;

    always_ff @(posedge slot_clock[i]) begin
      value <= {tcp_rx_tid, tcp_rx_tlast, tcp_rx_tkeep, tcp_rx_tdata};
    end

    assign slot[i] = value;
  end

  // pointers and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      if (accept)
        write_slot <= ~write_slot;
      if (beat_take)
        read_slot <= ~read_slot;
      ready_q <= count_next != 2'd2;
    end
  end

  assign head = slot[read_slot];
  assign beat_valid = count != 2'd0;
  assign beat_data = head[127:0];
  assign beat_keep = head[143:128];
  assign beat_last = head[144];
  assign beat_conn = head[150:145];

endmodule

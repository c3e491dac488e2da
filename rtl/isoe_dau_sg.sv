// We grant one SG request a cycle and give it the single port at the end of A, a read or a
// whole-row write alike, so accesses reach the SRAMs in grant order. Read data is registered
// in R and M and returned in W, five cycles after the take like the other groups.
module isoe_dau_sg
  import isoe_pkg::*;
#(
  parameter int CLIENTS = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [CLIENTS-1:0]     req_valid,
  output logic [CLIENTS-1:0]     req_ready,
  input  logic [4*CLIENTS-1:0]   req_op,
  input  logic [8*CLIENTS-1:0]   req_addr,
  input  logic [128*CLIENTS-1:0] req_data,
  output logic [CLIENTS-1:0]     rsp_valid,
  output logic [127:0]           rsp_data,
  output logic                   rsp_ok,

  output logic                   macro_enable,
  output logic                   macro_write,
  output logic [7:0]             macro_address,
  output logic [127:0]           macro_write_data,
  input  logic [127:0]           macro_read_data
);

  logic [CLIENTS-1:0]     port_valid;
  logic [CLIENTS-1:0]     port_write;
  logic [8*CLIENTS-1:0]   port_address;
  logic [128*CLIENTS-1:0] port_data;
  logic [CLIENTS-1:0]     held;
  logic [CLIENTS-1:0]     take;
  logic [CLIENTS-1:0]     grant;
  logic [7:0]             granted_address;

  logic                   a_valid;
  logic [CLIENTS-1:0]     a_select;
  logic                   a_write;
  logic [7:0]             a_address;

  logic                   r_valid;
  logic [CLIENTS-1:0]     r_select;
  logic                   r_read;

  logic                   m_valid;
  logic [CLIENTS-1:0]     m_select;
  logic                   m_read;
  logic                   m_clock;
  logic [127:0]           m_data;

  logic                   w_valid;
  logic [CLIENTS-1:0]     w_select;
  logic                   w_clock;
  logic [127:0]           w_data;

  // port registers, held through A like the regfile groups
  assign held = a_select & {CLIENTS{a_valid}};
  assign req_ready = (~port_valid | held) & {CLIENTS{~rst}};
  assign take = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= '0;
    else
      port_valid <= take | (port_valid & ~held);
  end

  for (genvar client = 0; client < CLIENTS; client++) begin : client_port
    logic         port_clock;
    logic         write;
    logic [7:0]   address;
    logic [127:0] data;

    isoe_clock_gate u_gate (
      .clk(clk),
      .en(take[client] | rst),
      .test_en(scan_en),
      .gclk(port_clock)
    );

    always_ff @(posedge port_clock) begin
      write <= req_op[4*client +: 4] == DAU_WRITE;
      address <= req_addr[8*client +: 8];
      data <= req_data[128*client +: 128];
    end

    assign port_write[client] = write;
    assign port_address[8*client +: 8] = address;
    assign port_data[128*client +: 128] = data;
  end

  // stage A: grant, then the access at the end of A
  isoe_dau_arbiter #(
    .CLIENTS(CLIENTS)
  ) u_arbiter (
    .clk(clk),
    .rst(rst),
    .request(port_valid & ~held),
    .grant(grant)
  );

  always_comb begin
    granted_address = '0;
    for (int client = 0; client < CLIENTS; client++)
      granted_address = granted_address | (port_address[8*client +: 8] & {8{grant[client]}});
  end

  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else
      a_valid <= |grant;
    a_select <= grant;
    a_write <= |(port_write & grant);
    a_address <= granted_address;
  end

  assign macro_enable = a_valid && !rst;
  assign macro_write = a_write;
  assign macro_address = a_address;

  always_comb begin
    macro_write_data = '0;
    for (int client = 0; client < CLIENTS; client++)
      macro_write_data = macro_write_data | (port_data[128*client +: 128] & {128{a_select[client]}});
  end

  // stages R and M carry the read data to W
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      m_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      r_valid <= a_valid;
      m_valid <= r_valid;
      w_valid <= m_valid;
    end
    r_select <= a_select;
    r_read <= !a_write;
    m_select <= r_select;
    m_read <= r_read;
    w_select <= m_select;
  end

  isoe_clock_gate u_m_gate (
    .clk(clk),
    .en((r_valid && r_read) || rst),
    .test_en(scan_en),
    .gclk(m_clock)
  );

  always_ff @(posedge m_clock)
    m_data <= macro_read_data;

  isoe_clock_gate u_w_gate (
    .clk(clk),
    .en((m_valid && m_read) || rst),
    .test_en(scan_en),
    .gclk(w_clock)
  );

  always_ff @(posedge w_clock)
    w_data <= m_data;

  assign rsp_valid = w_select & {CLIENTS{w_valid && !rst}};
  assign rsp_data = w_data;
  assign rsp_ok = 1'b1;

endmodule

// One 64-bit lane of a regfile group: bank read mux, forwarding merge, and the M, W and
// previous-write registers that sit in the channel beside the lane's macros
module isoe_dau_lane #(
  parameter int BANKS = 2,
  parameter bit FIELDS = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  a_valid,
  input  logic [63:0]           static_data,
  input  logic [63:0]           static_mask,

  input  logic                  r_valid,
  input  logic [BANKS-1:0]      r_bank,
  input  logic [64*BANKS-1:0]   read_data,
  input  logic                  r_hit_m,
  input  logic                  r_hit_w,
  input  logic                  r_hit_prev,
  output logic [63:0]           forwarded,

  input  logic                  m_valid,
  input  logic [1:0]            dynamic_words,
  input  logic                  dynamic_fields,

  input  logic                  w_write,
  input  logic [31:0]           w_result,
  input  logic [24:0]           w_fields,
  output logic [63:0]           write_data,
  output logic [63:0]           write_mask,
  output logic [63:0]           old_row
);

  logic        r_clock;
  logic        m_clock;
  logic        w_clock;
  logic        prev_clock;
  logic        m_hit;
  logic [63:0] r_data;
  logic [63:0] r_mask;
  logic [63:0] m_old;
  logic [63:0] m_data;
  logic [63:0] m_mask;
  logic [63:0] effective;
  logic [63:0] w_static;
  logic [1:0]  w_dynamic_words;
  logic        w_dynamic_fields;
  logic [63:0] w_dynamic_mask;
  logic [63:0] w_dynamic_data;
  logic [63:0] prev_data;
  logic [63:0] prev_mask;
  logic [63:0] bank_data;
  logic [63:0] bypass_select;
  logic [63:0] bypass_data;
  logic [63:0] dynamic_mask;

  // stage R: static part of the granted write
  isoe_clock_gate u_r_gate (
    .clk(clk),
    .en(a_valid | rst),
    .test_en(scan_en),
    .gclk(r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_data <= static_data;
    r_mask <= static_mask;
  end

  // bank read mux
  always_comb begin
    bank_data = '0;
    for (int bank = 0; bank < BANKS; bank++)
      bank_data = bank_data | (read_data[64*bank +: 64] & {64{r_bank[bank]}});
  end

  // Forwarding, newest first: the static write of the request in M, the write in W, and the
  // write that landed at the edge where the macro was read. The select comes from flops, so
  // the macro data passes one mux only.
  assign bypass_select = (m_mask & {64{r_hit_m}}) | (write_mask & {64{r_hit_w}}) | (prev_mask & {64{r_hit_prev}});

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (r_hit_m && m_mask[bit_index])
        bypass_data[bit_index] = m_data[bit_index];
      else if (r_hit_w && write_mask[bit_index])
        bypass_data[bit_index] = write_data[bit_index];
      else
        bypass_data[bit_index] = prev_data[bit_index];
    end
  end

  assign forwarded = (bypass_select & bypass_data) | (~bypass_select & bank_data);

  // stage M
  isoe_clock_gate u_m_gate (
    .clk(clk),
    .en(r_valid | rst),
    .test_en(scan_en),
    .gclk(m_clock)
  );

  always_ff @(posedge m_clock) begin
    m_old <= forwarded;
    m_data <= r_data;
    m_mask <= r_mask;
  end

  // The row match is kept per lane, and only when the request ahead writes this lane, so no
  // single flop drives the merge muxes of the whole row.
  always_ff @(posedge clk)
    m_hit <= r_hit_m && |(m_mask | dynamic_mask);

  // the request ahead is in W now, with the result of its operation
  assign effective = m_hit ? ((write_mask & write_data) | (~write_mask & m_old)) : m_old;

  // bits written with the result of the operation
  always_comb begin
    dynamic_mask = {{32{dynamic_words[1]}}, {32{dynamic_words[0]}}};
    if (FIELDS && dynamic_fields)
      dynamic_mask[63:32] = 32'h01ff_ffff;
  end

  // stage W
  isoe_clock_gate u_w_gate (
    .clk(clk),
    .en(m_valid | rst),
    .test_en(scan_en),
    .gclk(w_clock)
  );

  always_ff @(posedge w_clock) begin
    w_static <= m_data;
    w_dynamic_words <= dynamic_words;
    w_dynamic_fields <= dynamic_fields;
    write_mask <= dynamic_mask | m_mask;
    old_row <= effective;
  end

  // The result is registered once in the group and spread over the lanes in W, which keeps
  // the wires to the far lanes out of M.
  always_comb begin
    w_dynamic_mask = {{32{w_dynamic_words[1]}}, {32{w_dynamic_words[0]}}};
    w_dynamic_data = {w_result, w_result};
    if (FIELDS && w_dynamic_fields) begin
      w_dynamic_mask[63:32] = 32'h01ff_ffff;
      w_dynamic_data[63:32] = {7'd0, w_fields};
    end
  end

  assign write_data = (w_dynamic_mask & w_dynamic_data) | (~w_dynamic_mask & w_static);

  // the write of the previous edge
  isoe_clock_gate u_prev_gate (
    .clk(clk),
    .en(w_write | rst),
    .test_en(scan_en),
    .gclk(prev_clock)
  );

  always_ff @(posedge prev_clock) begin
    prev_data <= write_data;
    prev_mask <= write_mask;
  end

endmodule

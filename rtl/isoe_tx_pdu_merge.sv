// Transmit PDU queue, builders taken in job order.
module isoe_tx_pdu_merge #(
  parameter int BUILDERS = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [BUILDERS-1:0]     in_valid,
  output logic [BUILDERS-1:0]     in_ready,
  input  logic [384*BUILDERS-1:0] in_header,
  input  logic [6*BUILDERS-1:0]   in_conn,
  input  logic [BUILDERS-1:0]     in_hdigest,
  input  logic [BUILDERS-1:0]     in_ddigest,
  input  logic [24*BUILDERS-1:0]  in_data_len,
  input  logic [BUILDERS-1:0]     in_last,
  input  logic [BUILDERS-1:0]     in_empty,
  input  logic [8*BUILDERS-1:0]   in_tag,
  input  logic [BUILDERS-1:0]     in_task,

  output logic                    pdu_valid,
  input  logic                    pdu_ready,
  output logic [383:0]            pdu_header,
  output logic [5:0]              pdu_conn,
  output logic                    pdu_hdigest,
  output logic                    pdu_ddigest,
  output logic [23:0]             pdu_data_len,
  output logic [7:0]              pdu_tag,
  output logic                    pdu_task,

  output logic                    idle
);

  // The turn moves to the next builder after the last PDU of a job, because jobs are handed out
  // round-robin. An empty entry only closes the job.
  logic [BUILDERS-1:0] turn;
  logic                out_valid;
  logic                take;
  logic                load;
  logic [383:0]        select_header;
  logic [5:0]          select_conn;
  logic                select_hdigest;
  logic                select_ddigest;
  logic [23:0]         select_data_len;
  logic [7:0]          select_tag;
  logic                select_task;

  assign in_ready = turn & {BUILDERS{~out_valid}};
  assign take = |(in_valid & in_ready);
  assign load = take & ~|(in_empty & turn);

  always_comb begin
    select_header = '0;
    select_conn = '0;
    select_hdigest = 1'b0;
    select_ddigest = 1'b0;
    select_data_len = '0;
    select_tag = '0;
    select_task = 1'b0;
    for (int k = 0; k < BUILDERS; k++) begin
      if (turn[k]) begin
        select_header = select_header | in_header[384*k +: 384];
        select_conn = select_conn | in_conn[6*k +: 6];
        select_hdigest = select_hdigest | in_hdigest[k];
        select_ddigest = select_ddigest | in_ddigest[k];
        select_data_len = select_data_len | in_data_len[24*k +: 24];
        select_tag = select_tag | in_tag[8*k +: 8];
        select_task = select_task | in_task[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= BUILDERS'(1);
      out_valid <= 1'b0;
    end else begin
      if (take & |(in_last & turn)) begin
        turn <= (turn << 1) | (turn >> (BUILDERS - 1));
      end
      if (load) begin
        out_valid <= 1'b1;
      end else if (pdu_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // output register
  logic out_gclk;

  isoe_clock_gate u_out_gate (
    .clk(clk),
    .en(load | rst),
    .test_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    pdu_header <= select_header;
    pdu_conn <= select_conn;
    pdu_hdigest <= select_hdigest;
    pdu_ddigest <= select_ddigest;
    pdu_data_len <= select_data_len;
    pdu_tag <= select_tag;
    pdu_task <= select_task;
  end

  assign pdu_valid = out_valid;
  assign idle = ~out_valid;

endmodule

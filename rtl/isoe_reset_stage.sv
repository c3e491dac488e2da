module isoe_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // asynchronous set, non-scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b1;
    end else begin
      q <= d;
    end
  end

endmodule

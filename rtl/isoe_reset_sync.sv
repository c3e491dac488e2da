module isoe_reset_sync #(
  parameter bit PORT_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic rst_port
);

  logic stage1;
  logic stage2;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // in scan mode the reset port drives the logic directly, so reset is controllable
  assign rst = scan_mode ? ~rst_n : stage2;

  // The port gating has a third stage of its own behind stage2, away from the reset tree that
  // reaches every register. Stage1 must load only stage2, and the ports then open one edge after
  // the logic leaves reset, never before. The stage sits in its own module so that synthesis
  // keeps it.
  if (PORT_COPY) begin : g_port_copy
    logic stage3;

    isoe_reset_stage u_port_stage (
      .clk(clk),
      .rst_n(rst_n),
      .d(stage2),
      .q(stage3)
    );

    assign rst_port = scan_mode ? ~rst_n : stage3;
  end else begin : g_no_port_copy
    assign rst_port = rst;
  end

endmodule

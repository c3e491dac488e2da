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

  // A second copy of the last stage drives only the port gating, so that the ports don't wait
  // for the end of the reset tree that reaches every register. It sits in its own module
  // because synthesis would otherwise merge it with stage2.
  if (PORT_COPY) begin : g_port_copy
    logic stage2_port;

    isoe_reset_stage u_port_stage (
      .clk(clk),
      .rst_n(rst_n),
      .d(stage1),
      .q(stage2_port)
    );

    assign rst_port = scan_mode ? ~rst_n : stage2_port;
  end else begin : g_no_port_copy
    assign rst_port = rst;
  end

endmodule

// Two plain flops behind a reset synchronizer, so that the reset also rises at a clock edge
module isoe_reset_stage #(
  parameter bit PORT_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic d,
  output logic rst,
  output logic rst_port
);

  logic retime1;
  logic retime2;

  // The synchronizer output rises asynchronously, so retime1 can go metastable and is given a
  // whole cycle to settle before anything but retime2 and the port copy sees it.
  always_ff @(posedge clk) begin
    retime1 <= d;
    retime2 <= retime1;
  end

  // in scan mode the reset port drives the logic directly, so reset is controllable
  assign rst = scan_mode ? ~rst_n : retime2;

  // The port copy loads only the port gates and flushes, away from the reset tree that retime2
  // drives. It samples retime1 at the same edge as retime2, so both rise together, and the OR
  // with retime2 holds it one edge longer, so the ports open one edge after the logic runs.
  if (PORT_COPY) begin : g_port_copy
    logic port_reset;

    always_ff @(posedge clk) begin
      port_reset <= retime1 | retime2;
    end

    assign rst_port = scan_mode ? ~rst_n : port_reset;
  end else begin : g_no_port_copy
    assign rst_port = rst;
  end

endmodule

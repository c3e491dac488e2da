// Two plain flops behind a reset synchronizer, so that the reset also rises at a clock edge
module isoe_reset_stage #(
  parameter int PORT_COPIES = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic d,
  output logic rst,
  output logic [(PORT_COPIES > 0 ? PORT_COPIES : 1) - 1:0] rst_port
);

  logic retime1;
  logic retime2;

  // The synchronizer output rises asynchronously, so retime1 can go metastable and is given a
  // whole cycle to settle before anything but retime2 and the port copies see it.
  always_ff @(posedge clk) begin
    retime1 <= d;
    retime2 <= retime1;
  end

  // in scan mode the reset port drives the logic directly, so reset is controllable
  assign rst = scan_mode ? ~rst_n : retime2;

  // Each port copy loads only the port gates and the flush of one pin group, so it is placed at
  // those pins and not at the reset tree. Copies are kept, because synthesis would merge equal
  // flops into one that drives both die edges. A copy samples retime1 at the same edge as
  // retime2, so both rise together, and the OR with retime2 holds it one edge longer, so the
  // ports open one edge after the logic runs.
  if (PORT_COPIES > 0) begin : g_port_copy
    for (genvar i = 0; i < PORT_COPIES; i++) begin : g_copy
      (* keep *) logic port_reset;

      (* keep *) always_ff @(posedge clk) begin
        port_reset <= retime1 | retime2;
      end

      assign rst_port[i] = scan_mode ? ~rst_n : port_reset;
    end
  end else begin : g_no_port_copy
    assign rst_port = rst;
  end

endmodule

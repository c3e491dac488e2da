// Simulation model of the ASAP7 fakeregfile_128x64 (1R1W, bit write mask, registered read)
module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);
  input             rclk;
  input             ren_in;
  input      [6:0]  raddr_in;
  output reg [63:0] rdata_out;
  input             wclk;
  input             wen_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:127];

  // A read and a write of one row at the same edge return the old row, because both are
  // nonblocking. The output holds while ren_in is low.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule

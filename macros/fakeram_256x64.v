// Simulation model of the ASAP7 fakeram_256x64 (single port, whole-row write, registered read)
module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);
  input             clk;
  input             ce_in;
  input             we_in;
  input      [7:0]  addr_in;
  input      [63:0] wd_in;
  output reg [63:0] rd_out;

  reg [63:0] mem [0:255];

  // rd_out changes only on a read. It holds through a write and while ce_in is low, so that
  // a gate-level run from a random start sees no change without an access.
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end

endmodule

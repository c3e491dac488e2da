// Stands in for the kit cell ICGx1_ASAP7_75t_L in unit benches, since the kit models only its RVT flavour
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // transparent while CLK is low, as the state table IQ of the Liberty cell
  // verilator lint_off LATCH
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule

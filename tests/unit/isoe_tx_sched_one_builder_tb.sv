// The transmit-side bench at one builder, as the top level is built
`include "isoe_tx_sched_tb.sv"

module isoe_tx_sched_one_builder_tb;

  isoe_tx_sched_tb #(
    .BUILDERS(1)
  ) bench ();

endmodule

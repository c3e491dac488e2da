// Round-robin arbiter of a descriptor access unit group, client 0 first after reset
module isoe_dau_arbiter #(
  parameter int CLIENTS = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [CLIENTS-1:0] request,
  output logic [CLIENTS-1:0] grant
);

  logic [CLIENTS-1:0] last;
  logic [CLIENTS-1:0] after_last;
  logic [CLIENTS-1:0] ahead;

  // clients after the last grant come first
  assign after_last = ~((last << 1) - CLIENTS'(1));
  assign ahead = request & after_last;
  assign grant = (|ahead) ? (ahead & (~ahead + CLIENTS'(1))) : (request & (~request + CLIENTS'(1)));

  always_ff @(posedge clk) begin
    if (rst)
      last <= {1'b1, {(CLIENTS - 1){1'b0}}};
    else if (|request)
      last <= grant;
  end

endmodule

// Descriptor access unit: the descriptor, connection, R2T and SG groups, each with its own
// arbiter and pipeline, and the 16 memory macros behind their wrappers.
module isoe_dau
  import isoe_pkg::*;
#(
  parameter int BUILDERS = 2,
  localparam int S_CLIENTS = S_BUILDER + BUILDERS
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [D_CLIENTS-1:0]     d_req_valid,
  output logic [D_CLIENTS-1:0]     d_req_ready,
  input  logic [4*D_CLIENTS-1:0]   d_req_op,
  input  logic [8*D_CLIENTS-1:0]   d_req_addr,
  input  logic [3*D_CLIENTS-1:0]   d_req_word,
  input  logic [256*D_CLIENTS-1:0] d_req_data,
  input  logic [256*D_CLIENTS-1:0] d_req_mask,
  output logic [D_CLIENTS-1:0]     d_rsp_valid,
  output logic [255:0]             d_rsp_data,
  output logic                     d_rsp_ok,

  input  logic [C_CLIENTS-1:0]     c_req_valid,
  output logic [C_CLIENTS-1:0]     c_req_ready,
  input  logic [4*C_CLIENTS-1:0]   c_req_op,
  input  logic [6*C_CLIENTS-1:0]   c_req_addr,
  input  logic [3*C_CLIENTS-1:0]   c_req_word,
  input  logic [256*C_CLIENTS-1:0] c_req_data,
  input  logic [256*C_CLIENTS-1:0] c_req_mask,
  output logic [C_CLIENTS-1:0]     c_rsp_valid,
  output logic [255:0]             c_rsp_data,
  output logic                     c_rsp_ok,

  input  logic [R_CLIENTS-1:0]     r_req_valid,
  output logic [R_CLIENTS-1:0]     r_req_ready,
  input  logic [4*R_CLIENTS-1:0]   r_req_op,
  input  logic [6*R_CLIENTS-1:0]   r_req_addr,
  input  logic [3*R_CLIENTS-1:0]   r_req_word,
  input  logic [128*R_CLIENTS-1:0] r_req_data,
  input  logic [128*R_CLIENTS-1:0] r_req_mask,
  output logic [R_CLIENTS-1:0]     r_rsp_valid,
  output logic [127:0]             r_rsp_data,
  output logic                     r_rsp_ok,

  input  logic [S_CLIENTS-1:0]     s_req_valid,
  output logic [S_CLIENTS-1:0]     s_req_ready,
  input  logic [4*S_CLIENTS-1:0]   s_req_op,
  input  logic [8*S_CLIENTS-1:0]   s_req_addr,
  input  logic [3*S_CLIENTS-1:0]   s_req_word,
  input  logic [128*S_CLIENTS-1:0] s_req_data,
  input  logic [128*S_CLIENTS-1:0] s_req_mask,
  output logic [S_CLIENTS-1:0]     s_rsp_valid,
  output logic [127:0]             s_rsp_data,
  output logic                     s_rsp_ok
);

  logic [1:0]   desc_read_enable;
  logic [6:0]   desc_read_address;
  logic [511:0] desc_read_data;
  logic [1:0]   desc_write_enable;
  logic [6:0]   desc_write_address;
  logic [255:0] desc_write_data;
  logic [255:0] desc_write_mask;

  logic         conn_read_enable;
  logic [5:0]   conn_read_address;
  logic [255:0] conn_read_data;
  logic         conn_write_enable;
  logic [5:0]   conn_write_address;
  logic [255:0] conn_write_data;
  logic [255:0] conn_write_mask;

  logic         r2t_read_enable;
  logic [5:0]   r2t_read_address;
  logic [127:0] r2t_read_data;
  logic         r2t_write_enable;
  logic [5:0]   r2t_write_address;
  logic [127:0] r2t_write_data;
  logic [127:0] r2t_write_mask;

  logic         sg_enable;
  logic         sg_write;
  logic [7:0]   sg_address;
  logic [127:0] sg_write_data;
  logic [127:0] sg_read_data;
  // descriptor group, two banks by tag bit 7 and four lanes
  isoe_dau_group #(
    .WIDTH(256),
    .ADDRESS(8),
    .CLIENTS(D_CLIENTS),
    .BANKS(2),
    .LIST(1'b0)
  ) u_desc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_valid(d_req_valid),
    .req_ready(d_req_ready),
    .req_op(d_req_op),
    .req_addr(d_req_addr),
    .req_word(d_req_word),
    .req_data(d_req_data),
    .req_mask(d_req_mask),
    .rsp_valid(d_rsp_valid),
    .rsp_data(d_rsp_data),
    .rsp_ok(d_rsp_ok),
    .macro_read_enable(desc_read_enable),
    .macro_read_address(desc_read_address),
    .macro_read_data(desc_read_data),
    .macro_write_enable(desc_write_enable),
    .macro_write_address(desc_write_address),
    .macro_write_data(desc_write_data),
    .macro_write_mask(desc_write_mask)
  );

  isoe_rf128x64 u_desc_lane0_bank0 (
    .clk(clk),
    .read_enable(desc_read_enable[0]),
    .read_address(desc_read_address),
    .read_data(desc_read_data[63:0]),
    .write_enable(desc_write_enable[0]),
    .write_address(desc_write_address),
    .write_data(desc_write_data[63:0]),
    .write_mask(desc_write_mask[63:0])
  );

  isoe_rf128x64 u_desc_lane0_bank1 (
    .clk(clk),
    .read_enable(desc_read_enable[1]),
    .read_address(desc_read_address),
    .read_data(desc_read_data[319:256]),
    .write_enable(desc_write_enable[1]),
    .write_address(desc_write_address),
    .write_data(desc_write_data[63:0]),
    .write_mask(desc_write_mask[63:0])
  );

  isoe_rf128x64 u_desc_lane1_bank0 (
    .clk(clk),
    .read_enable(desc_read_enable[0]),
    .read_address(desc_read_address),
    .read_data(desc_read_data[127:64]),
    .write_enable(desc_write_enable[0]),
    .write_address(desc_write_address),
    .write_data(desc_write_data[127:64]),
    .write_mask(desc_write_mask[127:64])
  );

  isoe_rf128x64 u_desc_lane1_bank1 (
    .clk(clk),
    .read_enable(desc_read_enable[1]),
    .read_address(desc_read_address),
    .read_data(desc_read_data[383:320]),
    .write_enable(desc_write_enable[1]),
    .write_address(desc_write_address),
    .write_data(desc_write_data[127:64]),
    .write_mask(desc_write_mask[127:64])
  );

  isoe_rf128x64 u_desc_lane2_bank0 (
    .clk(clk),
    .read_enable(desc_read_enable[0]),
    .read_address(desc_read_address),
    .read_data(desc_read_data[191:128]),
    .write_enable(desc_write_enable[0]),
    .write_address(desc_write_address),
    .write_data(desc_write_data[191:128]),
    .write_mask(desc_write_mask[191:128])
  );

  isoe_rf128x64 u_desc_lane2_bank1 (
    .clk(clk),
    .read_enable(desc_read_enable[1]),
    .read_address(desc_read_address),
    .read_data(desc_read_data[447:384]),
    .write_enable(desc_write_enable[1]),
    .write_address(desc_write_address),
    .write_data(desc_write_data[191:128]),
    .write_mask(desc_write_mask[191:128])
  );

  isoe_rf128x64 u_desc_lane3_bank0 (
    .clk(clk),
    .read_enable(desc_read_enable[0]),
    .read_address(desc_read_address),
    .read_data(desc_read_data[255:192]),
    .write_enable(desc_write_enable[0]),
    .write_address(desc_write_address),
    .write_data(desc_write_data[255:192]),
    .write_mask(desc_write_mask[255:192])
  );

  isoe_rf128x64 u_desc_lane3_bank1 (
    .clk(clk),
    .read_enable(desc_read_enable[1]),
    .read_address(desc_read_address),
    .read_data(desc_read_data[511:448]),
    .write_enable(desc_write_enable[1]),
    .write_address(desc_write_address),
    .write_data(desc_write_data[255:192]),
    .write_mask(desc_write_mask[255:192])
  );

  // connection group, with the pending-list operations
  isoe_dau_group #(
    .WIDTH(256),
    .ADDRESS(6),
    .CLIENTS(C_CLIENTS),
    .BANKS(1),
    .LIST(1'b1)
  ) u_conn (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_valid(c_req_valid),
    .req_ready(c_req_ready),
    .req_op(c_req_op),
    .req_addr(c_req_addr),
    .req_word(c_req_word),
    .req_data(c_req_data),
    .req_mask(c_req_mask),
    .rsp_valid(c_rsp_valid),
    .rsp_data(c_rsp_data),
    .rsp_ok(c_rsp_ok),
    .macro_read_enable(conn_read_enable),
    .macro_read_address(conn_read_address),
    .macro_read_data(conn_read_data),
    .macro_write_enable(conn_write_enable),
    .macro_write_address(conn_write_address),
    .macro_write_data(conn_write_data),
    .macro_write_mask(conn_write_mask)
  );

  isoe_rf64x64 u_conn_lane0 (
    .clk(clk),
    .read_enable(conn_read_enable),
    .read_address(conn_read_address),
    .read_data(conn_read_data[63:0]),
    .write_enable(conn_write_enable),
    .write_address(conn_write_address),
    .write_data(conn_write_data[63:0]),
    .write_mask(conn_write_mask[63:0])
  );

  isoe_rf64x64 u_conn_lane1 (
    .clk(clk),
    .read_enable(conn_read_enable),
    .read_address(conn_read_address),
    .read_data(conn_read_data[127:64]),
    .write_enable(conn_write_enable),
    .write_address(conn_write_address),
    .write_data(conn_write_data[127:64]),
    .write_mask(conn_write_mask[127:64])
  );

  isoe_rf64x64 u_conn_lane2 (
    .clk(clk),
    .read_enable(conn_read_enable),
    .read_address(conn_read_address),
    .read_data(conn_read_data[191:128]),
    .write_enable(conn_write_enable),
    .write_address(conn_write_address),
    .write_data(conn_write_data[191:128]),
    .write_mask(conn_write_mask[191:128])
  );

  isoe_rf64x64 u_conn_lane3 (
    .clk(clk),
    .read_enable(conn_read_enable),
    .read_address(conn_read_address),
    .read_data(conn_read_data[255:192]),
    .write_enable(conn_write_enable),
    .write_address(conn_write_address),
    .write_data(conn_write_data[255:192]),
    .write_mask(conn_write_mask[255:192])
  );

  // R2T group
  isoe_dau_group #(
    .WIDTH(128),
    .ADDRESS(6),
    .CLIENTS(R_CLIENTS),
    .BANKS(1),
    .LIST(1'b0)
  ) u_r2t (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_valid(r_req_valid),
    .req_ready(r_req_ready),
    .req_op(r_req_op),
    .req_addr(r_req_addr),
    .req_word(r_req_word),
    .req_data(r_req_data),
    .req_mask(r_req_mask),
    .rsp_valid(r_rsp_valid),
    .rsp_data(r_rsp_data),
    .rsp_ok(r_rsp_ok),
    .macro_read_enable(r2t_read_enable),
    .macro_read_address(r2t_read_address),
    .macro_read_data(r2t_read_data),
    .macro_write_enable(r2t_write_enable),
    .macro_write_address(r2t_write_address),
    .macro_write_data(r2t_write_data),
    .macro_write_mask(r2t_write_mask)
  );

  isoe_rf64x64 u_r2t_lane0 (
    .clk(clk),
    .read_enable(r2t_read_enable),
    .read_address(r2t_read_address),
    .read_data(r2t_read_data[63:0]),
    .write_enable(r2t_write_enable),
    .write_address(r2t_write_address),
    .write_data(r2t_write_data[63:0]),
    .write_mask(r2t_write_mask[63:0])
  );

  isoe_rf64x64 u_r2t_lane1 (
    .clk(clk),
    .read_enable(r2t_read_enable),
    .read_address(r2t_read_address),
    .read_data(r2t_read_data[127:64]),
    .write_enable(r2t_write_enable),
    .write_address(r2t_write_address),
    .write_data(r2t_write_data[127:64]),
    .write_mask(r2t_write_mask[127:64])
  );

  // SG group, single port. Its clients have no word index or mask, so s_req_word and
  // s_req_mask are left unread.
  isoe_dau_sg #(
    .CLIENTS(S_CLIENTS)
  ) u_sg (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_valid(s_req_valid),
    .req_ready(s_req_ready),
    .req_op(s_req_op),
    .req_addr(s_req_addr),
    .req_data(s_req_data),
    .rsp_valid(s_rsp_valid),
    .rsp_data(s_rsp_data),
    .rsp_ok(s_rsp_ok),
    .macro_enable(sg_enable),
    .macro_write(sg_write),
    .macro_address(sg_address),
    .macro_write_data(sg_write_data),
    .macro_read_data(sg_read_data)
  );

  isoe_sp256x64 u_sg_lane0 (
    .clk(clk),
    .enable(sg_enable),
    .write(sg_write),
    .address(sg_address),
    .write_data(sg_write_data[63:0]),
    .read_data(sg_read_data[63:0])
  );

  isoe_sp256x64 u_sg_lane1 (
    .clk(clk),
    .enable(sg_enable),
    .write(sg_write),
    .address(sg_address),
    .write_data(sg_write_data[127:64]),
    .read_data(sg_read_data[127:64])
  );

endmodule

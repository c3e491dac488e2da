// Guanaco-ISOE: iSCSI initiator offload engine, one 100GbE port
module isoe
  import isoe_pkg::*;
#(
  parameter int BUILDERS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [255:0] cmd_data,
  input  logic         cmd_last,
  output logic         cmd_flush,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  output logic         dma_rd_req_valid,
  input  logic         dma_rd_req_ready,
  output logic [63:0]  dma_rd_req_addr,
  output logic [23:0]  dma_rd_req_len,
  input  logic         dma_rd_valid,
  output logic         dma_rd_ready,
  input  logic [127:0] dma_rd_data,
  input  logic         dma_rd_last,
  output logic         dma_wr_req_valid,
  input  logic         dma_wr_req_ready,
  output logic [63:0]  dma_wr_req_addr,
  output logic [23:0]  dma_wr_req_len,
  output logic         dma_wr_valid,
  input  logic         dma_wr_ready,
  output logic [127:0] dma_wr_data,
  output logic         dma_wr_last,
  output logic         dma_flush,

  output logic         tcp_tx_tvalid,
  input  logic         tcp_tx_tready,
  output logic [127:0] tcp_tx_tdata,
  output logic [15:0]  tcp_tx_tkeep,
  output logic         tcp_tx_tlast,
  output logic [5:0]   tcp_tx_tid,
  input  logic         tcp_rx_tvalid,
  output logic         tcp_rx_tready,
  input  logic [127:0] tcp_rx_tdata,
  input  logic [15:0]  tcp_rx_tkeep,
  input  logic         tcp_rx_tlast,
  input  logic [5:0]   tcp_rx_tid,
  output logic         tcp_flush,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int S_CLIENTS = S_BUILDER + BUILDERS;

  // resets
  logic core_reset_sync;
  logic rst;
  logic [2:0] rst_port;
  logic apb_reset_sync;
  logic prst;
  logic prst_port;

  isoe_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .q(core_reset_sync)
  );

  // port copies: 0 command and completion, 1 host DMA, 2 TCP
  localparam int PORT_CMD = 0;
  localparam int PORT_DMA = 1;
  localparam int PORT_TCP = 2;

  isoe_reset_stage #(
    .PORT_COPIES(3)
  ) u_core_reset_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .d(core_reset_sync),
    .rst(rst),
    .rst_port(rst_port)
  );

  isoe_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .q(apb_reset_sync)
  );

  isoe_reset_stage u_apb_reset_stage (
    .clk(pclk),
    .rst_n(presetn),
    .scan_mode(scan_mode),
    .d(apb_reset_sync),
    .rst(prst),
    .rst_port(prst_port)
  );

  // partner flush, held one cycle past the release
  logic [2:0] flush_q;

  always_ff @(posedge clk) begin
    flush_q <= rst_port;
  end

  assign cmd_flush = rst_port[PORT_CMD] | flush_q[PORT_CMD];
  assign dma_flush = rst_port[PORT_DMA] | flush_q[PORT_DMA];
  assign tcp_flush = rst_port[PORT_TCP] | flush_q[PORT_TCP];

  // port handshakes from the units, forced low while the core is in reset
  logic cmd_ready_unit;
  logic cpl_valid_unit;
  logic dma_rd_req_valid_unit;
  logic dma_rd_ready_unit;
  logic dma_wr_req_valid_unit;
  logic dma_wr_valid_unit;
  logic tcp_tx_tvalid_unit;
  logic tcp_rx_tready_unit;

  assign cmd_ready = cmd_ready_unit & ~rst_port[PORT_CMD];
  assign cpl_valid = cpl_valid_unit & ~rst_port[PORT_CMD];
  assign dma_rd_req_valid = dma_rd_req_valid_unit & ~rst_port[PORT_DMA];
  assign dma_rd_ready = dma_rd_ready_unit & ~rst_port[PORT_DMA];
  assign dma_wr_req_valid = dma_wr_req_valid_unit & ~rst_port[PORT_DMA];
  assign dma_wr_valid = dma_wr_valid_unit & ~rst_port[PORT_DMA];
  assign tcp_tx_tvalid = tcp_tx_tvalid_unit & ~rst_port[PORT_TCP];
  assign tcp_rx_tready = tcp_rx_tready_unit & ~rst_port[PORT_TCP];

  // scan chains are stitched after placement
  assign scan_out = '0;

  // descriptor group clients
  logic [D_CLIENTS-1:0] d_req_valid;
  logic [D_CLIENTS-1:0] d_req_ready;
  logic [4*D_CLIENTS-1:0] d_req_op;
  logic [8*D_CLIENTS-1:0] d_req_addr;
  logic [3*D_CLIENTS-1:0] d_req_word;
  logic [256*D_CLIENTS-1:0] d_req_data;
  logic [256*D_CLIENTS-1:0] d_req_mask;
  logic [D_CLIENTS-1:0] d_rsp_valid;
  logic [255:0] d_rsp_data;
  logic d_rsp_ok;

  // connection group clients
  logic [C_CLIENTS-1:0] c_req_valid;
  logic [C_CLIENTS-1:0] c_req_ready;
  logic [4*C_CLIENTS-1:0] c_req_op;
  logic [6*C_CLIENTS-1:0] c_req_addr;
  logic [3*C_CLIENTS-1:0] c_req_word;
  logic [256*C_CLIENTS-1:0] c_req_data;
  logic [256*C_CLIENTS-1:0] c_req_mask;
  logic [C_CLIENTS-1:0] c_rsp_valid;
  logic [255:0] c_rsp_data;
  logic c_rsp_ok;

  // R2T group clients
  logic [R_CLIENTS-1:0] r_req_valid;
  logic [R_CLIENTS-1:0] r_req_ready;
  logic [4*R_CLIENTS-1:0] r_req_op;
  logic [6*R_CLIENTS-1:0] r_req_addr;
  logic [3*R_CLIENTS-1:0] r_req_word;
  logic [128*R_CLIENTS-1:0] r_req_data;
  logic [128*R_CLIENTS-1:0] r_req_mask;
  logic [R_CLIENTS-1:0] r_rsp_valid;
  logic [127:0] r_rsp_data;
  logic r_rsp_ok;

  // SG group clients
  logic [S_CLIENTS-1:0] s_req_valid;
  logic [S_CLIENTS-1:0] s_req_ready;
  logic [4*S_CLIENTS-1:0] s_req_op;
  logic [8*S_CLIENTS-1:0] s_req_addr;
  logic [3*S_CLIENTS-1:0] s_req_word;
  logic [128*S_CLIENTS-1:0] s_req_data;
  logic [128*S_CLIENTS-1:0] s_req_mask;
  logic [S_CLIENTS-1:0] s_rsp_valid;
  logic [127:0] s_rsp_data;
  logic s_rsp_ok;

  // unit to unit
  logic [63:0] conn_enable;
  logic [255:0] tag_allocated;
  logic [255:0] tag_generation;
  logic append_valid;
  logic [5:0] append_conn;
  logic free_tag_valid;
  logic [7:0] free_tag;
  logic free_sg_valid;
  logic [7:0] free_sg;
  logic rej_valid;
  logic rej_ready;
  logic [127:0] rej_data;
  logic win_valid;
  logic [5:0] win_conn;
  logic r2t_post_valid;
  logic [7:0] r2t_post_tag;
  logic [6:0] r2t_tail;
  logic [6:0] r2t_head;
  logic nop_valid;
  logic nop_ready;
  logic [5:0] nop_conn;
  logic [31:0] nop_ttt;
  logic [63:0] nop_lun;
  logic txexc_valid;
  logic txexc_ready;
  logic [127:0] txexc_data;
  logic txexc_generation;
  logic rx_disable_valid;
  logic [5:0] rx_disable_conn;
  logic tx_disable_valid;
  logic [5:0] tx_disable_conn;
  logic sg_end_valid;
  logic [5:0] sg_end_conn;
  logic rx_event_valid;
  logic [7:0] rx_event_code;
  logic tx_event_valid;
  logic [7:0] tx_event_code;
  logic cmd_event_valid;
  logic [7:0] cmd_event_code;
  logic sweep_req;
  logic [5:0] sweep_conn;
  logic sweep_busy;
  logic cmd_busy;
  logic parser_idle;
  logic place_idle;
  logic sched_idle;
  localparam int FLIGHT = tx_flight_entries(BUILDERS);
  logic [8*FLIGHT-1:0] flight_tags;
  logic [FLIGHT-1:0] flight_valid;
  logic [FLIGHT-1:0] flight_late;
  logic [15:0] stream_tags;
  logic [1:0] stream_valid;
  logic cancel_valid;
  logic [7:0] cancel_tag;
  logic intake_hold;
  logic rd_done;
  logic stream_idle;

  // transmit queues
  logic pdu_valid;
  logic pdu_ready;
  logic [383:0] pdu_header;
  logic [5:0] pdu_conn;
  logic pdu_hdigest;
  logic pdu_ddigest;
  logic [23:0] pdu_data_len;
  logic [7:0] pdu_tag;
  logic pdu_task;
  logic seg_valid;
  logic seg_ready;
  logic [23:0] seg_len;

  // receive queues
  logic pc_valid;
  logic pc_ready;
  logic [1:0] pc_kind;
  logic [7:0] pc_tag;
  logic [5:0] pc_conn;
  logic [7:0] pc_first_sg;
  logic [7:0] pc_start_sg;
  logic [31:0] pc_start_base;
  logic [31:0] pc_offset;
  logic [23:0] pc_len;
  logic [7:0] pc_response;
  logic [7:0] pc_status;
  logic [7:0] pc_exc;
  logic pc_overflow;
  logic pc_underflow;
  logic [31:0] pc_residual;
  logic [31:0] pc_total;
  logic pc_write;
  logic pc_generation;
  logic pd_valid;
  logic pd_ready;
  logic [127:0] pd_data;
  logic pd_last;
  logic pd_error;
  logic hint_valid;
  logic [7:0] hint_tag;
  logic [7:0] hint_start_sg;
  logic cplq_valid;
  logic cplq_ready;
  logic [127:0] cplq_data;
  logic [7:0] cplq_first_sg;
  logic cplq_single;
  logic cplq_write;
  logic cplq_generation;
  logic pc_held;
  logic pc_granted;
  logic [23:0] place_tags;
  logic [2:0] place_tags_valid;

  // command manager
  isoe_cmd_mgr u_cmd_mgr (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready_unit),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .conn_enable(conn_enable),
    .sweep_conn(sweep_conn),
    .cmd_busy(cmd_busy),
    .free_tag_valid(free_tag_valid),
    .free_tag(free_tag),
    .free_sg_valid(free_sg_valid),
    .free_sg(free_sg),
    .tag_allocated(tag_allocated),
    .tag_generation(tag_generation),
    .named_tags({place_tags, pc_tag}),
    .named_valid({place_tags_valid, pc_held}),
    .rej_valid(rej_valid),
    .rej_ready(rej_ready),
    .rej_data(rej_data),
    .append_valid(append_valid),
    .append_conn(append_conn),
    .exc_event_valid(cmd_event_valid),
    .exc_event_code(cmd_event_code),
    .d_req_valid(d_req_valid[D_CMD]),
    .d_req_ready(d_req_ready[D_CMD]),
    .d_req_op(d_req_op[4*D_CMD +: 4]),
    .d_req_addr(d_req_addr[8*D_CMD +: 8]),
    .d_req_data(d_req_data[256*D_CMD +: 256]),
    .d_req_mask(d_req_mask[256*D_CMD +: 256]),
    .c_req_valid(c_req_valid[C_CMD]),
    .c_req_ready(c_req_ready[C_CMD]),
    .c_req_op(c_req_op[4*C_CMD +: 4]),
    .c_req_addr(c_req_addr[6*C_CMD +: 6]),
    .c_req_data(c_req_data[256*C_CMD +: 256]),
    .c_rsp_valid(c_rsp_valid[C_CMD]),
    .c_rsp_data(c_rsp_data),
    .s_req_valid(s_req_valid[S_CMD]),
    .s_req_ready(s_req_ready[S_CMD]),
    .s_req_op(s_req_op[4*S_CMD +: 4]),
    .s_req_addr(s_req_addr[8*S_CMD +: 8]),
    .s_req_data(s_req_data[128*S_CMD +: 128])
  );

  assign d_req_word[3*D_CMD +: 3] = 3'd0;
  assign c_req_word[3*C_CMD +: 3] = 3'd0;
  assign c_req_mask[256*C_CMD +: 256] = '0;
  assign s_req_word[3*S_CMD +: 3] = 3'd0;
  assign s_req_mask[128*S_CMD +: 128] = '0;

  // transmit scheduler and builders
  isoe_tx_sched #(
    .BUILDERS(BUILDERS)
  ) u_tx_sched (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .conn_enable(conn_enable),
    .append_valid(append_valid),
    .append_conn(append_conn),
    .win_valid(win_valid),
    .win_conn(win_conn),
    .r2t_tail(r2t_tail),
    .r2t_head(r2t_head),
    .r2t_post_valid(r2t_post_valid),
    .r2t_post_tag(r2t_post_tag),
    .cancel_valid(cancel_valid),
    .cancel_tag(cancel_tag),
    .intake_hold(intake_hold),
    .nop_valid(nop_valid),
    .nop_ready(nop_ready),
    .nop_conn(nop_conn),
    .nop_ttt(nop_ttt),
    .nop_lun(nop_lun),
    .d_req_valid(d_req_valid[D_SCHED]),
    .d_req_ready(d_req_ready[D_SCHED]),
    .d_req_op(d_req_op[4*D_SCHED +: 4]),
    .d_req_addr(d_req_addr[8*D_SCHED +: 8]),
    .d_req_word(d_req_word[3*D_SCHED +: 3]),
    .d_req_data(d_req_data[256*D_SCHED +: 256]),
    .d_req_mask(d_req_mask[256*D_SCHED +: 256]),
    .d_rsp_valid(d_rsp_valid[D_SCHED]),
    .d_rsp_data(d_rsp_data),
    .c_req_valid(c_req_valid[C_SCHED]),
    .c_req_ready(c_req_ready[C_SCHED]),
    .c_req_op(c_req_op[4*C_SCHED +: 4]),
    .c_req_addr(c_req_addr[6*C_SCHED +: 6]),
    .c_req_word(c_req_word[3*C_SCHED +: 3]),
    .c_req_data(c_req_data[256*C_SCHED +: 256]),
    .c_req_mask(c_req_mask[256*C_SCHED +: 256]),
    .c_rsp_valid(c_rsp_valid[C_SCHED]),
    .c_rsp_data(c_rsp_data),
    .c_rsp_ok(c_rsp_ok),
    .r_req_valid(r_req_valid[R_SCHED]),
    .r_req_ready(r_req_ready[R_SCHED]),
    .r_req_op(r_req_op[4*R_SCHED +: 4]),
    .r_req_addr(r_req_addr[6*R_SCHED +: 6]),
    .r_req_word(r_req_word[3*R_SCHED +: 3]),
    .r_req_data(r_req_data[128*R_SCHED +: 128]),
    .r_req_mask(r_req_mask[128*R_SCHED +: 128]),
    .r_rsp_valid(r_rsp_valid[R_SCHED]),
    .r_rsp_data(r_rsp_data),
    .s_req_valid(s_req_valid[S_CLIENTS-1:S_BUILDER]),
    .s_req_ready(s_req_ready[S_CLIENTS-1:S_BUILDER]),
    .s_req_op(s_req_op[4*S_CLIENTS-1:4*S_BUILDER]),
    .s_req_addr(s_req_addr[8*S_CLIENTS-1:8*S_BUILDER]),
    .s_req_word(s_req_word[3*S_CLIENTS-1:3*S_BUILDER]),
    .s_req_data(s_req_data[128*S_CLIENTS-1:128*S_BUILDER]),
    .s_req_mask(s_req_mask[128*S_CLIENTS-1:128*S_BUILDER]),
    .s_rsp_valid(s_rsp_valid[S_CLIENTS-1:S_BUILDER]),
    .s_rsp_data(s_rsp_data),
    .dma_rd_req_valid(dma_rd_req_valid_unit),
    .dma_rd_req_ready(dma_rd_req_ready),
    .dma_rd_req_addr(dma_rd_req_addr),
    .dma_rd_req_len(dma_rd_req_len),
    .rd_done(rd_done),
    .pdu_valid(pdu_valid),
    .pdu_ready(pdu_ready),
    .pdu_header(pdu_header),
    .pdu_conn(pdu_conn),
    .pdu_hdigest(pdu_hdigest),
    .pdu_ddigest(pdu_ddigest),
    .pdu_data_len(pdu_data_len),
    .pdu_tag(pdu_tag),
    .pdu_task(pdu_task),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_len(seg_len),
    .txexc_valid(txexc_valid),
    .txexc_ready(txexc_ready),
    .txexc_data(txexc_data),
    .txexc_generation(txexc_generation),
    .exc_event_valid(tx_event_valid),
    .exc_event_code(tx_event_code),
    .conn_disable_valid(tx_disable_valid),
    .conn_disable_conn(tx_disable_conn),
    .flight_tags(flight_tags[8*(FLIGHT-2)-1:0]),
    .flight_valid(flight_valid[FLIGHT-3:0]),
    .flight_late(flight_late[FLIGHT-3:0]),
    .tx_idle(sched_idle)
  );

  // last beat of a host read, as the transmit stream takes it
  assign rd_done = dma_rd_valid & dma_rd_ready_unit & dma_rd_last;

  // transmit stream
  isoe_tx_stream u_tx_stream (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pdu_valid(pdu_valid),
    .pdu_ready(pdu_ready),
    .pdu_header(pdu_header),
    .pdu_conn(pdu_conn),
    .pdu_hdigest(pdu_hdigest),
    .pdu_ddigest(pdu_ddigest),
    .pdu_data_len(pdu_data_len),
    .pdu_tag(pdu_tag),
    .pdu_task(pdu_task),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_len(seg_len),
    .dma_rd_valid(dma_rd_valid),
    .dma_rd_ready(dma_rd_ready_unit),
    .dma_rd_data(dma_rd_data),
    .dma_rd_last(dma_rd_last),
    .tcp_tx_tvalid(tcp_tx_tvalid_unit),
    .tcp_tx_tready(tcp_tx_tready),
    .tcp_tx_tdata(tcp_tx_tdata),
    .tcp_tx_tkeep(tcp_tx_tkeep),
    .tcp_tx_tlast(tcp_tx_tlast),
    .tcp_tx_tid(tcp_tx_tid),
    .listed_tags(stream_tags),
    .listed_valid(stream_valid),
    .stream_idle(stream_idle)
  );

  // PDUs in the stream are listed until their tlast leaves, so no Data-Out follows a completion
  assign flight_tags[8*(FLIGHT-2) +: 16] = stream_tags;
  assign flight_valid[FLIGHT-2 +: 2] = stream_valid;
  assign flight_late[FLIGHT-2 +: 2] = 2'd0;

  // receive parser
  isoe_rx_parser u_rx_parser (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tcp_rx_tvalid(tcp_rx_tvalid),
    .tcp_rx_tready(tcp_rx_tready_unit),
    .tcp_rx_tdata(tcp_rx_tdata),
    .tcp_rx_tkeep(tcp_rx_tkeep),
    .tcp_rx_tlast(tcp_rx_tlast),
    .tcp_rx_tid(tcp_rx_tid),
    .conn_enable(conn_enable),
    .tag_allocated(tag_allocated),
    .intake_hold(intake_hold),
    .d_req_valid(d_req_valid[D_PARSER]),
    .d_req_ready(d_req_ready[D_PARSER]),
    .d_req_op(d_req_op[4*D_PARSER +: 4]),
    .d_req_addr(d_req_addr[8*D_PARSER +: 8]),
    .d_req_word(d_req_word[3*D_PARSER +: 3]),
    .d_req_data(d_req_data[256*D_PARSER +: 256]),
    .d_req_mask(d_req_mask[256*D_PARSER +: 256]),
    .d_rsp_valid(d_rsp_valid[D_PARSER]),
    .d_rsp_data(d_rsp_data),
    .c_req_valid(c_req_valid[C_PARSER]),
    .c_req_ready(c_req_ready[C_PARSER]),
    .c_req_op(c_req_op[4*C_PARSER +: 4]),
    .c_req_addr(c_req_addr[6*C_PARSER +: 6]),
    .c_req_word(c_req_word[3*C_PARSER +: 3]),
    .c_req_data(c_req_data[256*C_PARSER +: 256]),
    .c_req_mask(c_req_mask[256*C_PARSER +: 256]),
    .c_rsp_valid(c_rsp_valid[C_PARSER]),
    .c_rsp_data(c_rsp_data),
    .r_req_valid(r_req_valid[R_PARSER]),
    .r_req_ready(r_req_ready[R_PARSER]),
    .r_req_op(r_req_op[4*R_PARSER +: 4]),
    .r_req_addr(r_req_addr[6*R_PARSER +: 6]),
    .r_req_data(r_req_data[128*R_PARSER +: 128]),
    .r_req_mask(r_req_mask[128*R_PARSER +: 128]),
    .pc_valid(pc_valid),
    .pc_ready(pc_ready),
    .pc_kind(pc_kind),
    .pc_tag(pc_tag),
    .pc_conn(pc_conn),
    .pc_first_sg(pc_first_sg),
    .pc_start_sg(pc_start_sg),
    .pc_start_base(pc_start_base),
    .pc_offset(pc_offset),
    .pc_len(pc_len),
    .pc_response(pc_response),
    .pc_status(pc_status),
    .pc_exc(pc_exc),
    .pc_overflow(pc_overflow),
    .pc_underflow(pc_underflow),
    .pc_residual(pc_residual),
    .pc_total(pc_total),
    .pc_write(pc_write),
    .pc_generation(pc_generation),
    .pc_held(pc_held),
    .pc_granted(pc_granted),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_data(pd_data),
    .pd_last(pd_last),
    .pd_error(pd_error),
    .hint_valid(hint_valid),
    .hint_tag(hint_tag),
    .hint_start_sg(hint_start_sg),
    .win_valid(win_valid),
    .win_conn(win_conn),
    .r2t_post_valid(r2t_post_valid),
    .r2t_post_tag(r2t_post_tag),
    .r2t_tail(r2t_tail),
    .r2t_head(r2t_head),
    .nop_valid(nop_valid),
    .nop_ready(nop_ready),
    .nop_conn(nop_conn),
    .nop_ttt(nop_ttt),
    .nop_lun(nop_lun),
    .conn_disable_valid(rx_disable_valid),
    .conn_disable_conn(rx_disable_conn),
    .exc_event_valid(rx_event_valid),
    .exc_event_code(rx_event_code),
    .rx_idle(parser_idle)
  );

  assign r_req_word[3*R_PARSER +: 3] = 3'd0;

  // receive placement
  isoe_rx_place u_rx_place (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pc_valid(pc_valid),
    .pc_granted(pc_granted),
    .pc_ready(pc_ready),
    .pc_kind(pc_kind),
    .pc_tag(pc_tag),
    .pc_conn(pc_conn),
    .pc_first_sg(pc_first_sg),
    .pc_start_sg(pc_start_sg),
    .pc_start_base(pc_start_base),
    .pc_offset(pc_offset),
    .pc_len(pc_len),
    .pc_response(pc_response),
    .pc_status(pc_status),
    .pc_exc(pc_exc),
    .pc_overflow(pc_overflow),
    .pc_underflow(pc_underflow),
    .pc_residual(pc_residual),
    .pc_total(pc_total),
    .pc_write(pc_write),
    .pc_generation(pc_generation),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_data(pd_data),
    .pd_last(pd_last),
    .pd_error(pd_error),
    .hint_valid(hint_valid),
    .hint_tag(hint_tag),
    .hint_start_sg(hint_start_sg),
    .conn_enable(conn_enable),
    .sg_req_valid(s_req_valid[S_PLACE]),
    .sg_req_ready(s_req_ready[S_PLACE]),
    .sg_req_addr(s_req_addr[8*S_PLACE +: 8]),
    .sg_rsp_valid(s_rsp_valid[S_PLACE]),
    .sg_rsp_data(s_rsp_data),
    .free_sg_valid(free_sg_valid),
    .free_sg(free_sg),
    .desc_req_valid(d_req_valid[D_PLACE]),
    .desc_req_ready(d_req_ready[D_PLACE]),
    .desc_req_addr(d_req_addr[8*D_PLACE +: 8]),
    .desc_req_data(d_req_data[256*D_PLACE +: 256]),
    .desc_req_mask(d_req_mask[256*D_PLACE +: 256]),
    .desc_rsp_valid(d_rsp_valid[D_PLACE]),
    .dma_wr_req_valid(dma_wr_req_valid_unit),
    .dma_wr_req_ready(dma_wr_req_ready),
    .dma_wr_req_addr(dma_wr_req_addr),
    .dma_wr_req_len(dma_wr_req_len),
    .dma_wr_valid(dma_wr_valid_unit),
    .dma_wr_ready(dma_wr_ready),
    .dma_wr_data(dma_wr_data),
    .dma_wr_last(dma_wr_last),
    .cplq_valid(cplq_valid),
    .cplq_ready(cplq_ready),
    .cplq_data(cplq_data),
    .cplq_first_sg(cplq_first_sg),
    .cplq_single(cplq_single),
    .cplq_write(cplq_write),
    .cplq_generation(cplq_generation),
    .listed_tags(place_tags),
    .listed_valid(place_tags_valid),
    .sg_end_valid(sg_end_valid),
    .sg_end_conn(sg_end_conn),
    .place_idle(place_idle)
  );

  assign d_req_op[4*D_PLACE +: 4] = DAU_WRITE;
  assign d_req_word[3*D_PLACE +: 3] = 3'd0;
  assign s_req_op[4*S_PLACE +: 4] = DAU_READ;
  assign s_req_word[3*S_PLACE +: 3] = 3'd0;
  assign s_req_data[128*S_PLACE +: 128] = '0;
  assign s_req_mask[128*S_PLACE +: 128] = '0;

  // completions
  isoe_cpl #(
    .TX_JOBS(FLIGHT)
  ) u_cpl (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cplq_valid(cplq_valid),
    .cplq_ready(cplq_ready),
    .cplq_data(cplq_data),
    .cplq_first_sg(cplq_first_sg),
    .cplq_single(cplq_single),
    .cplq_write(cplq_write),
    .cplq_generation(cplq_generation),
    .txexc_valid(txexc_valid),
    .txexc_ready(txexc_ready),
    .txexc_data(txexc_data),
    .txexc_generation(txexc_generation),
    .rej_valid(rej_valid),
    .rej_ready(rej_ready),
    .rej_data(rej_data),
    .sweep_req(sweep_req),
    .sweep_conn(sweep_conn),
    .sweep_busy(sweep_busy),
    .rx_idle(parser_idle & place_idle),
    .tx_idle(sched_idle & stream_idle),
    .tag_allocated(tag_allocated),
    .tag_generation(tag_generation),
    .flight_tags(flight_tags),
    .flight_valid(flight_valid),
    .flight_late(flight_late),
    .cancel_valid(cancel_valid),
    .cancel_tag(cancel_tag),
    .intake_hold(intake_hold),
    .desc_req_valid(d_req_valid[D_CPL]),
    .desc_req_ready(d_req_ready[D_CPL]),
    .desc_req_addr(d_req_addr[8*D_CPL +: 8]),
    .desc_rsp_valid(d_rsp_valid[D_CPL]),
    .desc_rsp_data(d_rsp_data),
    .sg_req_valid(s_req_valid[S_CPL]),
    .sg_req_ready(s_req_ready[S_CPL]),
    .sg_req_addr(s_req_addr[8*S_CPL +: 8]),
    .sg_rsp_valid(s_rsp_valid[S_CPL]),
    .sg_rsp_data(s_rsp_data),
    .free_sg_valid(free_sg_valid),
    .free_sg(free_sg),
    .free_tag_valid(free_tag_valid),
    .free_tag(free_tag),
    .cpl_valid(cpl_valid_unit),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data)
  );

  assign d_req_op[4*D_CPL +: 4] = DAU_READ;
  assign d_req_word[3*D_CPL +: 3] = 3'd0;
  assign d_req_data[256*D_CPL +: 256] = '0;
  assign d_req_mask[256*D_CPL +: 256] = '0;
  assign s_req_op[4*S_CPL +: 4] = DAU_READ;
  assign s_req_word[3*S_CPL +: 3] = 3'd0;
  assign s_req_data[128*S_CPL +: 128] = '0;
  assign s_req_mask[128*S_CPL +: 128] = '0;

  // APB registers and the memory window
  logic [3:0] win_req_op;
  logic [7:0] win_req_addr;
  logic [255:0] win_req_data;
  logic [255:0] win_req_mask;

  isoe_apb_regs u_apb_regs (
    .clk(clk),
    .rst(rst),
    .pclk(pclk),
    .prst(prst),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .conn_enable(conn_enable),
    .conn_disable_valid(rx_disable_valid),
    .conn_disable_conn(rx_disable_conn),
    .conn_disable_valid_tx(tx_disable_valid),
    .conn_disable_conn_tx(tx_disable_conn),
    .sg_end_valid(sg_end_valid),
    .sg_end_conn(sg_end_conn),
    .exc_event_valid_rx(rx_event_valid),
    .exc_event_code_rx(rx_event_code),
    .exc_event_valid_tx(tx_event_valid),
    .exc_event_code_tx(tx_event_code),
    .exc_event_valid_cmd(cmd_event_valid),
    .exc_event_code_cmd(cmd_event_code),
    .sweep_req(sweep_req),
    .sweep_conn(sweep_conn),
    .sweep_busy(sweep_busy),
    .cmd_busy(cmd_busy),
    .win_req_op(win_req_op),
    .win_req_addr(win_req_addr),
    .win_req_data(win_req_data),
    .win_req_mask(win_req_mask),
    .d_req_valid(d_req_valid[D_APB]),
    .d_req_ready(d_req_ready[D_APB]),
    .d_rsp_valid(d_rsp_valid[D_APB]),
    .d_rsp_data(d_rsp_data),
    .c_req_valid(c_req_valid[C_APB]),
    .c_req_ready(c_req_ready[C_APB]),
    .c_rsp_valid(c_rsp_valid[C_APB]),
    .c_rsp_data(c_rsp_data),
    .r_req_valid(r_req_valid[R_APB]),
    .r_req_ready(r_req_ready[R_APB]),
    .r_rsp_valid(r_rsp_valid[R_APB]),
    .r_rsp_data(r_rsp_data),
    .s_req_valid(s_req_valid[S_APB]),
    .s_req_ready(s_req_ready[S_APB]),
    .s_rsp_valid(s_rsp_valid[S_APB]),
    .s_rsp_data(s_rsp_data)
  );

  assign d_req_op[4*D_APB +: 4] = win_req_op;
  assign d_req_addr[8*D_APB +: 8] = win_req_addr;
  assign d_req_word[3*D_APB +: 3] = 3'd0;
  assign d_req_data[256*D_APB +: 256] = win_req_data;
  assign d_req_mask[256*D_APB +: 256] = win_req_mask;
  assign c_req_op[4*C_APB +: 4] = win_req_op;
  assign c_req_addr[6*C_APB +: 6] = win_req_addr[5:0];
  assign c_req_word[3*C_APB +: 3] = 3'd0;
  assign c_req_data[256*C_APB +: 256] = win_req_data;
  assign c_req_mask[256*C_APB +: 256] = win_req_mask;
  assign r_req_op[4*R_APB +: 4] = win_req_op;
  assign r_req_addr[6*R_APB +: 6] = win_req_addr[5:0];
  assign r_req_word[3*R_APB +: 3] = 3'd0;
  assign r_req_data[128*R_APB +: 128] = win_req_data[127:0];
  assign r_req_mask[128*R_APB +: 128] = win_req_mask[127:0];
  assign s_req_op[4*S_APB +: 4] = win_req_op;
  assign s_req_addr[8*S_APB +: 8] = win_req_addr;
  assign s_req_word[3*S_APB +: 3] = 3'd0;
  assign s_req_data[128*S_APB +: 128] = win_req_data[127:0];
  assign s_req_mask[128*S_APB +: 128] = win_req_mask[127:0];

  // descriptor access unit
  isoe_dau #(
    .BUILDERS(BUILDERS)
  ) u_dau (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .d_req_valid(d_req_valid),
    .d_req_ready(d_req_ready),
    .d_req_op(d_req_op),
    .d_req_addr(d_req_addr),
    .d_req_word(d_req_word),
    .d_req_data(d_req_data),
    .d_req_mask(d_req_mask),
    .d_rsp_valid(d_rsp_valid),
    .d_rsp_data(d_rsp_data),
    .d_rsp_ok(d_rsp_ok),
    .c_req_valid(c_req_valid),
    .c_req_ready(c_req_ready),
    .c_req_op(c_req_op),
    .c_req_addr(c_req_addr),
    .c_req_word(c_req_word),
    .c_req_data(c_req_data),
    .c_req_mask(c_req_mask),
    .c_rsp_valid(c_rsp_valid),
    .c_rsp_data(c_rsp_data),
    .c_rsp_ok(c_rsp_ok),
    .r_req_valid(r_req_valid),
    .r_req_ready(r_req_ready),
    .r_req_op(r_req_op),
    .r_req_addr(r_req_addr),
    .r_req_word(r_req_word),
    .r_req_data(r_req_data),
    .r_req_mask(r_req_mask),
    .r_rsp_valid(r_rsp_valid),
    .r_rsp_data(r_rsp_data),
    .r_rsp_ok(r_rsp_ok),
    .s_req_valid(s_req_valid),
    .s_req_ready(s_req_ready),
    .s_req_op(s_req_op),
    .s_req_addr(s_req_addr),
    .s_req_word(s_req_word),
    .s_req_data(s_req_data),
    .s_req_mask(s_req_mask),
    .s_rsp_valid(s_rsp_valid),
    .s_rsp_data(s_rsp_data),
    .s_rsp_ok(s_rsp_ok)
  );

endmodule

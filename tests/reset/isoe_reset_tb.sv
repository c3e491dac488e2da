// Four-state reset check of the isoe top in Icarus Verilog
`timescale 1ns / 1ps

module isoe_reset_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real PCLK_PERIOD = 5.0;
  // A reset is held for 8 pclk cycles (about 42 clk cycles). Outputs are checked from the
  // fourth pclk cycle on, once the reset has passed both synchronizers and the flops behind them.
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  // 200 pclk cycles after release cover 200 cycles of either clock.
  localparam int RUN_CYCLES = 200;
  localparam int CONTROLS = 16;
  localparam int CORE_HANDSHAKES = 8;
  localparam int CORE_CONTROLS = 13;
  // The core port gating is seen by edge 3 after rst_n falls, the APB outputs by edge 4 after
  // presetn falls.
  localparam int CORE_GATE_EDGES = 3;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  // idle inputs
  logic         cmd_valid = 1'b0;
  logic         cmd_last = 1'b0;
  logic [255:0] cmd_data = '0;
  logic         cpl_ready = 1'b1;
  logic         dma_rd_req_ready = 1'b1;
  logic         dma_rd_valid = 1'b0;
  logic         dma_rd_last = 1'b0;
  logic [127:0] dma_rd_data = '0;
  logic         dma_wr_req_ready = 1'b1;
  logic         dma_wr_ready = 1'b1;
  logic         tcp_tx_tready = 1'b1;
  logic         tcp_rx_tvalid = 1'b0;
  logic         tcp_rx_tlast = 1'b0;
  logic [127:0] tcp_rx_tdata = '0;
  logic [15:0]  tcp_rx_tkeep = '0;
  logic [5:0]   tcp_rx_tid = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;

  wire          cmd_ready;
  wire          cpl_valid;
  wire [127:0]  cpl_data;
  wire          dma_rd_req_valid;
  wire [63:0]   dma_rd_req_addr;
  wire [23:0]   dma_rd_req_len;
  wire          dma_rd_ready;
  wire          dma_wr_req_valid;
  wire [63:0]   dma_wr_req_addr;
  wire [23:0]   dma_wr_req_len;
  wire          dma_wr_valid;
  wire          dma_wr_last;
  wire [127:0]  dma_wr_data;
  wire          cmd_flush;
  wire          dma_flush;
  wire          tcp_tx_tvalid;
  wire          tcp_tx_tlast;
  wire [127:0]  tcp_tx_tdata;
  wire [15:0]   tcp_tx_tkeep;
  wire [5:0]    tcp_tx_tid;
  wire          tcp_rx_tready;
  wire          tcp_flush;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  wire [16:0]   scan_out;

  isoe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_last(cmd_last),
    .cmd_data(cmd_data),
    .cmd_flush(cmd_flush),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .dma_rd_req_valid(dma_rd_req_valid),
    .dma_rd_req_ready(dma_rd_req_ready),
    .dma_rd_req_addr(dma_rd_req_addr),
    .dma_rd_req_len(dma_rd_req_len),
    .dma_rd_valid(dma_rd_valid),
    .dma_rd_ready(dma_rd_ready),
    .dma_rd_last(dma_rd_last),
    .dma_rd_data(dma_rd_data),
    .dma_wr_req_valid(dma_wr_req_valid),
    .dma_wr_req_ready(dma_wr_req_ready),
    .dma_wr_req_addr(dma_wr_req_addr),
    .dma_wr_req_len(dma_wr_req_len),
    .dma_wr_valid(dma_wr_valid),
    .dma_wr_ready(dma_wr_ready),
    .dma_wr_last(dma_wr_last),
    .dma_wr_data(dma_wr_data),
    .dma_flush(dma_flush),
    .tcp_tx_tvalid(tcp_tx_tvalid),
    .tcp_tx_tready(tcp_tx_tready),
    .tcp_tx_tlast(tcp_tx_tlast),
    .tcp_tx_tdata(tcp_tx_tdata),
    .tcp_tx_tkeep(tcp_tx_tkeep),
    .tcp_tx_tid(tcp_tx_tid),
    .tcp_rx_tvalid(tcp_rx_tvalid),
    .tcp_rx_tready(tcp_rx_tready),
    .tcp_rx_tlast(tcp_rx_tlast),
    .tcp_rx_tdata(tcp_rx_tdata),
    .tcp_rx_tkeep(tcp_rx_tkeep),
    .tcp_rx_tid(tcp_rx_tid),
    .tcp_flush(tcp_flush),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Control outputs
  // The first eight are the core-side handshakes, which must be 0 while rst_n is low, and
  // indices 10 to 12 the flushes, which must be 1. The first thirteen belong to clk, the last
  // three to pclk.
  wire [CONTROLS-1:0] control = {
    apb_irq, apb_pslverr, apb_pready, cmd_flush, tcp_flush, dma_flush, tcp_tx_tlast, dma_wr_last,
    tcp_rx_tready, tcp_tx_tvalid, dma_wr_valid, dma_wr_req_valid, dma_rd_ready,
    dma_rd_req_valid, cpl_valid, cmd_ready
  };
  string names [CONTROLS] = '{
    "cmd_ready", "cpl_valid", "dma_rd_req_valid", "dma_rd_ready", "dma_wr_req_valid",
    "dma_wr_valid", "tcp_tx_tvalid", "tcp_rx_tready", "dma_wr_last", "tcp_tx_tlast",
    "dma_flush", "tcp_flush", "cmd_flush", "apb_pready", "apb_pslverr", "apb_irq"
  };

  string phase = "power-on";
  logic  checking = 1'b0;
  logic  core_held = 1'b0;
  logic  apb_held = 1'b0;
  int    samples = 0;
  int    violations = 0;
  int    unknown_count [CONTROLS];
  int    reset_count [CONTROLS];
  int    edge_count [CONTROLS + 3];

  // Each output is reported at its first violation in a phase, and its count at the end.
  task automatic report_unknown(input int index);
    if (unknown_count[index] == 0) begin
      $display("FAIL %s: %s is %b at %0.3f ns", phase, names[index], control[index], $realtime);
    end
    unknown_count[index]++;
    violations++;
  endtask

  task automatic report_active(input int index);
    string pin;
    pin = "presetn";
    if (index < CORE_CONTROLS) begin
      pin = "rst_n";
    end
    if (reset_count[index] == 0) begin
      $display("FAIL %s: %s is %b while %s is low at %0.3f ns", phase, names[index],
               control[index], pin, $realtime);
    end
    reset_count[index]++;
    violations++;
  endtask

  // Synchronous assertion
  // Every control output and every synchronized reset must change at a rising edge of its own
  // clock only. A change at the time of a reset pin would reach the partners and the reset tree
  // inside their setup window, which zero-delay simulation otherwise hides.
  realtime clk_edge = -1.0;
  realtime pclk_edge = -1.0;
  logic    edge_checking = 1'b0;

  always @(posedge clk) begin
    clk_edge = $realtime;
  end

  always @(posedge pclk) begin
    pclk_edge = $realtime;
  end

  function automatic string edge_name(input int index);
    case (index)
      CONTROLS: return "rst";
      CONTROLS + 1: return "rst_port";
      CONTROLS + 2: return "prst";
      default: return names[index];
    endcase
  endfunction

  task automatic check_edge(input int index, input logic core);
    realtime last_edge;
    string clock;
    last_edge = pclk_edge;
    clock = "pclk";
    if (core) begin
      last_edge = clk_edge;
      clock = "clk";
    end
    if (edge_checking && ($realtime != last_edge)) begin
      if (edge_count[index] == 0) begin
        $display("FAIL %s: %s changed at %0.3f ns, %0.3f ns after a rising edge of %s", phase,
                 edge_name(index), $realtime, $realtime - last_edge, clock);
      end
      edge_count[index]++;
      violations++;
    end
  endtask

  for (genvar index = 0; index < CONTROLS; index++) begin : g_edge
    always @(control[index]) begin
      check_edge(index, index < CORE_CONTROLS);
    end
  end

  always @(dut.rst) begin
    check_edge(CONTROLS, 1'b1);
  end

  always @(dut.rst_port) begin
    check_edge(CONTROLS + 1, 1'b1);
  end

  always @(dut.prst) begin
    check_edge(CONTROLS + 2, 1'b0);
  end

  task automatic sample;
    samples++;
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          report_unknown(index);
        end
      end
    end
    if (core_held) begin
      for (int index = 0; index < CORE_HANDSHAKES; index++) begin
        if (control[index] !== 1'b0) begin
          report_active(index);
        end
      end
      for (int index = 10; index <= 12; index++) begin
        if (control[index] !== 1'b1) begin
          report_active(index);
        end
      end
    end
    if (apb_held) begin
      for (int index = CORE_CONTROLS; index < CONTROLS; index++) begin
        if (control[index] !== 1'b0) begin
          report_active(index);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    sample();
  end

  always @(negedge pclk) begin
    sample();
  end

  task automatic close_phase;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] > 1 || reset_count[index] > 1) begin
        $display("FAIL %s: %s failed %0d samples", phase, names[index],
                 unknown_count[index] + reset_count[index]);
      end
      unknown_count[index] = 0;
      reset_count[index] = 0;
    end
    for (int index = 0; index < CONTROLS + 3; index++) begin
      if (edge_count[index] > 1) begin
        $display("FAIL %s: %s changed %0d times between clock edges", phase, edge_name(index),
                 edge_count[index]);
      end
      edge_count[index] = 0;
    end
  endtask

  // Reset sequence
  // Each reset falls and rises between clock edges, as an asynchronous reset can.
  task automatic apply_reset(input string name, input logic core, input logic apb);
    phase = {name, " asserted"};
    #0.317;
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    if (core) begin
      repeat (CORE_GATE_EDGES) @(posedge clk);
      core_held = 1'b1;
    end
    repeat (SETTLE_CYCLES) @(posedge pclk);
    checking = 1'b1;
    edge_checking = 1'b1;
    apb_held = apb;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge pclk);
    #1.234;
    close_phase();
    phase = {name, " released"};
    core_held = 1'b0;
    apb_held = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
`ifdef RESET_CHECK_BROKEN
    // Deliberate fault for a run of the check itself: tcp_flush unknown from the first release on
    force tcp_flush = 1'bx;
`endif
    repeat (RUN_CYCLES) @(posedge pclk);
    close_phase();
  endtask

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      reset_count[index] = 0;
    end
    for (int index = 0; index < CONTROLS + 3; index++) begin
      edge_count[index] = 0;
    end
    apply_reset("both resets", 1'b1, 1'b1);
    apply_reset("rst_n alone", 1'b1, 1'b0);
    apply_reset("presetn alone", 1'b0, 1'b1);
    apply_reset("both resets again", 1'b1, 1'b1);
    if (violations == 0) begin
      $display("PASS isoe_reset_tb: %0d samples, no control output unknown, every change on a clock edge",
               samples);
    end else begin
      $display("FAIL isoe_reset_tb: %0d violations in %0d samples", violations, samples);
    end
    $finish;
  end

endmodule

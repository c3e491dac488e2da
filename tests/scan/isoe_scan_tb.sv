// Scan shift through every chain of the isoe netlist, one clock at a time
`timescale 1ns / 1ps

module isoe_scan_tb;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 16384;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  logic [16:0]  stimulus [0:MAX_CYCLES-1];
  int           cycles;

  // Unused outputs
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

  // Shift mode: scan_mode and scan_en high, resets released, every other input low
  isoe dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_last(1'b0),
    .cmd_data(256'b0),
    .cpl_valid(cpl_valid),
    .cpl_ready(1'b0),
    .cpl_data(cpl_data),
    .dma_rd_req_valid(dma_rd_req_valid),
    .dma_rd_req_ready(1'b0),
    .dma_rd_req_addr(dma_rd_req_addr),
    .dma_rd_req_len(dma_rd_req_len),
    .dma_rd_valid(1'b0),
    .dma_rd_ready(dma_rd_ready),
    .dma_rd_last(1'b0),
    .dma_rd_data(128'b0),
    .dma_wr_req_valid(dma_wr_req_valid),
    .dma_wr_req_ready(1'b0),
    .dma_wr_req_addr(dma_wr_req_addr),
    .dma_wr_req_len(dma_wr_req_len),
    .dma_wr_valid(dma_wr_valid),
    .dma_wr_ready(1'b0),
    .dma_wr_last(dma_wr_last),
    .dma_wr_data(dma_wr_data),
    .dma_flush(dma_flush),
    .tcp_tx_tvalid(tcp_tx_tvalid),
    .tcp_tx_tready(1'b0),
    .tcp_tx_tlast(tcp_tx_tlast),
    .tcp_tx_tdata(tcp_tx_tdata),
    .tcp_tx_tkeep(tcp_tx_tkeep),
    .tcp_tx_tid(tcp_tx_tid),
    .tcp_rx_tvalid(1'b0),
    .tcp_rx_tready(tcp_rx_tready),
    .tcp_rx_tlast(1'b0),
    .tcp_rx_tdata(128'b0),
    .tcp_rx_tkeep(16'b0),
    .tcp_rx_tid(6'b0),
    .tcp_flush(tcp_flush),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One shift cycle is 10 ns, as in the shift mode. The input changes at the start of the
  // cycle, the output is sampled 1 ns before the rising edge, and only one clock pulses, so a
  // flop of the other domain inside a chain stops the pattern.
  task automatic shift(input bit apb_clock, input string stimulus_file, input string dump_file);
    int dump;
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    dump = $fopen(dump_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fdisplay(dump, "%b", scan_out);
      #1;
      if (apb_clock) begin
        pclk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #5;
      clk = 1'b0;
      pclk = 1'b0;
    end
    $fclose(dump);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("FAIL isoe_scan_tb: +cycles=N with N from 1 to %0d is required", MAX_CYCLES);
      $finish;
    end
    shift(1'b0, "stimulus_clk.txt", "dump_clk.txt");
    shift(1'b1, "stimulus_pclk.txt", "dump_pclk.txt");
    $display("isoe_scan_tb: %0d shift cycles in clk and in pclk", cycles);
    $finish;
  end

endmodule

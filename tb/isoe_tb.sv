`timescale 1ns/1ps

// Top-level testbench of isoe, checked against the reference model on every port
module isoe_tb;
  import isoe_model::*;
  import isoe_target_pkg::*;

  // APB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_CONN_ENABLE_LO = 12'h010;
  localparam logic [11:0] REG_CONN_ENABLE_HI = 12'h014;
  localparam logic [11:0] REG_CONN_CTRL = 12'h018;
  localparam logic [11:0] REG_SWEEP = 12'h01C;
  localparam logic [11:0] REG_ERR_RX = 12'h020;
  localparam logic [11:0] REG_ERR_TX = 12'h024;
  localparam logic [11:0] REG_ERR_CMD = 12'h028;
  localparam logic [11:0] REG_WIN_CMD = 12'h040;
  localparam logic [11:0] REG_WIN_STATUS = 12'h044;
  localparam logic [11:0] REG_WIN_DATA = 12'h080;
  localparam logic [11:0] REG_WIN_MASK = 12'h0A0;

  localparam int TABLE_D = 0;
  localparam int TABLE_C = 1;
  localparam int TABLE_R = 2;
  localparam int TABLE_S = 3;

  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABORTED = 2;

  localparam int KIND_NONE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_WRITE = 2;

  // clocks, resets and ports
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic cmd_last = 1'b0;
  logic [255:0] cmd_data = '0;
  logic cmd_flush;
  logic cpl_valid;
  logic cpl_ready = 1'b0;
  logic [127:0] cpl_data;
  logic dma_rd_req_valid;
  logic dma_rd_req_ready = 1'b0;
  logic [63:0] dma_rd_req_addr;
  logic [23:0] dma_rd_req_len;
  logic dma_rd_valid = 1'b0;
  logic dma_rd_ready;
  logic dma_rd_last = 1'b0;
  logic [127:0] dma_rd_data = '0;
  logic dma_wr_req_valid;
  logic dma_wr_req_ready = 1'b0;
  logic [63:0] dma_wr_req_addr;
  logic [23:0] dma_wr_req_len;
  logic dma_wr_valid;
  logic dma_wr_ready = 1'b0;
  logic dma_wr_last;
  logic [127:0] dma_wr_data;
  logic dma_flush;
  logic tcp_tx_tvalid;
  logic tcp_tx_tready = 1'b0;
  logic tcp_tx_tlast;
  logic [127:0] tcp_tx_tdata;
  logic [15:0] tcp_tx_tkeep;
  logic [5:0] tcp_tx_tid;
  logic tcp_rx_tvalid = 1'b0;
  logic tcp_rx_tready;
  logic tcp_rx_tlast = 1'b0;
  logic [127:0] tcp_rx_tdata = '0;
  logic [15:0] tcp_rx_tkeep = '0;
  logic [5:0] tcp_rx_tid = '0;
  logic tcp_flush;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  isoe dut (.*);

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always #2.5 pclk = ~pclk;

  // bench state
  isoe_host_memory memory;
  isoe_model model;
  isoe_target target;
  isoe_random random;
  string test_name = "workload";
  int seed = 1;
  bit started = 1'b0;
  bit released_once = 1'b0;
  longint unsigned watchdog_limit = 200000;
  int next_host_id = 1;
  longint unsigned next_buffer = 64'h0000_0002_0000_0000;

  // port knobs, percent of cycles with ready or valid offered
  int cpl_ready_percent;
  int cmd_valid_percent;
  int rd_req_ready_percent;
  int rd_latency_min;
  int rd_latency_max;
  int rd_valid_percent;
  int wr_req_ready_percent;
  int wr_ready_percent;
  bit wr_hold;
  bit wr_req_hold;
  int wr_beat_budget;
  bit cmd_hold;
  bit keep_commands_at_reset;
  int tx_ready_percent;
  int rx_valid_percent;

  // The TOE holds tcp_rx_tvalid low inside this one packet once this many bytes have been taken.
  isoe_pdu rx_pause_pdu = null;
  int rx_pause_at = -1;

  // each phase of a run starts from these
  function automatic void port_defaults();
    cpl_ready_percent = 100;
    cmd_valid_percent = 100;
    rd_req_ready_percent = 100;
    rd_latency_min = 4;
    rd_latency_max = 8;
    rd_valid_percent = 100;
    wr_req_ready_percent = 100;
    wr_ready_percent = 100;
    wr_hold = 1'b0;
    wr_req_hold = 1'b0;
    wr_beat_budget = -1;
    cmd_hold = 1'b0;
    keep_commands_at_reset = 1'b0;
    tx_ready_percent = 100;
    rx_valid_percent = 100;
    rx_pause_at = -1;
  endfunction

  // host command queue
  isoe_task cmd_queue[$];
  int cmd_beat = 0;
  int cmd_gap = 0;
  bit cmd_offered = 1'b0;

  // host read responder, in request order
  longint unsigned rd_address[$];
  int rd_length[$];
  longint unsigned rd_ready_at[$];
  int rd_beat = 0;
  bit rd_offered = 1'b0;

  // TOE transmit monitor
  bytes_t tx_bytes;
  int tx_tid = 0;
  bit tx_open = 1'b0;
  bit measure_tx = 1'b0;
  longint unsigned tx_header_cycles[$];
  longint unsigned tx_packet_start = 0;
  int tx_packet_beats = 0;
  int timed_offset = -1;
  longint unsigned timed_start[$];
  longint unsigned timed_end[$];
  int timed_beats[$];

  // TOE receive driver
  isoe_pdu rx_raw[$];
  isoe_pdu rx_pdu;
  bytes_t rx_bytes;
  int rx_position = 0;
  bit rx_busy = 1'b0;
  bit rx_offered = 1'b0;
  bit measure_rx = 1'b0;
  longint unsigned rx_header_cycles[$];
  int rx_header_beats[$];
  longint unsigned rx_began_at = 0;

  // cycle at which SWEEP was last written for each connection
  longint unsigned sweep_written_at[64];

  // reset tracking
  bit scan_reset = 1'b0;
  int reset_cycles = 0;
  int run_cycles = 0;
  int fall_edges = 0;
  bit ready_seen_in_flush = 1'b0;
  logic [2:0] previous_flushes = 3'b000;
  bit flushes_low_before_fall = 1'b0;
  bit dma_flush_seen = 1'b0;
  bit tcp_flush_seen = 1'b0;
  int cmd_flush_edges = 0;

  // previous cycle of each output stream, for the hold rule
  bit previous_ok = 1'b0;
  logic previous_cpl_wait = 1'b0;
  logic [127:0] previous_cpl_data = '0;
  logic previous_rd_req_wait = 1'b0;
  logic [87:0] previous_rd_req = '0;
  logic previous_wr_req_wait = 1'b0;
  logic [87:0] previous_wr_req = '0;
  logic previous_wr_wait = 1'b0;
  logic [128:0] previous_wr = '0;
  logic previous_tx_wait = 1'b0;
  logic [150:0] previous_tx = '0;

  // APB results
  logic [31:0] apb_rdata_last = '0;
  int apb_result_last = APB_OKAY;

  // sampling at the rising edge

  function automatic void check_in_reset(string when);
    if (cmd_ready !== 1'b0 || cpl_valid !== 1'b0 || dma_rd_req_valid !== 1'b0 || dma_rd_ready !== 1'b0 ||
        dma_wr_req_valid !== 1'b0 || dma_wr_valid !== 1'b0 || tcp_tx_tvalid !== 1'b0 || tcp_rx_tready !== 1'b0)
      fail($sformatf("ready or valid high %s: cmd_ready %b cpl_valid %b rd_req %b rd_ready %b wr_req %b wr %b tx %b rx_ready %b",
                     when, cmd_ready, cpl_valid, dma_rd_req_valid, dma_rd_ready, dma_wr_req_valid, dma_wr_valid,
                     tcp_tx_tvalid, tcp_rx_tready));
  endfunction

  // Edges are counted as in the reset tables: a sample at edge N sees what edge N-1 left. After
  // rst_n falls the ports work normally up to the sample at edge 3, and from the sample at edge 4
  // they are closed and the three flushes high. After it rises the ports stay closed up to the
  // sample at edge 5 and the flushes high up to the sample at edge 6. Edges after the fall keep
  // counting across a rise, so a short pulse is judged by both tables.
  function automatic void check_reset_outputs();
    bit flushes_known;
    bit flushing;
    logic [2:0] flushes;
    flushes = {cmd_flush, dma_flush, tcp_flush};
    if (!rst_n) begin
      reset_cycles++;
      run_cycles = 0;
      if (reset_cycles == 1) begin
        fall_edges = 0;
        flushes_low_before_fall = released_once && previous_flushes === 3'b000;
      end
    end else begin
      reset_cycles = 0;
      run_cycles++;
    end
    if (fall_edges < 1000) fall_edges++;

    // at power-up the gating and the flushes are known from the sample at edge 3
    flushes_known = released_once || fall_edges >= 3;
    if (flushes_known && flushes !== 3'b000 && flushes !== 3'b111)
      fail($sformatf("cmd_flush %b dma_flush %b tcp_flush %b differ", cmd_flush, dma_flush, tcp_flush));
    flushing = flushes_known && flushes !== 3'b000;

    if (scan_reset) begin
      // In test mode rst_n drives the gating directly and the flushes fall one edge after it rises.
      if (!rst_n) begin
        check_in_reset("during core reset in test mode");
        if (flushes !== 3'b111) fail($sformatf("flushes %b during core reset in test mode", flushes));
      end
      if (run_cycles == 2 && flushes !== 3'b000)
        fail($sformatf("flushes %b at edge 2 after rst_n rose in test mode", flushes));
    end else begin
      if (!rst_n && reset_cycles <= 2 && flushes_low_before_fall && flushes !== 3'b000)
        fail($sformatf("flushes %b at edge %0d after rst_n fell", flushes, reset_cycles));
      if (!rst_n && flushing) check_in_reset($sformatf("with the flushes high at edge %0d after rst_n fell", reset_cycles));
      if (fall_edges >= 4 && (!rst_n || run_cycles <= 5))
        check_in_reset(rst_n ? $sformatf("at edge %0d after rst_n rose", run_cycles)
                             : $sformatf("at edge %0d after rst_n fell", reset_cycles));
      if (fall_edges >= 4 && (!rst_n || run_cycles <= 6) && flushes !== 3'b111)
        fail($sformatf("flushes %b at edge %0d after rst_n %0s", flushes, rst_n ? run_cycles : reset_cycles,
                       rst_n ? "rose" : "fell"));
      if (rst_n && run_cycles >= 8 && fall_edges >= 8 && flushes !== 3'b000)
        fail($sformatf("flushes %b at edge %0d after rst_n rose", flushes, run_cycles));

      // the flushes fall one edge after the gating is released, so one edge after a ready is seen
      if (ready_seen_in_flush && flushes !== 3'b000)
        fail($sformatf("flushes %b one edge after a ready rose at the release", flushes));
      ready_seen_in_flush = rst_n && flushing && (cmd_ready === 1'b1 || dma_rd_ready === 1'b1 || tcp_rx_tready === 1'b1);
    end

    // no valid while a flush is high
    if (flushing && (cpl_valid !== 1'b0 || dma_rd_req_valid !== 1'b0 || dma_wr_req_valid !== 1'b0 ||
                     dma_wr_valid !== 1'b0 || tcp_tx_tvalid !== 1'b0))
      fail($sformatf("valid high with the flushes high: cpl_valid %b rd_req %b wr_req %b wr %b tx %b", cpl_valid,
                     dma_rd_req_valid, dma_wr_req_valid, dma_wr_valid, tcp_tx_tvalid));

    if (rst_n && run_cycles > 8) begin
      released_once = 1'b1;
      if ($isunknown({cmd_ready, cpl_valid, dma_rd_req_valid, dma_rd_ready, dma_wr_req_valid, dma_wr_valid,
                      tcp_tx_tvalid, tcp_rx_tready, dma_flush, tcp_flush, cmd_flush}))
        fail("control output unknown after reset");
      if ((dma_wr_valid && $isunknown(dma_wr_last)) || (tcp_tx_tvalid && $isunknown({tcp_tx_tlast, tcp_tx_tkeep, tcp_tx_tid})))
        fail("stream control unknown with valid high");
    end
    previous_flushes = flushes;
  endfunction

  // the queue manager sees the flush at the first of these edges, before a beat can be taken
  function automatic void check_cmd_flush();
    // At power-up the flush and the ports are judged from the sample at edge 4, when reset has
    // reached the ports. Before that a netlist started from random state may show any level.
    if (!released_once && fall_edges < 4) begin
      cmd_flush_edges = 0;
      return;
    end
    if (cmd_flush === 1'b1) cmd_flush_edges++;
    else cmd_flush_edges = 0;
    if (cmd_flush_edges >= 1 && cmd_flush_edges <= 2 && cmd_ready !== 1'b0)
      fail($sformatf("cmd_ready high at edge %0d after cmd_flush rose", cmd_flush_edges));
  endfunction

  // a valid that was not taken stays up with the same payload
  function automatic void check_hold();
    if (previous_ok && cmd_flush === 1'b0) begin
      if (previous_cpl_wait && (cpl_valid !== 1'b1 || cpl_data !== previous_cpl_data))
        fail("cpl_valid dropped or cpl_data changed before cpl_ready");
      if (previous_rd_req_wait && (dma_rd_req_valid !== 1'b1 || {dma_rd_req_addr, dma_rd_req_len} !== previous_rd_req))
        fail("dma_rd_req dropped or changed before dma_rd_req_ready");
      if (previous_wr_req_wait && (dma_wr_req_valid !== 1'b1 || {dma_wr_req_addr, dma_wr_req_len} !== previous_wr_req))
        fail("dma_wr_req dropped or changed before dma_wr_req_ready");
      if (previous_wr_wait && (dma_wr_valid !== 1'b1 || {dma_wr_last, dma_wr_data} !== previous_wr))
        fail("dma_wr beat dropped or changed before dma_wr_ready");
      if (previous_tx_wait && (tcp_tx_tvalid !== 1'b1 || {tcp_tx_tlast, tcp_tx_tid, tcp_tx_tkeep, tcp_tx_tdata} !== previous_tx))
        fail("tcp_tx beat dropped or changed before tcp_tx_tready");
    end
    previous_ok = cmd_flush === 1'b0 && (released_once || rst_n);
    previous_cpl_wait = cpl_valid && !cpl_ready;
    previous_cpl_data = cpl_data;
    previous_rd_req_wait = dma_rd_req_valid && !dma_rd_req_ready;
    previous_rd_req = {dma_rd_req_addr, dma_rd_req_len};
    previous_wr_req_wait = dma_wr_req_valid && !dma_wr_req_ready;
    previous_wr_req = {dma_wr_req_addr, dma_wr_req_len};
    previous_wr_wait = dma_wr_valid && !dma_wr_ready;
    previous_wr = {dma_wr_last, dma_wr_data};
    previous_tx_wait = tcp_tx_tvalid && !tcp_tx_tready;
    previous_tx = {tcp_tx_tlast, tcp_tx_tid, tcp_tx_tkeep, tcp_tx_tdata};
  endfunction

  function automatic void monitor_rx();
    if (!(tcp_rx_tvalid && tcp_rx_tready)) return;
    if (!rx_busy) begin
      fail("tcp_rx beat taken with nothing offered");
      return;
    end
    rx_offered = 1'b0;
    if (rx_position == 0) begin
      model.rx_started(rx_pdu);
      rx_began_at = cycle;
      if (measure_rx && rx_pdu.opcode() == OP_DATA_IN) begin
        rx_header_cycles.push_back(cycle);
        rx_header_beats.push_back((rx_bytes.size() + 15) / 16);
      end
    end
    rx_position += 16;
    if (tcp_rx_tlast) begin
      model.rx_finished(rx_pdu);
      rx_busy = 1'b0;
      rx_position = 0;
    end
  endfunction

  function automatic void monitor_tx();
    int count;
    isoe_pdu p;
    if (!(tcp_tx_tvalid && tcp_tx_tready)) return;
    count = 0;
    while (count < 16 && tcp_tx_tkeep[count]) count++;
    for (int i = count; i < 16; i++)
      if (tcp_tx_tkeep[i]) fail($sformatf("tcp_tx_tkeep %04x not contiguous", tcp_tx_tkeep));
    if (count == 0) fail("tcp_tx beat with empty tkeep");
    if (!tcp_tx_tlast && count != 16) fail($sformatf("tcp_tx_tkeep %04x before the last beat", tcp_tx_tkeep));
    if (!tx_open) begin
      tx_open = 1'b1;
      tx_tid = tcp_tx_tid;
      tx_bytes.delete();
      tx_packet_start = cycle;
      tx_packet_beats = 0;
      if (measure_tx && tcp_tx_tdata[5:0] == OP_DATA_OUT) tx_header_cycles.push_back(cycle);
    end else if (tcp_tx_tid != tx_tid) fail($sformatf("tcp_tx_tid changed from %0d to %0d inside a packet", tx_tid, tcp_tx_tid));
    tx_packet_beats++;
    for (int i = 0; i < count; i++) tx_bytes.push_back(tcp_tx_tdata[8 * i +: 8]);
    if (tcp_tx_tlast) begin
      tx_open = 1'b0;
      p = model.tx_packet(tx_bytes, tx_tid);
      if (timed_offset >= 0 && p.opcode() == OP_DATA_OUT && p.field(40) >= timed_offset) begin
        timed_start.push_back(tx_packet_start);
        timed_end.push_back(cycle);
        timed_beats.push_back(tx_packet_beats);
      end
      if (!failed) target.on_transmit(p);
    end
  endfunction

  function automatic void monitor_cmd();
    if (!(cmd_valid && cmd_ready)) return;
    cmd_offered = 1'b0;
    // the engine may reject on the header beat, so the model takes the command there
    if (cmd_beat == 0) model.command_accepted(cmd_queue[0]);
    if (cmd_last) begin
      void'(cmd_queue.pop_front());
      cmd_beat = 0;
      cmd_gap = 0;
    end else begin
      cmd_beat++;
      cmd_gap = 0;
    end
  endfunction

  function automatic void monitor_reads();
    if (dma_rd_req_valid && dma_rd_req_ready) begin
      model.read_request(dma_rd_req_addr, dma_rd_req_len);
      rd_address.push_back(dma_rd_req_addr);
      rd_length.push_back(dma_rd_req_len);
      rd_ready_at.push_back(cycle + longint'(random.range(rd_latency_min, rd_latency_max)));
    end
    if (dma_rd_valid && dma_rd_ready) begin
      rd_offered = 1'b0;
      if (dma_rd_last) begin
        model.read_returned();
        void'(rd_address.pop_front());
        void'(rd_length.pop_front());
        void'(rd_ready_at.pop_front());
        rd_beat = 0;
      end else rd_beat++;
    end
  endfunction

  function automatic void monitor_writes();
    if (dma_wr_req_valid && dma_wr_req_ready) model.write_request(dma_wr_req_addr, dma_wr_req_len);
    if (dma_wr_valid && dma_wr_ready) begin
      model.write_beat(dma_wr_data, dma_wr_last);
      if (wr_beat_budget > 0) wr_beat_budget--;
    end
  endfunction

  // A completion is checked when it is first offered as well as when it is taken.
  bit cpl_offer_seen = 1'b0;

  function automatic void monitor_offers();
    if (cpl_valid === 1'b1 && !cpl_offer_seen) begin
      check_abort_after_append(cpl_data);
      check_abort_behind_packet(cpl_data);
      model.completion_offered(cpl_data);
    end
    cpl_offer_seen = cpl_valid === 1'b1 && cpl_ready !== 1'b1;
  endfunction

  // A sweep's scan starts only once no accepted command of its connection is left between its
  // header and its append. A command whose last beat has not been taken is not appended yet, so no
  // abort of its connection may be offered meanwhile.
  function automatic void check_abort_after_append(bit [127:0] word);
    isoe_task open;
    if (word[31:30] != KIND_ABORTED || cmd_beat == 0 || cmd_queue.size() == 0) return;
    open = cmd_queue[0];
    if (open.accepted && !open.rejected && open.conn == int'(word[29:24]))
      fail($sformatf("aborted completion %h offered for conn %0d while %s has %0d of its %0d beats taken, so the sweep's scan started before the command was appended",
                     word, open.conn, open.name(), cmd_beat, open.sg_beats() + 1));
  endfunction

  // A sweep's wait ends only when no packet is open on tcp_rx_, so no abort may be offered while a
  // packet that began before the SWEEP write is still open, whatever its connection.
  function automatic void check_abort_behind_packet(bit [127:0] word);
    int conn;
    conn = word[29:24];
    if (word[31:30] != KIND_ABORTED || !rx_busy || rx_position == 0 || rx_began_at >= sweep_written_at[conn]) return;
    fail($sformatf("aborted completion %h offered for conn %0d while a packet of conn %0d, begun at cycle %0d before SWEEP was written at cycle %0d, is open with %0d of its %0d bytes taken",
                   word, conn, rx_pdu.conn, rx_began_at, sweep_written_at[conn], rx_position, rx_bytes.size()));
  endfunction

  function automatic void monitor_completions();
    if (cpl_valid && cpl_ready) model.completion(cpl_data);
  endfunction

  // Flush rules: the partners drop what the engine had open when the flush rises. Transfers up to
  // that edge were still taken, so the model forgets its tasks only here.
  function automatic void obey_flush();
    if (dma_flush === 1'b1 && !dma_flush_seen) begin
      model.core_reset();
      if (!keep_commands_at_reset) begin
        cmd_queue.delete();
        cmd_beat = 0;
        cmd_gap = 0;
        cmd_offered = 1'b0;
      end
    end

    // An open command starts again at its header. A beat taken at a flush edge is already that header.
    if (cmd_flush === 1'b1 && cmd_beat != 0 && !(cmd_valid && cmd_ready)) begin
      cmd_queue[0].restart();
      cmd_beat = 0;
      cmd_gap = 0;
      cmd_offered = 1'b0;
    end

    if (dma_flush === 1'b1 && !dma_flush_seen) begin
      model.writes.delete();
      rd_address.delete();
      rd_length.delete();
      rd_ready_at.delete();
      rd_beat = 0;
      rd_offered = 1'b0;
    end
    if (tcp_flush === 1'b1 && !tcp_flush_seen) begin
      tx_open = 1'b0;
      tx_bytes.delete();
      rx_busy = 1'b0;
      rx_position = 0;
      rx_offered = 1'b0;
      target.reset_all();
    end
    dma_flush_seen = dma_flush === 1'b1;
    tcp_flush_seen = tcp_flush === 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (started && !failed) begin
      check_reset_outputs();
      check_cmd_flush();
      check_hold();
      if (rst_n || released_once) begin
        monitor_offers();
        monitor_rx();
        monitor_tx();
        monitor_cmd();
        monitor_reads();
        monitor_writes();
        monitor_completions();
      end
      obey_flush();
      if (cycle > watchdog_limit) fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_limit));
    end
  end

  // driving at the falling edge

  function automatic void drive_command();
    isoe_task t;
    if (cmd_offered) return;
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    if (cmd_queue.size() == 0) return;
    if (cmd_hold) return;
    t = cmd_queue[0];
    if (cmd_gap < ((cmd_beat == 0) ? t.host_gap : t.beat_gap)) begin
      cmd_gap++;
      return;
    end
    if (!random.chance(cmd_valid_percent)) return;
    cmd_valid = 1'b1;
    cmd_data = t.beat(cmd_beat);
    cmd_last = cmd_beat == t.sg_beats();
    cmd_offered = 1'b1;
  endfunction

  function automatic void drive_read_data();
    int beats;
    if (rd_offered) return;
    dma_rd_valid = 1'b0;
    dma_rd_last = 1'b0;
    if (rd_address.size() == 0 || rd_ready_at[0] > cycle) return;
    if (!random.chance(rd_valid_percent)) return;
    beats = (rd_length[0] + 15) / 16;
    for (int i = 0; i < 16; i++) dma_rd_data[8 * i +: 8] = memory.read(rd_address[0] + longint'(16 * rd_beat + i));
    dma_rd_valid = 1'b1;
    dma_rd_last = rd_beat == beats - 1;
    rd_offered = 1'b1;
  endfunction

  function automatic void drive_receive();
    int count;
    if (rx_offered) return;
    tcp_rx_tvalid = 1'b0;
    if (!rx_busy) begin
      if (rx_raw.size() != 0) rx_pdu = rx_raw.pop_front();
      else if (target.out.size() != 0) rx_pdu = target.out.pop_front();
      else return;
      rx_bytes = rx_pdu.packet_bytes(model.conns[rx_pdu.conn].header_digest, model.conns[rx_pdu.conn].data_digest);
      rx_position = 0;
      rx_busy = 1'b1;
    end
    if (rx_pdu == rx_pause_pdu && rx_position == rx_pause_at) return;
    if (rx_position + 16 >= rx_bytes.size() && rx_pdu.pause_last > 0) begin
      rx_pdu.pause_last--;
      return;
    end
    if (!random.chance(rx_valid_percent)) return;
    count = rx_bytes.size() - rx_position;
    if (count > 16) count = 16;
    tcp_rx_tdata = '0;
    for (int i = 0; i < count; i++) tcp_rx_tdata[8 * i +: 8] = rx_bytes[rx_position + i];
    tcp_rx_tkeep = 16'hffff >> (16 - count);
    tcp_rx_tlast = rx_position + 16 >= rx_bytes.size();
    tcp_rx_tid = rx_pdu.conn[5:0];
    tcp_rx_tvalid = 1'b1;
    rx_offered = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (started && !failed) begin
      drive_command();
      drive_read_data();
      drive_receive();
      cpl_ready = random.chance(cpl_ready_percent);
      dma_rd_req_ready = random.chance(rd_req_ready_percent);
      dma_wr_req_ready = !wr_req_hold && random.chance(wr_req_ready_percent);
      dma_wr_ready = !wr_hold && wr_beat_budget != 0 && random.chance(wr_ready_percent);
      tcp_tx_tready = random.chance(tx_ready_percent);
    end
  end

  // APB checks in the pclk domain, with edges counted as for the core. The APB outputs are low from
  // the sample at edge 5 after presetn falls up to the sample at edge 5 after it rises, and the APB
  // reset ends at edge 4 after the rise, since the bench moves presetn away from pclk edges.
  int apb_reset_cycles = 0;
  int apb_run_cycles = 1000;
  int apb_fall_edges = 1000;
  always @(posedge pclk) begin
    if (started && !failed) begin
      if (!presetn) begin
        apb_reset_cycles++;
        apb_run_cycles = 0;
        if (apb_reset_cycles == 1) apb_fall_edges = 0;
      end else begin
        apb_reset_cycles = 0;
        if (apb_run_cycles < 1000) apb_run_cycles++;
      end
      if (apb_fall_edges < 1000) apb_fall_edges++;
      if (apb_fall_edges >= 5 && (!presetn || apb_run_cycles <= 5) &&
          (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_irq !== 1'b0))
        fail($sformatf("apb_pready %b apb_pslverr %b apb_irq %b at edge %0d after presetn %0s", apb_pready, apb_pslverr,
                       apb_irq, presetn ? apb_run_cycles : apb_reset_cycles, presetn ? "rose" : "fell"));
      if (presetn) begin
        if (released_once && apb_run_cycles > 5 && $isunknown({apb_pready, apb_irq})) fail("APB control output unknown after reset");
        if (apb_psel && apb_penable && apb_pready && $isunknown(apb_pslverr)) fail("apb_pslverr unknown");
      end
    end
  end

  // misses are recorded by the model package and fail the run at its end
  function automatic void fail_on_misses();
    if (miss_count == 0) return;
    phase_name = "";
    fail($sformatf("%s (%0d misses, in phases %s)", first_miss, miss_count, miss_phases));
  endfunction

  // Output edges: a core output may change only at a rising edge of clk, an APB output only at one of
  // pclk, wherever a reset pin moves. The check starts once the power-on reset is over. It is off in
  // scan_mode, where both reset pins drive the logic directly, and as scan_mode falls.
  bit edge_check = 1'b0;
  realtime clk_rise = 0.0;
  realtime pclk_rise = 0.0;
  realtime scan_mode_fall = -1.0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge pclk) pclk_rise = $realtime;

  function automatic void output_changed(string name, bit apb_side);
    realtime offset;
    string clock;
    if (!edge_check || failed || scan_mode || $realtime == scan_mode_fall) return;
    offset = $realtime - (apb_side ? pclk_rise : clk_rise);
    clock = apb_side ? "pclk" : "clk";
    if (offset > 0.0005 || offset < -0.0005)
      miss($sformatf("%s changed at %0.3f ns, %0.3f ns after the last rising edge of %s", name, $realtime, offset, clock));
  endfunction

  always @(cmd_ready) output_changed("cmd_ready", 1'b0);
  always @(cmd_flush) output_changed("cmd_flush", 1'b0);
  always @(cpl_valid) output_changed("cpl_valid", 1'b0);
  always @(cpl_data) output_changed("cpl_data", 1'b0);
  always @(dma_rd_req_valid) output_changed("dma_rd_req_valid", 1'b0);
  always @(dma_rd_req_addr) output_changed("dma_rd_req_addr", 1'b0);
  always @(dma_rd_req_len) output_changed("dma_rd_req_len", 1'b0);
  always @(dma_rd_ready) output_changed("dma_rd_ready", 1'b0);
  always @(dma_wr_req_valid) output_changed("dma_wr_req_valid", 1'b0);
  always @(dma_wr_req_addr) output_changed("dma_wr_req_addr", 1'b0);
  always @(dma_wr_req_len) output_changed("dma_wr_req_len", 1'b0);
  always @(dma_wr_valid) output_changed("dma_wr_valid", 1'b0);
  always @(dma_wr_data) output_changed("dma_wr_data", 1'b0);
  always @(dma_wr_last) output_changed("dma_wr_last", 1'b0);
  always @(dma_flush) output_changed("dma_flush", 1'b0);
  always @(tcp_tx_tvalid) output_changed("tcp_tx_tvalid", 1'b0);
  always @(tcp_tx_tdata) output_changed("tcp_tx_tdata", 1'b0);
  always @(tcp_tx_tkeep) output_changed("tcp_tx_tkeep", 1'b0);
  always @(tcp_tx_tlast) output_changed("tcp_tx_tlast", 1'b0);
  always @(tcp_tx_tid) output_changed("tcp_tx_tid", 1'b0);
  always @(tcp_rx_tready) output_changed("tcp_rx_tready", 1'b0);
  always @(tcp_flush) output_changed("tcp_flush", 1'b0);
  always @(scan_out[15:0]) output_changed("scan_out[15:0]", 1'b0);
  always @(scan_out[16]) output_changed("scan_out[16]", 1'b1);
  always @(apb_prdata) output_changed("apb_prdata", 1'b1);
  always @(apb_pready) output_changed("apb_pready", 1'b1);
  always @(apb_pslverr) output_changed("apb_pslverr", 1'b1);
  always @(apb_irq) output_changed("apb_irq", 1'b1);

  // APB master: requests queue here and are served one at a time. A request queued during an APB
  // reset has its setup cycle in the first cycle after the reset ends, sampled at edge 5 after
  // presetn rises.
  bit apb_request_write[$];
  logic [11:0] apb_request_address[$];
  logic [31:0] apb_request_data[$];
  int apb_requested = 0;
  int apb_served = 0;
  int apb_state = 0;
  int apb_wait = 0;
  int apb_result[int];
  logic [31:0] apb_rdata[int];

  always @(negedge pclk) begin
    if (started && !failed) begin
      case (apb_state)
        0: if (apb_request_write.size() != 0 && presetn && apb_run_cycles >= 4) begin
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = apb_request_write[0];
          apb_paddr = apb_request_address[0];
          apb_pwdata = apb_request_data[0];
          apb_state = 1;
        end
        1: begin
          apb_penable = 1'b1;
          apb_wait = 0;
          apb_state = 2;
        end
        3: begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          void'(apb_request_write.pop_front());
          void'(apb_request_address.pop_front());
          void'(apb_request_data.pop_front());
          apb_served++;
          apb_state = 0;
        end
        default: ;
      endcase
    end
  end

  always @(negedge presetn) begin
    if (started && !failed && (apb_state == 1 || apb_state == 2)) begin
      apb_result[apb_served + 1] = APB_ABORTED;
      apb_state = 3;
    end
  end

  always @(posedge pclk) begin
    if (started && !failed && apb_state == 2) begin
      if (!presetn) begin
        apb_result[apb_served + 1] = APB_ABORTED;
        apb_state = 3;
      end else if (apb_pready === 1'b1) begin
        apb_rdata[apb_served + 1] = apb_prdata;
        apb_result[apb_served + 1] = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OKAY;
        apb_state = 3;
      end else begin
        apb_wait++;
        if (apb_wait > 400) fail($sformatf("APB access to %03x not answered in 400 pclk cycles", apb_paddr));
      end
    end
  end

  function automatic int apb_post(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_request_write.push_back(write);
    apb_request_address.push_back(address);
    apb_request_data.push_back(data);
    apb_requested++;
    return apb_requested;
  endfunction

  task automatic apb_collect(input int ticket);
    while (apb_served < ticket && !failed) @(posedge pclk);
    apb_result_last = apb_result.exists(ticket) ? apb_result[ticket] : APB_ABORTED;
    apb_rdata_last = apb_rdata.exists(ticket) ? apb_rdata[ticket] : 32'd0;
    apb_result.delete(ticket);
    apb_rdata.delete(ticket);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_collect(apb_post(write, address, data));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    if (apb_result_last != APB_OKAY)
      fail($sformatf("APB write of %08x to %03x answered %0d", data, address, apb_result_last));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0);
    if (apb_result_last != APB_OKAY) fail($sformatf("APB read of %03x answered %0d", address, apb_result_last));
    data = apb_rdata_last;
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, address, value, expected, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    apb_access(write, address, data);
    if (apb_result_last != APB_ERROR) fail($sformatf("%s: access to %03x answered %0d, expected pslverr", what, address, apb_result_last));
  endtask

  // indirect window

  task automatic window_command(input int op, input int table_id, input int row);
    logic [31:0] status;
    int polls;
    apb_write(REG_WIN_CMD, op | (table_id << 4) | (row << 8));
    polls = 0;
    do begin
      apb_read(REG_WIN_STATUS, status);
      polls++;
      if (polls > 50) fail($sformatf("window command op %0d table %0d row %0d never done", op, table_id, row));
    end while (status[0] && !failed);
    if (status[2:1] != 2'b01)
      fail($sformatf("window command op %0d table %0d row %0d ended with status %0h", op, table_id, row, status));
  endtask

  task automatic window_write(input int table_id, input int row, input logic [255:0] value);
    int words;
    words = (table_id == TABLE_R || table_id == TABLE_S) ? 4 : 8;
    for (int k = 0; k < words; k++) apb_write(REG_WIN_DATA + 12'(4 * k), value[32 * k +: 32]);
    window_command(1, table_id, row);
  endtask

  task automatic window_read_body(input int table_id, input int row, output logic [255:0] value);
    logic [31:0] word;
    window_command(0, table_id, row);
    for (int k = 0; k < 8; k++) begin
      apb_read(REG_WIN_DATA + 12'(4 * k), word);
      value[32 * k +: 32] = word;
    end
    if ((table_id == TABLE_R || table_id == TABLE_S) && value[255:128] != '0)
      fail($sformatf("window read of table %0d row %0d left words 4 to 7 at %h", table_id, row, value[255:128]));
  endtask

  // connections

  function automatic void configure(int conn, bit header_digest, bit data_digest, bit initial_r2t, bit immediate,
                                    int mrdsl, int max_burst, int first_burst, bit [31:0] cmdsn, bit [31:0] statsn,
                                    int window);
    isoe_connection c;
    c = model.conns[conn];
    c.header_digest = header_digest;
    c.data_digest = data_digest;
    c.initial_r2t = initial_r2t;
    c.immediate_data = immediate;
    c.mrdsl = mrdsl;
    c.max_burst = max_burst;
    c.first_burst = first_burst;
    c.first_cmdsn = cmdsn;
    c.first_exp_cmdsn = cmdsn;
    c.first_max_cmdsn = cmdsn + window - 1;
    c.first_statsn = statsn;
  endfunction

  task automatic enable_connection_body(input int conn);
    logic [31:0] status;
    int polls;
    window_write(TABLE_C, conn, model.conns[conn].row());
    model.enable(conn);
    target.login(conn);
    apb_write(REG_CONN_CTRL, conn | 32'h100);
    polls = 0;
    do begin
      apb_read(REG_WIN_STATUS, status);
      polls++;
      if (polls > 50) fail($sformatf("enable of conn %0d never done", conn));
    end while (status[0] && !failed);
    if (status[2:1] != 2'b01) fail($sformatf("enable of conn %0d ended with window status %0h", conn, status));
    apb_check(REG_WIN_CMD, 32'h13 | (conn << 8), 32'h0000_ff33, "WIN_CMD after a connection enable");
    check_enables_body();
  endtask

  task automatic check_enables_body();
    logic [63:0] expected;
    for (int i = 0; i < 64; i++) expected[i] = model.conns[i].enabled;
    apb_check(REG_CONN_ENABLE_LO, expected[31:0], 32'hffff_ffff, "CONN_ENABLE_LO");
    apb_check(REG_CONN_ENABLE_HI, expected[63:32], 32'hffff_ffff, "CONN_ENABLE_HI");
  endtask

  task automatic disable_connection_body(input int conn);
    apb_write(REG_CONN_CTRL, conn);
    model.disable_conn(conn);
    target.close(conn);
    check_enables_body();
  endtask

  // the engine disables a connection by itself after a receive error
  task automatic wait_engine_disable_body(input int conn);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(conn < 32 ? REG_CONN_ENABLE_LO : REG_CONN_ENABLE_HI, value);
      polls++;
      if (polls > 40) fail($sformatf("conn %0d still enabled after a receive error", conn));
    end while (value[conn % 32] && !failed);
    model.disable_conn(conn);
    target.close(conn);
  endtask

  task automatic sweep_connection_body(input int conn);
    logic [31:0] value;
    int polls;
    // aborts are allowed from the moment the write can reach the core
    model.sweep_started(conn);
    sweep_written_at[conn] = cycle;
    apb_write(REG_SWEEP, conn);
    polls = 0;
    do begin
      apb_read(REG_IRQ_STATUS, value);
      polls++;
      if (polls > 100) fail($sformatf("sweep of conn %0d never done", conn));
    end while (!value[1] && !failed);
    apb_check(REG_SWEEP, conn, 32'h0000_013f, "SWEEP after the sweep");
    apb_write(REG_IRQ_STATUS, 32'h2);
    polls = 0;
    while (conn_live(conn) && polls < 4000) begin
      @(posedge clk);
      polls++;
    end
    model.sweep_done(conn);
  endtask

  function automatic bit conn_live(int conn);
    foreach (model.by_host[id]) if (model.by_host[id].conn == conn) return 1'b1;
    return 1'b0;
  endfunction

  // error counters and the interrupt
  // Counters marked in skip have no rule in the specification for the case at hand, so they are
  // printed and cleared without a check.
  task automatic check_errors_body(input bit [2:0] skip);
    logic [11:0] address[3];
    logic [31:0] value;
    bit any;
    address[SOURCE_RX] = REG_ERR_RX;
    address[SOURCE_TX] = REG_ERR_TX;
    address[SOURCE_CMD] = REG_ERR_CMD;
    any = 1'b0;
    for (int source = 0; source < 3; source++) begin
      apb_read(address[source], value);
      if (skip[source]) begin
        if (value != 0) $display("%0d: note: error counter %03x reads %08x", cycle, address[source], value);
        any |= value[15:0] != 0;
      end else if (value != {8'd0, 8'(model.err_code[source]), 16'(model.err_count[source])})
        fail($sformatf("error counter %03x reads %08x, expected count %0d code %0d", address[source], value,
                       model.err_count[source], model.err_code[source]));
      else any |= model.err_count[source] != 0;
      if (value != 0) begin
        apb_write(address[source], 32'd0);
        model.clear_errors(source);
      end
    end
    apb_read(REG_IRQ_STATUS, value);
    if (value[0] != any) fail($sformatf("IRQ_STATUS reads %08x with %0s error counted", value, any ? "an" : "no"));
    if (any) begin
      repeat (6) @(posedge pclk);
      if (apb_irq !== 1'b1) fail("apb_irq low with an exception pending and enabled");
      apb_write(REG_IRQ_STATUS, 32'h1);
      repeat (4) @(posedge pclk);
      if (apb_irq !== 1'b0) fail("apb_irq still high 4 pclk cycles after the clear");
      apb_check(REG_IRQ_STATUS, 32'h0, 32'h1, "IRQ_STATUS after the clear");
    end
  endtask

  // connection row against the model once the connection is quiet
  task automatic check_connection_row_body(input int conn);
    logic [255:0] row;
    logic [255:0] written;
    isoe_connection c;
    c = model.conns[conn];
    written = c.row();
    window_read_body(TABLE_C, conn, row);
    if (row[95:0] != written[95:0]) fail($sformatf("conn %0d row words 0 to 2 read %h, written %h", conn, row[95:0], written[95:0]));
    if (row[127:96] != c.next_cmdsn) fail($sformatf("conn %0d next CmdSN %0d, expected %0d", conn, row[127:96], c.next_cmdsn));
    if (row[159:128] != c.exp_cmdsn_seen) fail($sformatf("conn %0d ExpCmdSN %0d, expected %0d", conn, row[159:128], c.exp_cmdsn_seen));
    if (row[191:160] != c.max_cmdsn_seen) fail($sformatf("conn %0d MaxCmdSN %0d, expected %0d", conn, row[191:160], c.max_cmdsn_seen));
    if (row[223:192] != c.exp_statsn) fail($sformatf("conn %0d ExpStatSN %0d, expected %0d", conn, row[223:192], c.exp_statsn));
    if (row[248:240] != 0) fail($sformatf("conn %0d pending count %0d when idle", conn, row[248:240]));
  endtask


  // Longer APB sequences run in this one service process, so that each is generated once.
  localparam int SERVICE_ENABLE = 1;
  localparam int SERVICE_DISABLE = 2;
  localparam int SERVICE_ENGINE_DISABLE = 3;
  localparam int SERVICE_SWEEP = 4;
  localparam int SERVICE_ERRORS = 5;
  localparam int SERVICE_ROW = 6;
  localparam int SERVICE_WINDOW_READ = 7;
  localparam int SERVICE_ENABLES = 8;
  int service_op = 0;
  int service_arg = 0;
  int service_row = 0;
  logic [255:0] service_value = '0;
  bit service_busy = 1'b0;

  initial forever begin
    wait (service_busy);
    case (service_op)
      SERVICE_ENABLE: enable_connection_body(service_arg);
      SERVICE_DISABLE: disable_connection_body(service_arg);
      SERVICE_ENGINE_DISABLE: wait_engine_disable_body(service_arg);
      SERVICE_SWEEP: sweep_connection_body(service_arg);
      SERVICE_ERRORS: check_errors_body(service_arg[2:0]);
      SERVICE_ROW: check_connection_row_body(service_arg);
      SERVICE_WINDOW_READ: window_read_body(service_arg, service_row, service_value);
      SERVICE_ENABLES: check_enables_body();
      default: fail($sformatf("service %0d", service_op));
    endcase
    service_busy = 1'b0;
  end

  task automatic service(input int op, input int arg, input int row);
    wait (!service_busy);
    service_op = op;
    service_arg = arg;
    service_row = row;
    service_busy = 1'b1;
    wait (!service_busy || failed);
  endtask

  task automatic enable_connection(input int conn);
    service(SERVICE_ENABLE, conn, 0);
  endtask

  task automatic disable_connection(input int conn);
    service(SERVICE_DISABLE, conn, 0);
  endtask

  task automatic wait_engine_disable(input int conn);
    service(SERVICE_ENGINE_DISABLE, conn, 0);
  endtask

  task automatic sweep_connection(input int conn);
    service(SERVICE_SWEEP, conn, 0);
  endtask

  task automatic check_errors(input bit [2:0] skip);
    service(SERVICE_ERRORS, skip, 0);
  endtask

  task automatic check_connection_row(input int conn);
    service(SERVICE_ROW, conn, 0);
  endtask

  task automatic check_enables();
    service(SERVICE_ENABLES, 0, 0);
  endtask

  task automatic window_read(input int table_id, input int row, output logic [255:0] value);
    service(SERVICE_WINDOW_READ, table_id, row);
    value = service_value;
  endtask

  // host commands

  function automatic int new_host_id();
    while (model.by_host.exists(next_host_id) || next_host_id == 0) next_host_id = (next_host_id + 1) % 65536;
    new_host_id = next_host_id;
    next_host_id = (next_host_id + 1) % 65536;
  endfunction

  function automatic isoe_task make_task(int conn, int kind, int edtl, int entries, int slack);
    isoe_task t;
    int total;
    int remaining;
    t = new();
    t.host_id = new_host_id();
    t.conn = conn;
    t.read = kind == KIND_READ;
    t.write = kind == KIND_WRITE;
    t.edtl = (kind == KIND_NONE) ? 0 : edtl;
    t.attr = random.range(0, 4);
    t.lun = {random.next(), random.next()};
    for (int i = 0; i < 16; i++) t.cdb[i] = byte'(random.next());
    if (t.edtl == 0) begin
      t.sg_address.push_back(64'd0);
      t.sg_length.push_back(0);
      return t;
    end
    total = t.edtl + slack;
    if (entries > total) entries = total;
    if (entries < 1) entries = 1;
    remaining = total;
    for (int i = 0; i < entries; i++) begin
      int length;
      longint unsigned address;
      if (i == entries - 1) length = remaining;
      else begin
        length = random.range(1, 2 * remaining / (entries - i));
        if (length > remaining - (entries - 1 - i)) length = remaining - (entries - 1 - i);
      end
      remaining -= length;
      address = next_buffer + longint'(random.range(0, 15));
      next_buffer += longint'((length + 96) / 64 * 64);
      t.sg_address.push_back(address);
      t.sg_length.push_back(length);
      if (t.write) for (int k = 0; k < length; k++) memory.write(address + longint'(k), byte'(random.next()));
    end
    return t;
  endfunction

  function automatic void submit(isoe_task t, int gap);
    t.host_gap = gap;
    cmd_queue.push_back(t);
  endfunction

  function automatic bit quiet();
    return model.idle() && target.quiet() && cmd_queue.size() == 0 && rx_raw.size() == 0 && !rx_busy && !tx_open &&
           rd_address.size() == 0;
  endfunction

  // quiet but for live tasks of one connection whose data has all been written
  function automatic bit quiet_but(int conn);
    foreach (model.by_host[id]) if (model.by_host[id].conn != conn || model.by_host[id].writes_open != 0) return 1'b0;
    for (int i = 0; i < 64; i++) if (model.conns[i].enabled && model.conns[i].nop_ttt.size() != 0) return 1'b0;
    return model.reads.size() == 0 && model.reads_out.size() == 0 && target.quiet() && cmd_queue.size() == 0 &&
           rx_raw.size() == 0 && !rx_busy && !tx_open && rd_address.size() == 0;
  endfunction

  task automatic wait_quiet(input string what, input int limit);
    int waited;
    waited = 0;
    while (!quiet() && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail($sformatf("watchdog: %s not finished after %0d cycles: %s", what, limit, model.owed()));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_commands_seen(input int count, input int limit);
    int waited;
    waited = 0;
    while (target.commands_seen < count && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail($sformatf("watchdog: %0d of %0d SCSI Command PDUs after %0d cycles: %s",
                                         target.commands_seen, count, limit, model.owed()));
    end
  endtask

  // resets

  task automatic bring_up();
    logic [31:0] value;
    int polls;
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    started = 1'b1;
    // the outputs are known once each clock has run three edges with its reset pin low
    repeat (8) @(negedge clk);
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    apb_check(REG_ID, 32'h4953_4F45, 32'hffff_ffff, "ID");
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
      if (polls > 20) fail("STATUS.core_in_reset stays high");
    end while (value[0] && !failed);
    apb_check(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff, "IRQ_ENABLE after reset");
    apb_check(REG_IRQ_STATUS, 32'h0, 32'hffff_ffff, "IRQ_STATUS after reset");
    apb_check(REG_WIN_STATUS, 32'h0, 32'hffff_ffff, "WIN_STATUS after reset");
    check_enables();
    apb_write(REG_IRQ_ENABLE, 32'h3);
    apb_check(REG_IRQ_ENABLE, 32'h3, 32'hffff_ffff, "IRQ_ENABLE");
  endtask

  task automatic wait_core_up();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
      if (polls > 20) fail("STATUS.core_in_reset stays high after a core reset");
    end while (value[0] && !failed);
  endtask

  // A command, a PDU and an APB access wait at the ports for the first cycle after the release.
  task automatic core_reset_pulse(input int length, input int rx_conn);
    isoe_pdu p;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    submit(make_task(rx_conn, KIND_READ, 64, 1, 0), 0);
    p = new();
    p.conn = rx_conn;
    p.header[0] = OP_NOP_IN;
    p.header[1] = 8'h80;
    p.set(16, RESERVED_TAG);
    p.set(20, RESERVED_TAG);
    rx_raw.push_back(p);
    @(negedge clk);
    rst_n = 1'b1;
    apb_access(1'b0, REG_CONN_ENABLE_LO, 32'd0);
    if (apb_result_last == APB_OKAY && apb_rdata_last != 0)
      fail($sformatf("CONN_ENABLE_LO reads %08x right after a core reset", apb_rdata_last));
    if (apb_result_last == APB_ABORTED) fail("APB access aborted after a core reset");
    $display("%0d: first APB access after the core reset answered %0s", cycle,
             apb_result_last == APB_OKAY ? "OKAY" : "pslverr");
    wait_core_up();
  endtask

  // phases

  function automatic void begin_phase(string name);
    phase_name = name;
    $display("%0d: phase %s", cycle, name);
  endfunction

  // every connection is logged out, and a sweep of a quiet connection must finish
  task automatic log_out(input string what);
    wait_quiet(what, 20000);
    check_errors(3'b000);
    for (int conn = 0; conn < 64; conn++)
      if ((model.conns[conn].enabled || model.conns[conn].owes_sweep) && !failed) begin
        if (model.conns[conn].enabled) disable_connection(conn);
        sweep_connection(conn);
      end
    wait_quiet("logout", 4000);
    check_errors(3'b000);
    check_enables();
  endtask

  // a later phase starts as a run does after bring-up, with every connection logged out
  task automatic next_phase(input string name);
    log_out({"end of phase ", phase_name});
    port_defaults();
    begin_phase(name);
  endtask

  // runs

  task automatic test_workload();
    real tx_mean;
    real rx_mean;
    configure(0, 1, 1, 1, 0, 72, 65536, 65536, 32'd100, 32'd500, 128);
    enable_connection(0);
    target.conns[0].data_in_min = 72;
    target.conns[0].data_in_max = 72;
    target.conns[0].status_in_data_percent = 100;

    // transmit: eight writes of eight Data-Out PDUs each, R2Ts released together
    target.hold = 1'b1;
    target.commands_seen = 0;
    for (int i = 0; i < 8; i++) submit(make_task(0, KIND_WRITE, 576, 2, 0), 0);
    wait_commands_seen(8, 4000);
    tx_header_cycles.delete();
    measure_tx = 1'b1;
    target.release_held();
    wait_quiet("workload writes", 8000);
    measure_tx = 1'b0;

    // receive: eight reads of eight Data-In PDUs each, sent back to back
    target.hold = 1'b1;
    target.commands_seen = 0;
    for (int i = 0; i < 8; i++) submit(make_task(0, KIND_READ, 576, 3, 0), 0);
    wait_commands_seen(8, 4000);
    rx_header_cycles.delete();
    measure_rx = 1'b1;
    target.release_held();
    wait_quiet("workload reads", 8000);
    measure_rx = 1'b0;

    if (tx_header_cycles.size() < 64) fail($sformatf("only %0d Data-Out PDUs measured", tx_header_cycles.size()));
    if (rx_header_cycles.size() < 64) fail($sformatf("only %0d Data-In PDUs measured", rx_header_cycles.size()));
    tx_mean = real'(tx_header_cycles[$] - tx_header_cycles[0]) / real'(tx_header_cycles.size() - 1);
    rx_mean = real'(rx_header_cycles[$] - rx_header_cycles[0]) / real'(rx_header_cycles.size() - 1);
    $display("FIGURE tx_header_cycles %0.2f", tx_mean);
    $display("FIGURE rx_header_cycles %0.2f", rx_mean);
    if (rx_mean > 8.0) fail($sformatf("tcp_rx_tready dropped during back-to-back 128-byte Data-In PDUs: %0.2f cycles a header", rx_mean));
    check_connection_row(0);
  endtask

  task automatic test_read_sg();
    int lengths[9] = '{1, 15, 16, 17, 100, 257, 777, 1500, 4000};
    int conns[3] = '{1, 2, 3};
    isoe_task t;

    configure(1, 1, 1, 1, 0, 8192, 65536, 65536, 32'd7, 32'd70, 32);
    configure(2, 0, 0, 1, 0, 8192, 4096, 4096, 32'hffff_fff0, 32'hffff_fffa, 16);
    configure(3, 1, 0, 1, 0, 8192, 65536, 65536, 32'd900, 32'd12, 64);
    for (int i = 0; i < 3; i++) enable_connection(conns[i]);
    target.conns[1].data_in_min = 1;
    target.conns[1].data_in_max = 700;
    target.conns[2].data_in_min = 16;
    target.conns[2].data_in_max = 64;
    target.conns[3].data_in_min = 200;
    target.conns[3].data_in_max = 2000;
    for (int i = 1; i <= 3; i++) begin
      target.conns[i].status_in_data_percent = 50;
      target.conns[i].residual_percent = 20;
    end
    wr_req_ready_percent = 70;
    wr_ready_percent = 50;
    cpl_ready_percent = 60;
    rx_valid_percent = 90;
    tx_ready_percent = 80;

    // odd SG lists and lengths, with write backpressure
    foreach (lengths[i]) foreach (conns[k]) begin
      int entries;
      entries = random.range(1, 16);
      submit(make_task(conns[k], KIND_READ, lengths[i], entries, random.range(0, 40)), random.range(0, 3));
    end
    wait_quiet("reads through SG lists", 40000);

    // write port held off across the last Data-In and the status, once with a SCSI Response and once
    // with status in the last Data-In
    for (int mode = 0; mode < 4; mode++) begin
      target.conns[1].status_in_data_percent = mode[0] ? 100 : 0;
      target.conns[1].residual_percent = 0;
      target.conns[1].data_in_min = 300;
      target.conns[1].data_in_max = 300;
      if (mode[1]) wr_req_hold = 1'b1;
      else wr_hold = 1'b1;
      t = make_task(1, KIND_READ, 1000, 5, 0);
      submit(t, 0);
      submit(make_task(1, KIND_READ, 100, 2, 0), 0);
      wait_commands_seen(target.commands_seen + 2, 4000);
      wait_cycles(400);
      if (!model.by_host.exists(t.host_id)) fail("read completed while its host writes were held off");
      wr_hold = 1'b0;
      wr_req_hold = 1'b0;
      wait_quiet("reads behind held host writes", 6000);
    end

    // status with sense data, which never goes to the host
    for (int i = 1; i <= 3; i++) target.conns[i].sense_percent = 60;
    foreach (conns[k]) for (int i = 0; i < 4; i++) submit(make_task(conns[k], (i == 3) ? KIND_NONE : KIND_READ, 500, 3, 0), 0);
    wait_quiet("status with sense data", 20000);
    for (int i = 0; i < 3; i++) check_connection_row(conns[i]);
  endtask

  task automatic test_write_r2t();
    int seen;
    int lengths[11] = '{1, 72, 100, 128, 255, 256, 257, 300, 301, 1000, 2500};
    int conns[4] = '{4, 5, 6, 7};

    configure(4, 1, 1, 1, 0, 100, 256, 128, 32'd1, 32'd1, 32);
    configure(5, 0, 1, 0, 1, 128, 512, 300, 32'h7fff_fffe, 32'd44, 32);
    configure(6, 1, 0, 1, 1, 256, 1024, 200, 32'd5000, 32'hfffffff0, 32);
    configure(7, 0, 0, 0, 0, 72, 4096, 500, 32'd300, 32'd301, 32);
    for (int i = 0; i < 4; i++) enable_connection(conns[i]);
    target.conns[4].r2t_all_at_once = 1'b1;
    target.conns[5].r2t_all_at_once = 1'b0;
    target.conns[6].r2t_all_at_once = 1'b1;
    target.conns[6].r2t_burst = 300;
    target.conns[7].r2t_all_at_once = 1'b0;
    target.conns[7].r2t_burst = 700;
    rd_latency_min = 1;
    rd_latency_max = 40;
    rd_req_ready_percent = 70;
    rd_valid_percent = 80;
    tx_ready_percent = 70;
    cpl_ready_percent = 80;

    // two tasks whose R2Ts arrive back to back, with host read latency varied per request
    submit(make_task(4, KIND_WRITE, 1024, 7, 0), 0);
    submit(make_task(4, KIND_WRITE, 1024, 3, 0), 0);
    wait_quiet("writes with back-to-back R2Ts", 20000);

    foreach (lengths[i]) foreach (conns[k])
      submit(make_task(conns[k], KIND_WRITE, lengths[i], random.range(1, 16), random.range(0, 30)), random.range(0, 4));
    wait_quiet("writes against R2T and burst limits", 60000);
    for (int i = 0; i < 4; i++) check_connection_row(conns[i]);

    // long PDUs: 4 KB of immediate data, then 8 KB Data-Out PDUs
    configure(8, 1, 1, 0, 1, 8192, 16384, 4096, 32'd11, 32'd22, 8);
    enable_connection(8);
    submit(make_task(8, KIND_WRITE, 20000, 16, 0), 0);
    submit(make_task(8, KIND_READ, 20000, 16, 0), 0);
    wait_quiet("long PDUs", 30000);
    check_connection_row(8);

    // More R2Ts than the R2T table holds, sent while the TOE takes nothing, so the receive side
    // must stop at a full table and go on as Data-Out frees it
    configure(10, 0, 0, 1, 0, 64, 64, 64, 32'd900, 32'd800, 8);
    enable_connection(10);
    target.conns[10].r2t_all_at_once = 1'b1;
    seen = target.commands_seen;
    submit(make_task(10, KIND_WRITE, 6000, 16, 0), 0);
    wait_commands_seen(seen + 1, 4000);
    tx_ready_percent = 0;
    wait_cycles(800);
    check_r2t_rows();
    tx_ready_percent = 70;
    wait_quiet("more R2Ts than the table holds", 30000);
    check_connection_row(10);
  endtask

  // Every fourth R2T row, each compared with the R2T whose TTT it holds. Rows from earlier R2Ts keep
  // what the parser wrote, so every row with a TTT that the target sent is checked.
  task automatic check_r2t_rows();
    logic [255:0] row;
    int checked;
    checked = 0;
    for (int slot = 0; slot < 64; slot += 4) begin
      isoe_pdu p;
      window_read(TABLE_R, slot, row);
      if (!target.r2ts.exists(row[31:0])) continue;
      p = target.r2ts[row[31:0]];
      if (row[63:32] != p.field(40) || row[95:64] != p.field(44) || row[103:96] != p.field(16) || row[109:104] != p.conn)
        fail($sformatf("R2T row %0d reads %h, expected offset %0d length %0d tag %0d conn %0d", slot, row[127:0],
                       p.field(40), p.field(44), p.field(16), p.conn));
      checked++;
    end
    $display("%0d: %0d of 16 R2T rows checked against their R2Ts", cycle, checked);
    if (checked == 0) fail("no R2T row holds an R2T that the target sent");
  endtask

  // R2T rows under window reads. Each R2T of one write task is held at the target and released at
  // an offset from a window read of R2T row 63 that steps by one cycle per R2T, so that the window
  // request meets the parser's write of the slot and the scheduler's read of it at every spacing.
  // WIN_DATA, which goes out with the window request, holds the complement of the task's tag.
  task automatic test_r2t_window();
    int seen;
    int ticket;
    int offset;
    int polls;
    logic [31:0] status;
    bit [31:0] itt;
    configure(12, 0, 0, 1, 0, 64, 64, 64, 32'd4000, 32'd600, 8);
    enable_connection(12);
    target.conns[12].r2t_all_at_once = 1'b0;
    target.conns[12].r2t_burst = 64;
    rd_latency_min = 2;
    rd_latency_max = 2;
    target.hold = 1'b1;
    seen = target.commands_seen;
    submit(make_task(12, KIND_WRITE, 64 * 72, 4, 0), 0);
    wait_commands_seen(seen + 1, 4000);
    for (int i = 0; i < 72 && !failed; i++) begin
      polls = 0;
      while (target.held.size() == 0 && !failed) begin
        @(posedge clk);
        polls++;
        if (polls > 4000) fail($sformatf("no R2T followed the Data-Out of R2T %0d of the window sweep in 4000 cycles", i - 1));
      end
      if (failed) break;
      itt = target.held[0].field(16);
      apb_write(REG_WIN_DATA + 12'd12, ~itt);
      offset = i % 24 - 12;
      @(negedge clk);
      if (offset < 0) begin
        target.release_held();
        target.hold = 1'b1;
        wait_cycles(-offset);
        ticket = apb_post(1'b1, REG_WIN_CMD, 32'h0000_3f20);
      end else begin
        ticket = apb_post(1'b1, REG_WIN_CMD, 32'h0000_3f20);
        wait_cycles(offset);
        target.release_held();
        target.hold = 1'b1;
      end
      apb_collect(ticket);
      polls = 0;
      do begin
        apb_read(REG_WIN_STATUS, status);
        polls++;
        if (polls > 50) fail("window read of R2T row 63 never done");
      end while (status[0] && !failed);
    end
    target.hold = 1'b0;
    target.release_held();
    wait_quiet("R2Ts against window reads", 8000);
    check_connection_row(12);
  endtask

  // A 32 KB write under one R2T, sent in 128 Data-Out PDUs of 256 bytes, which the target ends with
  // CHECK CONDITION after the tenth while the burst goes on. The completion must carry every byte of
  // the task that left on tcp_tx_ (completion_offered checks it).
  task automatic test_early_status();
    isoe_task t;
    configure(14, 1, 1, 1, 0, 256, 32768, 256, 32'd70, 32'd700, 16);
    enable_connection(14);
    target.conns[14].r2t_burst = 32768;
    target.conns[14].status_after = 10;
    t = make_task(14, KIND_WRITE, 32768, 8, 0);
    submit(t, 0);
    wait_quiet("write ended by CHECK CONDITION during its burst", 20000);
    $display("%0d: %s: status after %0d bytes, completion with %0d bytes sent", cycle, t.name(), t.bytes_at_status,
             t.bytes_sent);
    if (t.bytes_at_status == 0 || t.bytes_at_status >= t.edtl)
      fail($sformatf("the status of %s did not arrive during its burst (%0d bytes sent by then)", t.name(),
                     t.bytes_at_status));
    check_connection_row(14);
  endtask

  // Write A gets two R2Ts of one PDU each and write B one R2T of 32 PDUs, released as A1, B, A2, and
  // the target answers A's first Data-Out with CHECK CONDITION. A's completion then waits through B's
  // slow burst, and A2's Data-Out is built behind B's last PDUs while the stream still holds them.
  // A's completion must carry both Data-Out and may only be posted once the second has left.
  task automatic test_status_behind_burst();
    isoe_task a;
    isoe_task b;
    isoe_pdu first;
    isoe_pdu second;
    isoe_pdu burst;
    int seen;
    configure(34, 0, 1, 1, 0, 256, 256, 256, 32'd40, 32'd400, 16);
    configure(35, 1, 0, 1, 0, 256, 8192, 256, 32'd50, 32'd500, 16);
    enable_connection(34);
    enable_connection(35);
    target.conns[34].r2t_burst = 256;
    target.conns[34].status_after = 1;
    target.conns[35].r2t_burst = 8192;
    rd_latency_min = 40;
    rd_latency_max = 80;
    tx_ready_percent = 25;

    target.hold = 1'b1;
    seen = target.commands_seen;
    a = make_task(34, KIND_WRITE, 512, 3, 0);
    b = make_task(35, KIND_WRITE, 8192, 12, 0);
    submit(a, 0);
    submit(b, 0);
    wait_commands_seen(seen + 2, 4000);
    if (target.held.size() != 3) fail($sformatf("%0d R2Ts held, expected 3", target.held.size()));
    foreach (target.held[k])
      if (target.held[k].conn == 35) burst = target.held[k];
      else if (first == null) first = target.held[k];
      else second = target.held[k];
    target.held.delete();
    target.out.push_back(first);
    target.out.push_back(burst);
    target.out.push_back(second);
    target.hold = 1'b0;
    wait_quiet("status of a write behind another task's burst", 20000);
    $display("%0d: %s: completion with %0d bytes sent", cycle, a.name(), a.bytes_sent);
    if (a.bytes_sent != 512) fail($sformatf("%s ended with %0d bytes sent, so its second R2T was not built behind the burst",
                                            a.name(), a.bytes_sent));
    check_connection_row(34);
    check_connection_row(35);
  endtask

  // a NOP-In that the target had queued, taken out so that the bench decides when it is sent
  function automatic isoe_pdu detached_ping(int conn);
    bit hold;
    hold = target.hold;
    target.hold = 1'b1;
    target.ping(conn, RESERVED_TAG, 64'd0);
    target.hold = hold;
    return target.held.pop_back();
  endfunction

  function automatic isoe_pdu two_beat_packet(int conn);
    isoe_pdu p;
    p = new();
    p.conn = conn;
    p.header[0] = OP_NOP_IN;
    p.header[1] = 8'h80;
    p.set(16, RESERVED_TAG);
    p.set(20, RESERVED_TAG);
    p.trim = 16;
    p.error = EXC_CONN_DISABLED;
    return p;
  endfunction

  // A NOP-In that raises MaxCmdSN, then two 32-byte packets of two disabled connections back to
  // back, at every gap after the NOP-In, while a command is offered at a stepped offset. When the
  // NOP-In's update waits behind the command's append, the first packet's connection row read is
  // still waiting in the parser as the second packet arrives, and the second packet must be held
  // off until the read has left. Each packet is dropped and counted with code 12.
  task automatic test_row_read_wait();
    int trials;
    int waited;
    configure(7, 0, 0, 1, 0, 1024, 4096, 1024, 32'd700, 32'd70, 64);
    configure(8, 0, 0, 1, 0, 1024, 4096, 1024, 32'd800, 32'd80, 250);
    enable_connection(7);
    enable_connection(8);
    for (int conn = 40; conn <= 41; conn++) begin
      model.conns[conn].header_digest = 1'b0;
      model.conns[conn].data_digest = 1'b0;
    end
    target.conns[7].hold_window = 1'b1;
    target.hold = 1'b1;
    trials = 0;
    for (int offset = 0; offset < 24; offset++)
      for (int gap = 0; gap < 12 && !failed; gap++) begin
        // the held responses free their tags every 32 trials
        if (trials % 32 == 31) begin
          target.release_held();
          wait_quiet("responses to the stepped commands", 4000);
          target.hold = 1'b1;
        end
        trials++;
        waited = 0;
        while ((rx_busy || rx_raw.size() != 0 || cmd_queue.size() != 0) && !failed) begin
          @(posedge clk);
          waited++;
          if (waited > 2000) fail($sformatf("receive stalled for 2000 cycles at command offset %0d, gap %0d", offset, gap));
        end
        wait_cycles(30);
        @(negedge clk);
        submit(make_task(8, KIND_NONE, 0, 1, 0), offset);
        target.conns[7].max_cmdsn += 1;
        rx_raw.push_back(detached_ping(7));
        @(posedge clk);
        while ((rx_busy || rx_raw.size() != 0) && !failed) @(posedge clk);
        wait_cycles(gap);
        rx_raw.push_back(two_beat_packet(40));
        rx_raw.push_back(two_beat_packet(41));
      end
    target.release_held();
    wait_quiet("two-beat packets behind NOP-In updates", 20000);
    check_connection_row(7);
    check_connection_row(8);
  endtask

  // Back-to-back 532-byte Data-In PDUs (476 data bytes and both digests) while the command port
  // takes a burst of commands for another connection, whose responses the target holds back until
  // the reads are done. The command manager then keeps the descriptor group busy beside the parser,
  // but well below one grant a cycle, so with every client served in turn the receive must still
  // take at least 0.98 beats a cycle.
  task automatic test_receive_with_commands();
    real rx_rate;
    int beats;
    int gap;
    configure(0, 1, 1, 1, 0, 8192, 65536, 65536, 32'd100, 32'd500, 128);
    configure(1, 0, 0, 1, 0, 1024, 4096, 1024, 32'd300, 32'd30, 250);
    enable_connection(0);
    enable_connection(1);
    target.conns[0].data_in_min = 476;
    target.conns[0].data_in_max = 476;
    target.conns[0].status_in_data_percent = 100;
    target.hold = 1'b1;
    target.commands_seen = 0;
    for (int i = 0; i < 4; i++) submit(make_task(0, KIND_READ, 8 * 476, 3, 0), 0);
    wait_commands_seen(4, 4000);
    for (int i = 0; i < 192; i++) submit(make_task(1, KIND_NONE, 0, 1, 0), 0);
    rx_header_cycles.delete();
    rx_header_beats.delete();
    measure_rx = 1'b1;
    target.release_held();
    target.hold = 1'b1;
    wait_quiet_rx("reads beside a command burst", 8000);
    measure_rx = 1'b0;
    if (rx_header_cycles.size() != 32) fail($sformatf("%0d Data-In PDUs measured, expected 32", rx_header_cycles.size()));
    beats = 0;
    gap = 0;
    for (int i = 0; i < rx_header_cycles.size() - 1; i++) begin
      beats += rx_header_beats[i];
      if (int'(rx_header_cycles[i + 1] - rx_header_cycles[i]) - rx_header_beats[i] > gap)
        gap = int'(rx_header_cycles[i + 1] - rx_header_cycles[i]) - rx_header_beats[i];
    end
    rx_rate = real'(beats) / real'(rx_header_cycles[$] - rx_header_cycles[0]);
    $display("%0d: %0.3f beats a cycle beside a command burst, longest pause %0d cycles, %0d commands still queued",
             cycle, rx_rate, gap, cmd_queue.size());
    if (rx_rate < 0.98) fail($sformatf("receive took %0.3f beats a cycle beside a command burst", rx_rate));
    target.hold = 1'b0;
    target.release_held();
    wait_quiet("responses to the command burst", 20000);
    check_connection_row(0);
    check_connection_row(1);
  endtask

  // the target has nothing left to send and the receive port is idle
  task automatic wait_quiet_rx(input string what, input int limit);
    int waited;
    waited = 0;
    while (!(target.out.size() == 0 && rx_raw.size() == 0 && !rx_busy) && !failed) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail($sformatf("watchdog: %s not received after %0d cycles", what, limit));
    end
  endtask

  task automatic test_core_reset();
    int waited;
    bit found;
    configure(0, 1, 1, 1, 0, 512, 4096, 1024, 32'd10, 32'd20, 32);
    configure(1, 0, 0, 0, 1, 256, 1024, 512, 32'hffff_fff8, 32'd3, 32);
    enable_connection(0);
    enable_connection(1);
    target.conns[0].data_in_min = 100;
    target.conns[0].data_in_max = 500;
    target.conns[1].data_in_min = 100;
    target.conns[1].data_in_max = 500;
    rd_latency_min = 20;
    rd_latency_max = 60;
    wr_ready_percent = 25;
    tx_ready_percent = 40;
    rx_valid_percent = 60;
    cmd_valid_percent = 50;
    cpl_ready_percent = 50;
    for (int i = 0; i < 24; i++)
      submit(make_task(i % 2, (i % 3 == 0) ? KIND_READ : KIND_WRITE, 2000, random.range(1, 16), 0), 0);

    // wait until a host read, a transmit packet, a receive packet and a host write are all open
    found = 1'b0;
    waited = 0;
    while (!found && waited < 20000 && !failed) begin
      @(negedge clk);
      waited++;
      found = tx_open && rd_address.size() != 0 && rx_busy && rx_position != 0 && model.writes.size() != 0 &&
              model.writes[0].beats_done != 0;
    end
    if (!found) fail("core reset run: could not reach a cycle with every kind of transfer open");
    $display("%0d: core reset with %0d host reads, a transmit packet, a receive packet and a host write open",
             cycle, rd_address.size());
    core_reset_pulse(12, 0);
    wait_quiet("command after the core reset", 4000);
    check_errors(3'b001);

    // a fresh login on both connections, then traffic again
    configure(0, 1, 1, 1, 0, 512, 4096, 1024, 32'd1000, 32'd2000, 32);
    configure(1, 0, 0, 0, 1, 256, 1024, 512, 32'd77, 32'd88, 32);
    enable_connection(0);
    enable_connection(1);
    for (int i = 0; i < 12; i++)
      submit(make_task(i % 2, (i % 3 == 0) ? KIND_READ : KIND_WRITE, 700, random.range(1, 16), 0), 0);

    // second pulse in the middle of a command on the command port
    waited = 0;
    while (!(cmd_beat != 0 && cmd_queue.size() != 0) && waited < 20000 && !failed) begin
      @(negedge clk);
      waited++;
    end
    if (cmd_beat == 0) fail("core reset run: no command in the middle of its beats");
    core_reset_pulse(5, 1);
    wait_quiet("command after the second core reset", 4000);
    check_errors(3'b001);
    enable_connection(0);
    cmd_valid_percent = 100;
    for (int i = 0; i < 8; i++) submit(make_task(0, (i % 2 == 0) ? KIND_READ : KIND_WRITE, 300, random.range(1, 4), 0), 0);
    wait_quiet("traffic after the second core reset", 20000);
    check_connection_row(0);

    // In test mode rst_n drives the synchronized reset directly, so the core leaves reset as rst_n
    // rises and the flushes are low by the second edge. The synchronizer and the two flops behind it
    // still fill with ones, and the port copy clears only at edge 5 or 6 after rst_n rises, so
    // scan_mode returns to 0 after edge 6. Earlier it would close the ports again.
    @(negedge clk);
    scan_mode = 1'b1;
    scan_reset = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    scan_mode_fall = $realtime;
    scan_mode = 1'b0;
    scan_reset = 1'b0;
    wait_core_up();
    configure(0, 1, 1, 1, 0, 512, 4096, 1024, 32'd3000, 32'd4000, 32);
    enable_connection(0);
    for (int i = 0; i < 4; i++) submit(make_task(0, (i % 2 == 0) ? KIND_READ : KIND_WRITE, 300, 2, 0), 0);
    wait_quiet("traffic after the reset in test mode", 20000);
    check_connection_row(0);
  endtask

  task automatic test_apb_reset();
    logic [255:0] row;
    logic [255:0] value;
    int ticket;
    int next_ticket;
    configure(0, 1, 1, 1, 0, 1024, 4096, 1024, 32'd50, 32'd60, 32);
    enable_connection(0);
    target.conns[0].data_in_min = 200;
    target.conns[0].data_in_max = 600;

    // register map corners
    apb_expect_error(1'b0, 12'h0FC, 32'd0, "unmapped read");
    apb_expect_error(1'b1, 12'h300, 32'd5, "unmapped write");
    apb_write(REG_ID, 32'd0);
    apb_check(REG_ID, 32'h4953_4F45, 32'hffff_ffff, "ID after a write");
    apb_expect_error(1'b1, REG_SWEEP, 32'd0, "sweep of an enabled connection");
    apb_write(REG_WIN_CMD, 32'h3 | (TABLE_D << 4));
    apb_check(REG_WIN_STATUS, 32'h4, 32'h7, "window op 3");
    apb_write(REG_WIN_CMD, 32'h2 | (TABLE_S << 4));
    apb_check(REG_WIN_STATUS, 32'h4, 32'h7, "masked write to the SG table");
    apb_write(REG_WIN_CMD, 32'h0 | (TABLE_C << 4) | (64 << 8));
    apb_check(REG_WIN_STATUS, 32'h4, 32'h7, "connection row 64");
    apb_write(REG_WIN_CMD, 32'h0 | (TABLE_R << 4) | (200 << 8));
    apb_check(REG_WIN_STATUS, 32'h4, 32'h7, "R2T row 200");

    // masked write of one word of an idle connection row
    window_read(TABLE_C, 0, row);
    for (int k = 0; k < 8; k++) apb_write(REG_WIN_MASK + 12'(4 * k), (k == 2) ? 32'h00ff_ffff : 32'h0);
    for (int k = 0; k < 8; k++) apb_write(REG_WIN_DATA + 12'(4 * k), 32'h5a5a_5a5a);
    window_command(2, TABLE_C, 0);
    window_read(TABLE_C, 0, value);
    row[87:64] = 24'h5a5a5a;
    if (value != row) fail($sformatf("masked window write gave row %h, expected %h", value, row));
    model.conns[0].first_burst = 24'h5a5a5a;

    // SG table round trip through the window
    window_write(TABLE_S, 255, {128'd0, 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210});
    window_read(TABLE_S, 255, value);
    if (value[127:0] != 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210) fail($sformatf("SG row 255 reads %h", value[127:0]));

    // core reset during an indirect access, before the core can have seen the request
    ticket = apb_post(1'b0, REG_CONN_ENABLE_LO, 32'd0);
    wait (apb_psel && apb_penable);
    #0.5;
    rst_n = 1'b0;
    apb_collect(ticket);
    if (apb_result_last != APB_ERROR)
      fail($sformatf("access cut by a core reset answered %0d with %08x, expected pslverr", apb_result_last, apb_rdata_last));
    apb_expect_error(1'b1, REG_IRQ_STATUS, 32'h3, "core register access during a core reset");
    apb_check(REG_STATUS, 32'h1, 32'hffff_ffff, "STATUS during a core reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_up();
    configure(0, 1, 1, 1, 0, 1024, 4096, 1024, 32'd9, 32'd19, 32);
    enable_connection(0);
    for (int i = 0; i < 10; i++) submit(make_task(0, (i % 2 == 0) ? KIND_READ : KIND_WRITE, 1500, 4, 0), 0);

    // APB reset alone, with traffic running, while an access to a core register waits for its
    // acknowledge; the next access has its setup cycle in the first cycle after the release
    ticket = apb_post(1'b0, REG_ERR_TX, 32'd0);
    wait (apb_psel && apb_penable);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    next_ticket = apb_post(1'b0, REG_CONN_ENABLE_LO, 32'd0);
    apb_collect(ticket);
    if (apb_result_last != APB_ABORTED) fail("APB reset run: the access ended before the APB reset");
    repeat (3) @(negedge pclk);
    #1;
    presetn = 1'b1;
    apb_collect(next_ticket);
    if (apb_result_last != APB_OKAY || apb_rdata_last != 32'h1)
      fail($sformatf("first access after the APB reset answered %0d with %08x, expected OKAY with 00000001",
                     apb_result_last, apb_rdata_last));
    apb_check(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff, "IRQ_ENABLE after the APB reset");
    apb_write(REG_IRQ_ENABLE, 32'h3);

    // the same during a window command, with a reset of about one pclk cycle
    ticket = apb_post(1'b1, REG_WIN_CMD, 32'h0000_0010);
    wait (apb_psel && apb_penable);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    next_ticket = apb_post(1'b0, REG_ERR_RX, 32'd0);
    apb_collect(ticket);
    if (apb_result_last != APB_ABORTED) fail("APB reset run: the window command ended before the APB reset");
    #1;
    presetn = 1'b1;
    apb_collect(next_ticket);
    if (apb_result_last != APB_OKAY || apb_rdata_last != 32'h0)
      fail($sformatf("first access after the second APB reset answered %0d with %08x", apb_result_last, apb_rdata_last));
    apb_write(REG_IRQ_ENABLE, 32'h3);
    wait_quiet("traffic across the APB resets", 30000);
    check_connection_row(0);

    window_while_busy();
  endtask

  // At the nominal clocks a window command is answered long before the next APB access reaches the
  // core. With the core clock at 40 ns the two take about the same number of core cycles, so while
  // commands keep the connection group busy some accesses find the window busy. Each outcome is
  // checked against the answer that the access got.
  task automatic window_while_busy();
    real nominal;
    int rounds;
    int words_hit;
    logic [31:0] value;
    logic [31:0] status;
    int mask_result;
    int data_result;
    int command_result;
    int polls;

    nominal = period_ns;
    @(negedge clk);
    period_ns = 40.0;

    // each WIN_MASK word is tried until one write to it finds the window busy
    rounds = 0;
    words_hit = 0;
    for (int k = 0; k < 8; k++) begin
      mask_result = APB_OKAY;
      for (int attempt = 0; attempt < 24 && mask_result != APB_ERROR && !failed; attempt++) begin
        int table_id;
        int row;
        logic [31:0] old_mask;
        logic [31:0] new_mask;
        for (int i = 0; i < 6; i++) submit(make_task(0, (i == 0) ? KIND_READ : KIND_NONE, 300, 2, 0), 0);
        table_id = (attempt % 4 == 3) ? TABLE_D : TABLE_C;
        row = attempt % 4;
        old_mask = 32'h1111_0000 | (k << 8) | attempt;
        new_mask = 32'h2222_0000 | (k << 8) | attempt;
        apb_write(REG_WIN_MASK + 12'(4 * k), old_mask);
        apb_write(REG_WIN_CMD, 32'h0 | (table_id << 4) | (row << 8));
        apb_access(1'b1, REG_WIN_MASK + 12'(4 * k), new_mask);
        mask_result = apb_result_last;
        apb_access(1'b0, REG_WIN_DATA + 12'(4 * k), 32'd0);
        data_result = apb_result_last;
        apb_access(1'b1, REG_WIN_CMD, 32'h3);
        command_result = apb_result_last;
        polls = 0;
        do begin
          apb_read(REG_WIN_STATUS, status);
          polls++;
          if (polls > 50) fail("window command never done with the core clock at 40 ns");
        end while (status[0] && !failed);
        rounds++;

        // an access refused while busy has no effect, and one taken while idle has its usual one
        if (mask_result == APB_ABORTED || data_result == APB_ABORTED || command_result == APB_ABORTED)
          fail("APB access aborted with the core clock at 40 ns");
        apb_read(REG_WIN_MASK + 12'(4 * k), value);
        if (value != ((mask_result == APB_OKAY) ? new_mask : old_mask))
          fail($sformatf("WIN_MASK[%0d] reads %08x after a write answered %0d", k, value, mask_result));
        if (command_result == APB_ERROR) begin
          if (status[2:1] != 2'b01) fail($sformatf("window status %0h after a refused WIN_CMD write while busy", status));
          apb_check(REG_WIN_CMD, 32'h0 | (table_id << 4) | (row << 8), 32'h0000_ff33, "WIN_CMD after a write while busy");
        end else if (status[2:1] != 2'b10) fail($sformatf("window status %0h after WIN_CMD op 3", status));
        if (data_result == APB_ERROR && mask_result != APB_ERROR)
          fail("WIN_DATA read refused after the window was seen idle");
      end
      if (mask_result == APB_ERROR) words_hit++;
    end
    $display("%0d: %0d of 8 WIN_MASK words found the window busy in %0d rounds with the core clock at 40 ns", cycle,
             words_hit, rounds);

    wait_quiet("traffic with the core clock at 40 ns", 20000);
    @(negedge clk);
    period_ns = nominal;
    check_connection_row(0);
  endtask

  // Every PDU for a disabled connection is dropped and counted with code 12. One-beat packets reach
  // the parser every cycle, so they also load the error counter on every cycle.
  function automatic void queue_dropped(int conn, int count, bit behind_target);
    model.conns[conn].header_digest = 1'b0;
    model.conns[conn].data_digest = 1'b0;
    for (int i = 0; i < count; i++) begin
      isoe_pdu p;
      p = new();
      p.conn = conn;
      p.header[0] = OP_NOP_IN;
      p.header[1] = 8'h80;
      p.set(16, RESERVED_TAG);
      p.set(20, RESERVED_TAG);
      p.trim = 32;
      p.error = EXC_CONN_DISABLED;
      if (behind_target) target.out.push_back(p);
      else rx_raw.push_back(p);
    end
  endfunction

  task automatic dropped_pdus();
    int conn;
    logic [31:0] value;
    conn = 40;

    // a plain burst, counted once the last packets have left the parser
    queue_dropped(conn, 2000, 1'b0);
    wait_quiet("PDUs of a disabled connection", 20000);
    $display("%0d: 2000 PDUs of a disabled connection taken", cycle);
    wait_cycles(100);
    check_errors(3'b000);

    // Clears written while errors arrive. A clear in the cycle of an error leaves a count of one, so
    // all that is known at the end is a count from 1 to the burst and the code of the last error.
    queue_dropped(conn, 3000, 1'b0);
    for (int i = 0; i < 8; i++) begin
      wait_cycles(700);
      apb_write(REG_ERR_RX, 32'd0);
    end
    wait_quiet("PDUs of a disabled connection, with clears", 20000);
    wait_cycles(100);
    apb_read(REG_ERR_RX, value);
    if (value[23:16] != EXC_CONN_DISABLED || value[15:0] == 0 || value[15:0] > 3000)
      fail($sformatf("ERR_RX reads %08x after clears during a burst of 3000 dropped PDUs", value));
    apb_write(REG_ERR_RX, 32'd0);
    apb_write(REG_IRQ_STATUS, 32'h1);
    model.clear_errors(SOURCE_RX);
    check_errors(3'b000);
  endtask

  task automatic test_errors();
    int codes[19] = '{EXC_HEADER_DIGEST, EXC_DATA_DIGEST, EXC_STATSN, EXC_DATASN, EXC_R2TSN, EXC_RANGE, EXC_RANGE,
                      EXC_OPCODE, EXC_AHS, EXC_REJECT_PDU, EXC_ITT, INJECT_LONG, INJECT_CUT_BYTE, INJECT_CUT_BEAT,
                      INJECT_SENSE_DIGEST, EXC_SG_END, EXC_SG_END, EXC_SG_END, EXC_SG_END};
    int kinds[19] = '{KIND_READ, KIND_READ, KIND_READ, KIND_READ, KIND_WRITE, KIND_READ, KIND_WRITE, KIND_READ,
                      KIND_READ, KIND_READ, KIND_READ, KIND_READ, KIND_READ, KIND_READ, KIND_READ, KIND_WRITE,
                      KIND_WRITE, KIND_WRITE, KIND_READ};
    int lengths[19] = '{768, 768, 300, 768, 400, 400, 300, 300, 300, 300, 300, 768, 768, 768, 300, 512, 512, 512, 512};
    int skips[19] = '{1, 1, 0, 1, 0, 1, 0, 0, 0, 0, 0, 1, 0, 1, 0, 0, 0, 0, 1};
    // SG lists of the SG-end cases: 100 + 156 bytes, 100 + 60 bytes (short inside the first PDU), and
    // 100 + 156 bytes with an R2T per 256 bytes, so that the second Data-Out sequence starts at the list end
    int second_entry[19] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 156, 60, 156, 156};
    int r2t_bursts[19] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 256, 0};
    isoe_task t;
    int conn;
    conn = 9;
    configure(conn, 1, 1, 1, 0, 256, 512, 256, 32'd20, 32'd40, 16);
    enable_connection(conn);
    target.conns[conn].data_in_min = 256;
    target.conns[conn].data_in_max = 256;
    target.conns[conn].r2t_all_at_once = 1'b1;
    cpl_ready_percent = 70;
    wr_ready_percent = 70;

    // Each case breaks one rule. The last two give the host an SG list that ends on a PDU boundary
    // before the expected length, once for a write and once for a read.
    foreach (codes[i]) begin
      $display("%0d: error case %0d, exception code %0d", cycle, i, codes[i]);
      t = make_task(conn, kinds[i], lengths[i], 2, 0);
      if (codes[i] == EXC_SG_END) begin
        t.sg_length[0] = 100;
        t.sg_length[1] = second_entry[i];
      end
      target.conns[conn].r2t_burst = (r2t_bursts[i] != 0) ? r2t_bursts[i] : 1 << 24;
      if (codes[i] != EXC_SG_END || kinds[i] == KIND_READ) begin
        target.conns[conn].inject_code = codes[i];
        target.conns[conn].inject_skip = skips[i];
      end
      if (codes[i] == EXC_SG_END && kinds[i] == KIND_READ) begin
        // PDUs of a disabled connection right behind the Data-In that runs past the list, so that
        // the parser and placement report errors around the same cycle
        int seen;
        seen = target.commands_seen;
        submit(t, 0);
        wait_commands_seen(seen + 1, 4000);
        queue_dropped(40, 300, 1'b1);
      end else submit(t, 0);
      if (codes[i] == EXC_SG_END) begin
        logic [31:0] value;
        wait_quiet("task with a short SG list", 6000);
        apb_read(REG_CONN_ENABLE_LO, value);
        $display("%0d: note: conn %0d enable bit after the SG exception: %0d", cycle, conn, value[conn]);
        disable_connection(conn);
      end else wait_engine_disable(conn);
      sweep_connection(conn);
      wait_quiet("error case", 6000);
      check_errors(3'b000);
      model.conns[conn].first_cmdsn += 1000;
      model.conns[conn].first_exp_cmdsn += 1000;
      model.conns[conn].first_max_cmdsn += 1000;
      model.conns[conn].first_statsn += 1000;
      enable_connection(conn);
    end
    target.conns[conn].r2t_burst = 1 << 24;

    dropped_pdus();

    // clean traffic on the new login
    for (int i = 0; i < 4; i++) submit(make_task(conn, (i % 2 == 0) ? KIND_READ : KIND_WRITE, 600, 3, 0), 0);
    wait_quiet("traffic after the errors", 10000);
    check_connection_row(conn);
  endtask

  task automatic test_nop();
    configure(5, 1, 1, 1, 0, 512, 4096, 1024, 32'd3, 32'd4, 32);
    configure(6, 0, 0, 0, 1, 512, 4096, 1024, 32'hffff_ffff, 32'd7, 32);
    enable_connection(5);
    enable_connection(6);
    target.ping(5, 32'h0000_1111, 64'h0001_0002_0003_0004);
    target.ping(6, 32'h8000_2222, 64'hffee_ddcc_bbaa_9988);
    wait_quiet("NOP-Out answers", 3000);
    target.ping(5, 32'h0000_0001, 64'd1);
    target.ping(5, 32'h0000_0002, 64'd2);
    target.ping(6, RESERVED_TAG, 64'd0);
    wait_quiet("back-to-back pings", 3000);

    // pings in the middle of traffic
    target.conns[5].data_in_min = 100;
    target.conns[5].data_in_max = 400;
    tx_ready_percent = 70;
    for (int i = 0; i < 12; i++) submit(make_task(5 + i % 2, (i % 3 == 0) ? KIND_WRITE : KIND_READ, 800, 4, 0), 0);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(150);
      target.ping(5 + i % 2, 32'h4000_0000 + i, {random.next(), random.next()});
    end
    wait_quiet("pings during traffic", 20000);

    // header-only PDUs alternating between the connections, each raising MaxCmdSN, so that a
    // connection row read is still waiting when the next header arrives
    target.conns[5].hold_window = 1'b1;
    target.conns[6].hold_window = 1'b1;
    for (int i = 0; i < 16; i++) begin
      target.conns[5 + i % 2].max_cmdsn += 1;
      target.ping(5 + i % 2, (i % 3 == 0) ? 32'h5000_0000 + i : RESERVED_TAG, {random.next(), random.next()});
    end
    wait_quiet("alternating pings", 3000);
    check_connection_row(5);
    check_connection_row(6);
  endtask

  task automatic test_back_to_back();
    int seen;
    configure(0, 1, 0, 1, 0, 1024, 4096, 1024, 32'd1, 32'd1, 64);
    configure(1, 0, 1, 0, 1, 1024, 4096, 1024, 32'hffff_ff00, 32'd9, 64);
    enable_connection(0);
    enable_connection(1);

    // commands on an idle connection, appended at spacings of 2 to 7 cycles
    for (int gap = 0; gap < 6; gap++) for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      int conn;
      conn = repeat_index % 2;
      wait_quiet("idle before a group", 3000);
      submit(make_task(conn, KIND_NONE, 0, 1, 0), 0);
      submit(make_task(conn, KIND_READ, 20 + gap, 2, 0), gap);
      submit(make_task(conn, KIND_WRITE, 30 + gap, 2, 0), gap);
      submit(make_task(conn, KIND_NONE, 0, 1, 0), gap);
    end
    wait_quiet("groups on idle connections", 3000);

    // more commands than tags, so every tag comes back into use
    for (int i = 0; i < 300; i++) submit(make_task(random.range(0, 1), KIND_NONE, 0, 1, 0), random.range(0, 5));
    wait_quiet("tag reuse", 20000);

    // Responses and R2Ts released together, alternating between the connections, while new
    // commands keep the command manager and the scheduler at the same memories. Each PDU moves
    // ExpCmdSN and MaxCmdSN, so the parser's row reads and updates queue up behind each other while
    // the headers arrive back to back.
    for (int round = 0; round < 3; round++) begin
      target.hold = 1'b1;
      seen = target.commands_seen;
      for (int i = 0; i < 48; i++) submit(make_task(i % 2, (i % 6 == 4) ? KIND_WRITE : KIND_NONE, 64, 1, 0), 0);
      wait_commands_seen(seen + 48, 8000);
      for (int i = 0; i < 40; i++) submit(make_task(i % 2, (i % 4 == 3) ? KIND_READ : KIND_NONE, 48, 1, 0), 0);
      wait_cycles(8 * round);
      target.release_held();
      wait_quiet("responses released together", 20000);
    end
    check_connection_row(0);
    check_connection_row(1);
  endtask

  task automatic test_cmdsn_window();
    int conn;
    isoe_task waiting[$];
    logic [255:0] row;
    logic [255:0] descriptor;
    logic [255:0] entry;
    int tag;
    conn = 2;
    configure(conn, 1, 1, 0, 1, 256, 1024, 512, 32'hffff_fffe, 32'd30, 2);
    enable_connection(conn);
    target.conns[conn].hold_window = 1'b1;
    target.conns[conn].max_cmdsn = 32'hffff_ffff;
    target.conns[conn].data_in_min = 128;
    target.conns[conn].data_in_max = 128;

    // six commands against a window of two
    for (int i = 0; i < 6; i++) submit(make_task(conn, i % 3, 200 + i, (i % 4) + 1, 0), 1);
    wait_commands_seen(2, 4000);
    wait_cycles(600);
    if (target.commands_seen != 2) fail($sformatf("%0d commands sent with MaxCmdSN held", target.commands_seen));
    if (model.conns[conn].pending.size() != 4) fail("window run: four commands should be waiting");

    // the waiting list as the pending list, descriptor and SG rows hold it
    foreach (model.conns[conn].pending[i]) waiting.push_back(model.conns[conn].pending[i]);
    window_read(TABLE_C, conn, row);
    if (row[127:96] != 32'h0000_0004) fail($sformatf("window run: next CmdSN %h", row[127:96]));
    if (row[248:240] != 4) fail($sformatf("window run: pending count %0d", row[248:240]));
    tag = row[231:224];
    foreach (waiting[i]) begin
      isoe_task t;
      int index;
      t = waiting[i];
      t.tag_hint = tag;
      window_read(TABLE_D, tag, descriptor);
      for (int b = 0; b < 16; b++)
        if (descriptor[8 * b +: 8] != t.cdb[b]) fail($sformatf("descriptor %0d CDB byte %0d reads %02x", tag, b, descriptor[8 * b +: 8]));
      if (descriptor[191:128] != t.lun) fail($sformatf("descriptor %0d LUN %h", tag, descriptor[191:128]));
      if (descriptor[223:192] != t.edtl) fail($sformatf("descriptor %0d expected length %0d", tag, descriptor[223:192]));
      if (descriptor[229:224] != conn || descriptor[230] != t.read || descriptor[231] != t.write ||
          descriptor[234:232] != t.attr || descriptor[252] != 1'b0)
        fail($sformatf("descriptor %0d word 7 reads %08x", tag, descriptor[255:224]));
      if (descriptor[251] != (i < waiting.size() - 1)) fail($sformatf("descriptor %0d link valid %0d", tag, descriptor[251]));
      if (i == waiting.size() - 1 && row[239:232] != tag) fail($sformatf("window run: tail %0d, last tag %0d", row[239:232], tag));
      index = descriptor[242:235];
      foreach (t.sg_length[e]) begin
        window_read(TABLE_S, index, entry);
        if (entry[63:0] != t.sg_address[e] || entry[95:64] != t.sg_length[e] || entry[104] != (e == t.sg_length.size() - 1) ||
            entry[127:112] != t.host_id[15:0])
          fail($sformatf("SG row %0d for %s entry %0d reads %h", index, t.name(), e, entry[127:0]));
        index = entry[103:96];
      end
      tag = descriptor[250:243];
    end

    // open by two, then all the way
    target.set_window(conn, 32'd1, 1'b1);
    wait_commands_seen(4, 4000);
    wait_cycles(600);
    if (target.commands_seen != 4) fail($sformatf("%0d commands sent with MaxCmdSN at 1", target.commands_seen));
    target.open_window(conn, 16);
    wait_quiet("commands after the window opened", 10000);

    // a window of one in ordinary traffic
    target.conns[conn].window = 1;
    for (int i = 0; i < 10; i++) submit(make_task(conn, i % 3, 150, 2, 0), 0);
    wait_quiet("window of one", 20000);
    check_connection_row(conn);
  endtask

  // descriptor window reader
  bit window_reads_on = 1'b0;
  bit window_reader_busy = 1'b0;
  int window_reads = 0;

  task automatic start_window_reads();
    window_reads_on = 1'b1;
    window_reader_busy = 1'b1;
    window_reads = 0;
    fork
      begin
        while (window_reads_on && !failed) begin
          logic [31:0] status;
          apb_write(REG_WIN_CMD, 32'(TABLE_D << 4) | 32'(random.range(0, 40) << 8));
          do apb_read(REG_WIN_STATUS, status); while (status[0] && !failed);
          window_reads++;
        end
        window_reader_busy = 1'b0;
      end
    join_none
  endtask

  task automatic stop_window_reads();
    window_reads_on = 1'b0;
    while (window_reader_busy && !failed) @(posedge clk);
  endtask

  // Reads answered by short Data-In with status, writes solicited 64 bytes at a time, NOP-Ins and
  // commands without data on three connections, while the APB window reads descriptor rows of live
  // tasks. Every client of the descriptor group then issues at once, so the parser's updates wait
  // for their grant behind the others. The read connection is then disabled and swept, first while
  // its Data-In still arrives and then with the last Data-In of every read held back, so that each
  // aborted read carries the bytes of the Data-In before it.
  task automatic test_descriptor_contention();
    isoe_pdu kept[$];
    int seen;
    int waited;
    configure(31, 1, 0, 1, 0, 64, 256, 64, 32'd60, 32'd600, 64);
    configure(32, 0, 0, 1, 0, 1024, 4096, 1024, 32'd70, 32'd700, 250);
    enable_connection(31);
    enable_connection(32);
    target.conns[31].r2t_all_at_once = 1'b0;
    target.conns[31].r2t_burst = 64;

    for (int round = 0; round < 2; round++) begin
      configure(30, 0, 1, 1, 0, 1024, 65536, 65536, 32'd50 + 32'(1000 * round), 32'd500 + 32'(1000 * round), 64);
      enable_connection(30);
      target.conns[30].data_in_min = 16;
      target.conns[30].data_in_max = 48;
      target.conns[30].status_in_data_percent = 100;
      start_window_reads();
      target.hold = (round == 1);
      seen = target.commands_seen;
      for (int i = 0; i < 24; i++) begin
        submit(make_task(30, KIND_READ, random.range(64, 600), random.range(1, 4), 0), 0);
        submit(make_task(31, KIND_WRITE, random.range(64, 700), random.range(1, 4), 0), 0);
        submit(make_task(32, KIND_NONE, 0, 1, 0), 0);
        if (i % 4 == 0) target.ping(31, random.next() & 32'h7fff_ffff, {random.next(), random.next()});
        if (i % 4 == 2) target.ping(30, random.next() & 32'h7fff_ffff, {random.next(), random.next()});
      end

      if (round == 0) begin
        // The model takes the disable when the APB write completes, so no header may be taken meanwhile.
        wait_commands_seen(seen + 30, 20000);
        cmd_hold = 1'b1;
        wait_cycles(4);
        disable_connection(30);
        cmd_hold = 1'b0;
      end else begin
        // the last Data-In of each read, which carries its status, stays at the target
        wait_commands_seen(seen + 72, 20000);
        kept.delete();
        foreach (target.held[k])
          if (target.held[k].conn == 30 && target.held[k].opcode() == OP_DATA_IN && target.held[k].header[1][0])
            kept.push_back(target.held[k]);
          else target.out.push_back(target.held[k]);
        target.held.delete();
        target.hold = 1'b0;
        waited = 0;
        while (!quiet_but(30) && !failed) begin
          @(posedge clk);
          waited++;
          if (waited > 40000) fail($sformatf("watchdog: traffic beside the held reads not finished: %s", model.owed()));
        end
        disable_connection(30);
      end
      sweep_connection(30);
      wait_quiet("descriptor group contention", 40000);
      stop_window_reads();

      // Data-In that arrives after the disable is dropped and counted, in a number that the race sets.
      check_errors((round == 0) ? 3'b001 : 3'b000);
      $display("%0d: round %0d: %0d descriptor window reads beside the traffic, %0d Data-In with status held back", cycle,
               round, window_reads, kept.size());
    end
    check_connection_row(31);
    check_connection_row(32);
  endtask

  task automatic test_sweep();
    isoe_task bad;
    isoe_task slow;
    logic [31:0] value;
    logic [255:0] row;
    int waited;
    int conn;
    conn = 3;

    // a sweep of a connection that owes none is taken and ends nothing
    sweep_connection(50);

    configure(conn, 1, 1, 1, 0, 512, 2048, 512, 32'd100, 32'd200, 5);
    configure(0, 0, 0, 1, 0, 512, 2048, 512, 32'd1, 32'd1, 16);
    enable_connection(conn);
    enable_connection(0);

    // five commands sent and never answered, two more held back by the window
    target.conns[conn].silent = 1'b1;
    target.conns[conn].hold_window = 1'b1;
    target.conns[conn].max_cmdsn = 32'd104;
    for (int i = 0; i < 7; i++) submit(make_task(conn, (i % 2 == 0) ? KIND_READ : KIND_WRITE, 300, 2, 0), 0);
    wait_commands_seen(5, 4000);
    wait_cycles(300);
    apb_expect_error(1'b1, REG_SWEEP, conn, "sweep of an enabled connection");

    // An enable of an enabled connection is refused and keeps its pending list. Once disabled, the
    // connection owes a sweep and its enable is refused until then.
    enable_refused(conn, "enable of an enabled connection");
    window_read(TABLE_C, conn, row);
    if (row[248:240] != model.conns[conn].pending.size())
      fail($sformatf("pending count %0d after a refused enable, expected %0d", row[248:240],
                     model.conns[conn].pending.size()));
    disable_connection(conn);
    enable_refused(conn, "enable of a connection that owes a sweep");

    // commands the engine must reject
    submit(make_task(conn, KIND_READ, 100, 1, 0), 0);
    bad = make_task(0, KIND_READ, 100, 1, 0);
    bad.write = 1'b1;
    submit(bad, 0);
    bad = make_task(0, KIND_NONE, 0, 1, 0);
    bad.edtl = 64;
    submit(bad, 0);
    bad = make_task(0, KIND_READ, 200, 16, 0);
    bad.sg_extra_beat = 1'b1;
    submit(bad, 0);
    bad = make_task(0, KIND_WRITE, 200, 3, 0);
    bad.absent_entry = 2;
    submit(bad, 0);
    bad = make_task(0, KIND_READ, 200, 6, 0);
    bad.absent_entry = 1;
    submit(bad, 0);
    wait_cycles(500);

    // the scan passes the tags of conn 0, which has traffic of its own, and posts its aborts
    // while the host is slow to take completions
    for (int i = 0; i < 8; i++) submit(make_task(0, (i % 2 == 0) ? KIND_READ : KIND_WRITE, 700, 4, 0), 0);
    wait_cycles(150);
    cpl_ready_percent = 3;
    sweep_connection(conn);
    wait_quiet("rejects and the sweep", 6000);
    cpl_ready_percent = 100;
    check_errors(3'b000);

    // a fresh login must start from an empty list
    target.conns[conn].silent = 1'b0;
    target.conns[conn].hold_window = 1'b0;
    model.conns[conn].first_cmdsn = 32'd5000;
    model.conns[conn].first_exp_cmdsn = 32'd5000;
    model.conns[conn].first_max_cmdsn = 32'd5031;
    enable_connection(conn);
    for (int i = 0; i < 6; i++) submit(make_task(i % 2 == 0 ? conn : 0, i % 3, 400, 3, 0), 0);
    wait_quiet("traffic after the sweep", 20000);
    check_connection_row(conn);
    check_connection_row(0);

    // A command whose header was taken before the disable is still arriving when the sweep is
    // written. The sweep waits for its append and then aborts it.
    slow = make_task(conn, KIND_READ, 400, 6, 0);
    slow.beat_gap = 300;
    submit(slow, 0);
    waited = 0;
    while (cmd_beat == 0 && waited < 2000 && !failed) begin
      @(negedge clk);
      waited++;
    end
    if (cmd_beat == 0) fail("sweep run: the slow command's header was not taken");
    disable_connection(conn);
    sweep_connection(conn);
    wait_quiet("sweep behind a slow command", 6000);
    check_errors(3'b000);

    // disable in the middle of Data-In traffic, then sweep
    model.conns[conn].first_cmdsn = 32'd6000;
    model.conns[conn].first_exp_cmdsn = 32'd6000;
    model.conns[conn].first_max_cmdsn = 32'd6031;
    enable_connection(conn);
    target.conns[conn].data_in_min = 128;
    target.conns[conn].data_in_max = 512;
    wr_ready_percent = 10;
    for (int i = 0; i < 6; i++) submit(make_task(conn, KIND_READ, 3000, 4, 0), 0);
    waited = 0;
    while (!(model.writes.size() != 0 && rx_busy && rx_pdu.conn == conn && model.conns[conn].pending.size() == 0) &&
           waited < 4000 && !failed) begin
      @(negedge clk);
      waited++;
    end
    disable_connection(conn);
    wr_ready_percent = 100;
    sweep_connection(conn);
    wait_quiet("disable in the middle of Data-In traffic", 20000);

    // PDUs that reach the parser after the disable are dropped and counted with code 12, and how
    // many do so depends on where the disable fell
    apb_read(REG_ERR_RX, value);
    $display("%0d: ERR_RX reads %08x after the disable in mid-traffic", cycle, value);
    if (value[15:0] != 0 && value[23:16] != EXC_CONN_DISABLED)
      fail($sformatf("ERR_RX reads %08x after a disable in mid-traffic", value));
    if (value[15:0] != 0) begin
      apb_write(REG_ERR_RX, 32'd0);
      apb_write(REG_IRQ_STATUS, 32'h1);
    end
    check_errors(3'b000);
  endtask

  task automatic test_random();
    int conns[4] = '{0, 21, 42, 63};
    int sizes[6] = '{64, 72, 100, 256, 512, 1000};
    foreach (conns[i]) begin
      int max_burst;
      int first_burst;
      max_burst = 256 << random.range(0, 4);
      first_burst = 64 << random.range(0, 3);
      if (first_burst > max_burst) first_burst = max_burst;
      configure(conns[i], random.chance(50), random.chance(50), random.chance(50), random.chance(50),
                sizes[random.range(0, 5)], max_burst, first_burst, random.next(), random.next(), random.range(1, 8));
      enable_connection(conns[i]);
      target.conns[conns[i]].data_in_min = random.range(1, 300);
      target.conns[conns[i]].data_in_max = target.conns[conns[i]].data_in_min + random.range(0, 1200);
      target.conns[conns[i]].status_in_data_percent = random.range(0, 100);
      target.conns[conns[i]].residual_percent = random.range(0, 30);
      target.conns[conns[i]].r2t_all_at_once = random.chance(50);
      target.conns[conns[i]].r2t_burst = random.range(100, 2000);
    end
    cpl_ready_percent = random.range(30, 100);
    cmd_valid_percent = random.range(50, 100);
    rd_req_ready_percent = random.range(30, 100);
    rd_latency_min = random.range(1, 10);
    rd_latency_max = rd_latency_min + random.range(0, 40);
    rd_valid_percent = random.range(50, 100);
    wr_req_ready_percent = random.range(30, 100);
    wr_ready_percent = random.range(30, 100);
    tx_ready_percent = random.range(30, 100);
    rx_valid_percent = random.range(50, 100);
    for (int i = 0; i < 70; i++) begin
      int kind;
      int length;
      kind = random.range(0, 9) < 1 ? KIND_NONE : (random.chance(50) ? KIND_READ : KIND_WRITE);
      length = random.chance(20) ? random.range(1, 64) : random.range(1, 3000);
      submit(make_task(conns[random.range(0, 3)], kind, length, random.range(1, 16), random.chance(30) ? random.range(1, 50) : 0),
             random.range(0, 6));
      if (random.chance(10)) target.ping(conns[random.range(0, 3)], random.next() & 32'h7fff_ffff, {random.next(), random.next()});
      if (random.chance(25)) wait_cycles(random.range(1, 200));
    end
    wait_quiet("random mix", 80000);
    foreach (conns[i]) check_connection_row(conns[i]);
  endtask

  // later phases of the runs

  // next login of a connection, with sequence numbers that no PDU of the last one fits
  function automatic void next_login(int conn);
    model.conns[conn].first_cmdsn += 1000;
    model.conns[conn].first_exp_cmdsn += 1000;
    model.conns[conn].first_max_cmdsn += 1000;
    model.conns[conn].first_statsn += 1000;
  endfunction

  // a task whose SG list is equal entries, each in a buffer of its own
  function automatic isoe_task even_task(int conn, int kind, int entries, int entry_length);
    isoe_task t;
    t = make_task(conn, kind, entry_length, 1, 0);
    t.edtl = entries * entry_length;
    t.sg_address.delete();
    t.sg_length.delete();
    for (int i = 0; i < entries; i++) begin
      longint unsigned address;
      address = next_buffer + longint'(random.range(0, 15));
      next_buffer += longint'((entry_length + 96) / 64 * 64);
      t.sg_address.push_back(address);
      t.sg_length.push_back(entry_length);
      if (t.write) for (int k = 0; k < entry_length; k++) memory.write(address + longint'(k), byte'(random.next()));
    end
    return t;
  endfunction

  // the PDUs of two tasks held at the target, put in turn
  function automatic void interleave_held();
    isoe_pdu first[$];
    isoe_pdu second[$];
    bit [31:0] itt;
    itt = target.held[0].field(16);
    foreach (target.held[i])
      if (target.held[i].field(16) == itt) first.push_back(target.held[i]);
      else second.push_back(target.held[i]);
    target.held.delete();
    while (first.size() != 0 || second.size() != 0) begin
      if (first.size() != 0) target.held.push_back(first.pop_front());
      if (second.size() != 0) target.held.push_back(second.pop_front());
    end
  endfunction

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    wait_core_up();
  endtask

  // One read answered by a single Data-In with status whose data ends at byte 128, so that the data
  // digest is alone in beat 9, which the TOE holds back for 300 cycles.
  task automatic digest_alone(input int conn, input int length, input bit bad);
    isoe_task t;
    isoe_pdu p;
    int seen;
    int waited;
    target.hold = 1'b1;
    if (bad) target.conns[conn].inject_code = EXC_DATA_DIGEST;
    seen = target.commands_seen;
    t = make_task(conn, KIND_READ, length, 1, 0);
    submit(t, 0);
    wait_commands_seen(seen + 1, 4000);
    p = target.held[0];
    if (target.held.size() != 1 || p.opcode() != OP_DATA_IN || !p.header[1][0] || p.data.size() != length)
      fail($sformatf("the target did not answer with one %0d-byte Data-In carrying status", length));
    p.pause_last = 300;
    target.release_held();

    waited = 0;
    while (!(rx_busy && rx_pdu == p && rx_position == 128 && t.writes_open == 0) && waited < 300 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (waited < 300) $display("%0d: digest beat of %s held back, all its data taken by the host", cycle, t.name());
    else if (model.writes.size() != 0)
      $display("%0d: digest beat of %s held back, %0d of its %0d data beats taken by the host", cycle, t.name(),
               model.writes[0].beats_done, (length + 15) / 16);
  endtask

  // A read whose first Data-In fails its data digest, with the digest beat held back, while the
  // target goes on to the last Data-In and good status.
  task automatic digest_then_status(input int conn, input int status_percent);
    isoe_task t;
    logic [31:0] value;
    int seen;
    int pdus;
    target.conns[conn].keep_open_on_error = 1'b1;
    target.conns[conn].status_in_data_percent = status_percent;
    target.conns[conn].inject_code = EXC_DATA_DIGEST;
    target.hold = 1'b1;
    seen = target.commands_seen;
    t = make_task(conn, KIND_READ, 228, 2, 0);
    submit(t, 0);
    wait_commands_seen(seen + 1, 4000);
    pdus = (status_percent == 100) ? 3 : 4;
    if (target.held.size() != pdus) fail($sformatf("%0d PDUs held for a read of three Data-In", target.held.size()));
    target.held[0].pause_last = 100;
    target.release_held();
    wait_engine_disable(conn);
    sweep_connection(conn);
    wait_quiet("read whose first Data-In failed its digest", 6000);

    // the PDUs behind the bad one are dropped (code 12) or taken before the disable
    apb_read(REG_ERR_RX, value);
    if (value[15:0] < 1 || value[15:0] > pdus || !(value[23:16] inside {EXC_DATA_DIGEST, EXC_CONN_DISABLED}))
      fail($sformatf("ERR_RX reads %08x after a digest error and %0d more PDUs", value, pdus - 1));
    check_errors(3'b001);
    target.conns[conn].keep_open_on_error = 1'b0;
    next_login(conn);
    enable_connection(conn);
  endtask

  task automatic test_digest_status();
    int conns[2] = '{17, 18};
    int lengths[2] = '{76, 80};
    int conn;

    // both digests with 52 + 76 bytes, and the data digest alone with 48 + 80 bytes
    configure(17, 1, 1, 1, 0, 8192, 65536, 65536, 32'd10, 32'd100, 16);
    configure(18, 0, 1, 1, 0, 8192, 65536, 65536, 32'd20, 32'd200, 16);
    foreach (conns[k]) begin
      conn = conns[k];
      enable_connection(conn);
      target.conns[conn].data_in_min = lengths[k];
      target.conns[conn].data_in_max = lengths[k];
      target.conns[conn].status_in_data_percent = 100;

      // good status only after the digest beat, then an exception for a bad digest
      digest_alone(conn, lengths[k], 1'b0);
      wait_quiet("read with a good digest held back", 4000);
      digest_alone(conn, lengths[k], 1'b1);
      wait_engine_disable(conn);
      sweep_connection(conn);
      wait_quiet("read with a bad digest held back", 4000);
      check_errors(3'b000);
      next_login(conn);
      enable_connection(conn);
    end

    // earlier Data-In bad, then status in the last Data-In or in a SCSI Response
    conn = 17;
    digest_then_status(conn, 100);
    digest_then_status(conn, 0);

    target.conns[conn].status_in_data_percent = 50;
    for (int i = 0; i < 4; i++) submit(make_task(conn, KIND_READ, 76 * (i + 1), 2, 0), 0);
    wait_quiet("reads after the digest errors", 8000);
    check_connection_row(conn);
  endtask

  // A write whose burst is under way with slow host reads is ended by an R2T with a wrong R2TSN,
  // while another connection takes new commands that reuse its tag.
  task automatic test_error_free();
    isoe_task victim;
    isoe_task later[$];
    longint unsigned sent;
    int seen;
    int waited;
    bit reused;
    configure(11, 1, 1, 1, 0, 512, 2048, 512, 32'd300, 32'd3000, 32);
    configure(12, 1, 1, 1, 0, 512, 2048, 512, 32'd600, 32'd6000, 32);
    enable_connection(11);
    enable_connection(12);
    target.conns[11].r2t_burst = 2048;
    target.conns[12].r2t_burst = 2048;
    rd_latency_min = 80;
    rd_latency_max = 160;

    // the third R2T of an 8 KB write carries a wrong R2TSN
    target.conns[11].inject_code = EXC_R2TSN;
    target.conns[11].inject_skip = 2;
    target.hold = 1'b1;
    seen = target.commands_seen;
    victim = make_task(11, KIND_WRITE, 8192, 8, 0);
    submit(victim, 0);
    wait_commands_seen(seen + 1, 4000);
    if (target.held.size() != 3) fail($sformatf("%0d R2Ts held, expected 3", target.held.size()));

    // the first two go at once, the bad one when the first Data-Out has left
    sent = model.data_out_pdus;
    target.out.push_back(target.held.pop_front());
    target.out.push_back(target.held.pop_front());
    waited = 0;
    while (model.data_out_pdus == sent && waited < 4000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (model.data_out_pdus == sent) fail("the first burst never started");
    target.release_held();

    // new writes on conn 12 from the cycle the exception completion is posted
    waited = 0;
    while (!victim.completed && waited < 4000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (!victim.completed) fail("no completion after the R2TSN error");
    $display("%0d: %s ended after %0d bytes of Data-Out", cycle, victim.name(), victim.bytes_sent);
    for (int i = 0; i < 6; i++) begin
      isoe_task t;
      t = make_task(12, KIND_WRITE, 3000, 6, 0);
      later.push_back(t);
      submit(t, 0);
      wait_cycles(120);
    end
    wait_engine_disable(11);
    wait_quiet("writes on another connection after the exception", 40000);
    reused = 1'b0;
    foreach (later[i]) reused |= later[i].tag == victim.tag;
    if (!reused) fail($sformatf("tag %0d was never given to a later command", victim.tag));
    sweep_connection(11);
    check_errors(3'b000);
  endtask

  // A write whose first R2T asks for one 64-byte Data-Out PDU, built while the TOE takes nothing, is
  // ended by a second R2T with a wrong R2TSN. Its exception completion must wait until that PDU has
  // left on tcp_tx_, and no PDU with its ITT may follow it (tx_packet checks that in every run).
  task automatic test_late_data_out();
    isoe_task t;
    int seen;
    int waited;
    configure(19, 1, 1, 1, 0, 64, 512, 128, 32'd90, 32'd900, 16);
    enable_connection(19);
    target.conns[19].r2t_burst = 64;
    target.conns[19].inject_code = EXC_R2TSN;
    target.conns[19].inject_skip = 1;
    target.hold = 1'b1;
    seen = target.commands_seen;
    t = make_task(19, KIND_WRITE, 128, 2, 0);
    submit(t, 0);
    wait_commands_seen(seen + 1, 4000);
    if (target.held.size() != 2) fail($sformatf("%0d R2Ts held, expected 2", target.held.size()));

    tx_ready_percent = 0;
    target.out.push_back(target.held.pop_front());
    wait_cycles(300);
    target.release_held();
    target.hold = 1'b0;
    waited = 0;
    while (!t.cpl_offered && waited < 300 && !failed) begin
      @(posedge clk);
      waited++;
    end
    $display("%0d: %s: completion %0s with tcp_tx_tready held low and %0d bytes sent", cycle, t.name(),
             t.cpl_offered ? "offered" : "not offered", t.bytes_sent);
    if (t.bytes_sent != 0) fail("a Data-Out left while tcp_tx_tready was held low");
    tx_ready_percent = 100;
    wait_engine_disable(19);
    sweep_connection(19);
    wait_quiet("write ended with Data-Out in the transmit stream", 4000);
    check_errors(3'b000);
  endtask

  // A receive exception of write W waits in placement behind the held host writes of a read on
  // another connection. W's burst then runs into the end of its SG list, whose exception is posted
  // and frees W's tag. A write on a third connection must get another tag while the receive
  // exception still names W's tag, and its R2Ts are stored while the TOE takes nothing. The late
  // exception must be dropped: W gets one completion, the new write runs to its own status, and
  // W's tag is given out again once nothing names it.
  task automatic test_stale_exception();
    isoe_task victim;
    isoe_task reader;
    isoe_task next;
    isoe_task probe;
    isoe_pdu held[$];
    int seen;
    int waited;
    configure(20, 0, 0, 1, 0, 256, 8192, 256, 32'd10, 32'd100, 16);
    configure(21, 0, 0, 1, 0, 8192, 65536, 65536, 32'd20, 32'd200, 16);
    configure(22, 0, 0, 1, 0, 256, 1024, 256, 32'd30, 32'd300, 16);
    for (int conn = 20; conn <= 22; conn++) enable_connection(conn);
    target.conns[20].r2t_burst = 8192;
    target.conns[20].inject_code = EXC_R2TSN;
    target.conns[20].inject_skip = 1;
    target.conns[21].data_in_min = 64;
    target.conns[21].data_in_max = 64;
    target.conns[21].status_in_data_percent = 100;
    target.conns[22].r2t_burst = 256;

    // W: 16 KB asked for over 6 KB of SG entries, so the first burst ends at the list end
    target.hold = 1'b1;
    seen = target.commands_seen;
    victim = even_task(20, KIND_WRITE, 3, 2048);
    victim.edtl = 16384;
    reader = make_task(21, KIND_READ, 64, 1, 0);
    submit(victim, 0);
    wait_commands_seen(seen + 1, 4000);
    submit(reader, 0);
    wait_commands_seen(seen + 2, 4000);
    if (target.held.size() != 3) fail($sformatf("%0d PDUs held, expected two R2Ts and a Data-In", target.held.size()));
    foreach (target.held[i]) held.push_back(target.held[i]);
    target.held.delete();

    // the read's Data-In waits in placement for the host writes
    wr_hold = 1'b1;
    target.out.push_back(held[2]);
    wait_quiet_rx("Data-In behind held host writes", 2000);

    // W's first burst stops in the transmit stream, and then its bad R2T is taken
    tx_ready_percent = 0;
    target.out.push_back(held[0]);
    wait_cycles(200);
    target.out.push_back(held[1]);
    wait_engine_disable(20);
    if (reader.completed) fail("the read completed with its host writes held");

    // the burst runs on to the SG-list end, and the transmit exception frees W's tag
    tx_ready_percent = 100;
    waited = 0;
    while (!victim.completed && waited < 6000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (!victim.completed) fail($sformatf("%s got no completion while the host writes were held", victim.name()));
    $display("%0d: %s ended with %0d bytes sent, host writes still held", cycle, victim.name(), victim.bytes_sent);
    wait_cycles(50);

    // a write on conn 22 gets another tag, and its R2Ts wait while the TOE takes nothing
    next = make_task(22, KIND_WRITE, 1024, 2, 0);
    submit(next, 0);
    wait_commands_seen(seen + 3, 4000);
    if (next.tag == victim.tag)
      fail($sformatf("the new write got tag %0d while the receive exception of %s still names it", next.tag,
                     victim.name()));
    $display("%0d: tags: %s, %s, %s", cycle, victim.name(), reader.name(), next.name());
    tx_ready_percent = 0;
    target.release_held();
    target.hold = 1'b0;
    wait_quiet_rx("R2Ts of the new write", 2000);
    wait_cycles(100);

    // placement lets the late receive exception go, and then the TOE runs again
    wr_hold = 1'b0;
    wait_cycles(200);
    tx_ready_percent = 100;
    wait_quiet("new write after the late exception", 8000);
    if (!next.completed) fail($sformatf("%s did not complete", next.name()));

    // nothing names W's tag now, so the lowest free tag is W's again
    probe = make_task(22, KIND_NONE, 0, 1, 0);
    submit(probe, 0);
    wait_quiet("command after the late exception", 4000);
    if (!probe.completed) fail($sformatf("%s did not complete", probe.name()));
    if (probe.tag != victim.tag)
      fail($sformatf("%s got tag %0d, not the tag %0d of %s, which nothing names any more", probe.name(), probe.tag,
                     victim.tag, victim.name()));
    sweep_connection(20);
    check_errors(3'b000);
  endtask

  task automatic wait_ended(input isoe_task t, input int limit, input string what);
    int waited;
    waited = 0;
    while (!t.completed && waited < limit && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (!t.completed) fail($sformatf("%s: %s got no completion in %0d cycles", what, t.name(), limit));
  endtask

  function automatic bit reading(isoe_task t);
    foreach (model.reads[i]) if (model.reads[i].owner == t) return 1'b1;
    return 1'b0;
  endfunction

  // The engine gives each command the lowest free tag. Holding every tag but one is not possible,
  // because a header waits for 16 free SG entries, so both phases below rely on that order. After
  // the shared steps T is the lowest free tag, and the allocation rule must skip it for as long as
  // the code-8 exception names it. Neither phase can therefore give T to a later task while that
  // exception waits, which is the case each was written for.
  //
  // Steps shared by both phases. The Data-In of a read on conn 2 waits in placement for the held
  // host writes. A write on conn 0 takes T, and its target asks in one R2T for more than the SG
  // list covers. The TOE takes nothing, and an R2T with a wrong R2TSN follows once the burst has
  // asked for host data, so the parser commits code 8 for T behind the read long before the burst
  // reaches the list end. An R2T still in the table when the enable bit falls would never be
  // handed out. The burst then runs on, and the transmit exception ends the write and frees T.
  task automatic wrap_start(input bit [31:0] base, output isoe_task reader, output isoe_task first);
    int seen;
    int waited;
    configure(0, 0, 0, 1, 0, 256, 8192, 256, base + 32'd10, base + 32'd100, 16);
    configure(1, 0, 0, 1, 0, 256, 1024, 256, base + 32'd20, base + 32'd200, 16);
    configure(2, 0, 0, 1, 0, 8192, 65536, 65536, base + 32'd30, base + 32'd300, 16);
    for (int conn = 0; conn <= 2; conn++) begin
      enable_connection(conn);
      target.conns[conn].r2t_all_at_once = 1'b1;
    end
    target.conns[0].r2t_burst = 8192;
    target.conns[0].inject_code = EXC_R2TSN;
    target.conns[0].inject_skip = 1;
    target.conns[1].r2t_burst = 1024;
    target.conns[2].data_in_min = 64;
    target.conns[2].data_in_max = 64;
    target.conns[2].status_in_data_percent = 100;

    // read on conn 2, held in placement
    target.hold = 1'b1;
    seen = target.commands_seen;
    reader = make_task(2, KIND_READ, 64, 1, 0);
    submit(reader, 0);
    wait_commands_seen(seen + 1, 4000);
    wr_hold = 1'b1;
    target.release_held();
    wait_quiet_rx("Data-In behind held host writes", 2000);

    // write on conn 0: 16 KB asked for over 6 KB of SG entries
    target.hold = 1'b1;
    first = even_task(0, KIND_WRITE, 3, 2048);
    first.edtl = 16384;
    submit(first, 0);
    wait_commands_seen(seen + 2, 4000);
    if (target.held.size() != 2) fail($sformatf("%0d R2Ts held, expected 2", target.held.size()));
    tx_ready_percent = 0;
    target.out.push_back(target.held.pop_front());
    waited = 0;
    while (!reading(first) && waited < 2000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (!reading(first)) fail($sformatf("%s: no host read for its first burst", first.name()));
    target.release_held();
    wait_engine_disable(0);
    if (first.completed) fail($sformatf("%s completed with its burst stopped", first.name()));

    // transmit exception of conn 0 frees T
    tx_ready_percent = 100;
    wait_ended(first, 6000, "write on conn 0");
    $display("%0d: %s ended with %0d bytes sent, code 8 still held in placement", cycle, first.name(),
             first.bytes_sent);
    wait_cycles(50);
  endtask

  // Before the allocation rule, T went to a write on conn 1, which ends at its own SG-list end, and
  // then to a read on conn 2 with the generation of the exception held in placement. Now both must
  // get other tags, so the generation cannot come round. When the host writes resume, the exception
  // must be dropped, the read on conn 2 must end with its own status, and T must be given out again.
  task automatic test_generation_wrap();
    isoe_task reader;
    isoe_task first;
    isoe_task second;
    isoe_task last;
    isoe_task probe;
    isoe_task reuse;
    int seen;
    wrap_start(32'd0, reader, first);

    second = even_task(1, KIND_WRITE, 1, 256);
    second.edtl = 1024;
    submit(second, 0);
    wait_ended(second, 6000, "write on conn 1");
    wait_engine_disable(1);
    if (second.tag == first.tag)
      fail($sformatf("%s got tag %0d while the code-8 exception of %s names it", second.name(), second.tag,
                     first.name()));
    wait_cycles(50);

    // read on conn 2, answer held at the target
    target.hold = 1'b1;
    seen = target.commands_seen;
    last = make_task(2, KIND_READ, 64, 1, 0);
    submit(last, 0);
    wait_commands_seen(seen + 1, 4000);
    $display("%0d: tags: read %0d, conn 0 write %0d, conn 1 write %0d, conn 2 read %0d", cycle, reader.tag,
             first.tag, second.tag, last.tag);
    if (last.tag == first.tag)
      fail($sformatf("%s got tag %0d while the code-8 exception of %s names it", last.name(), last.tag,
                     first.name()));

    // host writes resume
    wr_hold = 1'b0;
    wait_ended(reader, 2000, "read behind held host writes");
    wait_cycles(200);

    // two reads take the two lowest free tags, the first read's and T
    probe = make_task(2, KIND_READ, 64, 1, 0);
    submit(probe, 0);
    reuse = make_task(2, KIND_READ, 64, 1, 0);
    submit(reuse, 0);
    wait_commands_seen(seen + 3, 4000);
    target.release_held();
    wait_quiet("reads on conn 2 after the late exception", 4000);
    if (probe.tag != first.tag && reuse.tag != first.tag)
      fail($sformatf("tag %0d was not given out again after the late exception: %s, %s", first.tag, probe.name(),
                     reuse.name()));
    $display("%0d: %s, %s and %s ended with their own status", cycle, last.name(), probe.name(), reuse.name());
    check_errors(3'b000);
  endtask

  // After the shared steps the host takes no completion. A command on the disabled conn 0 is
  // rejected and its completion fills the port, so the transmit exception of a write on conn 1,
  // which ends at its SG-list end, waits at the completion unit. The host writes then resume, and
  // one completion is let out, so the read's status enters the port and the stale code-8 request
  // of T comes up behind it while the exception still waits. The exception must be posted for
  // conn 1 with code 10, and the stale request dropped. Before the allocation rule the write on
  // conn 1 took T, so the give-way of its exception met the stale request on one tag. Now it must
  // get another tag, and the phase checks only that a stale request of another tag is dropped
  // without losing the waiting exception.
  task automatic test_give_way_stale();
    isoe_task reader;
    isoe_task first;
    isoe_task filler;
    isoe_task second;
    wrap_start(32'd1000, reader, first);

    cpl_ready_percent = 0;
    filler = make_task(0, KIND_NONE, 0, 1, 0);
    submit(filler, 0);
    wait_cycles(200);
    if (!filler.cpl_offered) fail("the command on disabled conn 0 got no rejected completion");

    second = even_task(1, KIND_WRITE, 1, 256);
    second.edtl = 1024;
    submit(second, 0);
    wait_engine_disable(1);
    wait_cycles(50);
    if (second.cpl_offered) fail($sformatf("%s: completion offered with the port full", second.name()));
    $display("%0d: tags: read %0d, conn 0 write %0d, conn 1 write %0d", cycle, reader.tag, first.tag, second.tag);
    if (second.tag == first.tag)
      fail($sformatf("%s got tag %0d while the code-8 exception of %s names it", second.name(), second.tag,
                     first.name()));

    // host writes resume, and the read's status waits for the port
    wr_hold = 1'b0;
    wait_cycles(300);
    if (reader.writes_open != 0) fail($sformatf("%s: %0d host writes open after the release", reader.name(),
                                                reader.writes_open));

    // one completion leaves, then the port stays full again
    cpl_ready_percent = 100;
    wait_ended(filler, 200, "rejected command");
    cpl_ready_percent = 0;
    wait_cycles(50);
    if (!reader.cpl_offered || reader.completed || second.cpl_offered)
      $display("%0d: note: the read's status is not the one waiting in the port (read offered %0d, taken %0d, conn 1 offered %0d)",
               cycle, reader.cpl_offered, reader.completed, second.cpl_offered);

    cpl_ready_percent = 100;
    wait_ended(second, 2000, "write on conn 1");
    wait_quiet("give-way of a transmit exception", 4000);
    check_errors(3'b000);
  endtask

  // Data-In of a read at offset 0 with DataSN 0, as the target would send it first. With status it
  // carries S and the rest of the read as an underflow residual.
  function automatic isoe_pdu first_data_in(isoe_task t, int length, bit status);
    isoe_pdu p;
    p = target.new_pdu(t.conn, OP_DATA_IN, t.tag);
    p.header[1] = 8'h00;
    p.set(20, RESERVED_TAG);
    p.set(36, 0);
    p.set(40, 0);
    target.set_data(p, length);
    if (status) begin
      p.header[1] = 8'h83;
      p.set(44, t.edtl - length);
      p.set(24, target.conns[t.conn].statsn);
      target.conns[t.conn].statsn++;
    end
    return p;
  endfunction

  // One case: a task of kind "front_kind" on conn "front_conn" is answered, and its SCSI Response
  // is followed, "gap" idle cycles later, by an 8-byte Data-In of a 1000-byte read on conn 1 (data
  // digest on) that fails with code 2. A "cut" of 0 gives a wrong data digest, a positive one cuts
  // that many bytes off the packet and a negative one appends zero bytes. With "hold_writes" the host
  // takes no write until the Data-In is in, so placement is still busy with the read in front. The
  // read on conn 1 must end with its exception after its data has been written, without a sweep,
  // and the task in front with its own status.
  task automatic digest_behind_response(input int front_kind, input int front_conn, input int cut, input bit status,
                                        input int gap, input bit hold_writes);
    isoe_task front;
    isoe_task read;
    isoe_pdu bad;
    isoe_pdu response;
    isoe_pdu front_pdus[$];
    string what;
    int seen;
    int waited;

    next_login(1);
    enable_connection(1);
    target.hold = 1'b1;
    seen = target.commands_seen;
    front = make_task(front_conn, front_kind, (front_kind == KIND_READ) ? 64 : 0, 1, 0);
    submit(front, 0);
    wait_commands_seen(seen + 1, 4000);

    // the target answers the read through the bench alone
    target.conns[1].silent = 1'b1;
    read = make_task(1, KIND_READ, 1000, 2, 0);
    submit(read, 0);
    wait_commands_seen(seen + 2, 4000);
    target.conns[1].silent = 1'b0;
    foreach (target.held[i]) front_pdus.push_back(target.held[i]);
    target.held.delete();
    target.hold = 1'b0;
    if (front_pdus.size() == 0 || front_pdus[$].opcode() != OP_SCSI_RSP)
      fail($sformatf("digest behind a response: the target did not answer %s with a SCSI Response", front.name()));
    response = front_pdus.pop_back();

    bad = first_data_in(read, 8, status);
    bad.error = EXC_DATA_DIGEST;
    if (cut == 0) bad.data_digest_bad = 1'b1;
    else bad.trim = cut;
    if (cut == 0) what = "Data-In with a bad data digest";
    else what = $sformatf("Data-In of %0d bytes for a 60-byte PDU", 60 - cut);
    if (status) what = {what, " and S"};
    what = {what, $sformatf(" of %s, %0d cycles behind the SCSI Response of the ", read.name(), gap)};
    if (front_kind == KIND_READ) what = {what, "read "};
    else if (front_kind == KIND_WRITE) what = {what, "write "};
    else what = {what, "no-data "};
    what = {what, front.name()};
    if (hold_writes) what = {what, ", host writes held"};
    $display("%0d: %s", cycle, what);

    // the Data-In of a read in front lands first, unless the host holds it
    wr_hold = hold_writes;
    foreach (front_pdus[i]) rx_raw.push_back(front_pdus[i]);
    waited = 0;
    while ((rx_busy || rx_raw.size() != 0 || (!hold_writes && front.writes_open != 0)) && waited < 2000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);

    // the two PDUs back to back, or apart by the gap
    rx_raw.push_back(response);
    if (gap != 0) begin
      while ((rx_busy || rx_raw.size() != 0) && !failed) @(posedge clk);
      wait_cycles(gap);
    end
    rx_raw.push_back(bad);
    if (hold_writes) begin
      while ((rx_busy || rx_raw.size() != 0) && !failed) @(posedge clk);
      wait_cycles(100);
      wr_hold = 1'b0;
    end

    wait_engine_disable(1);
    wait_ended(front, 3000, what);
    waited = 0;
    while (!read.completed && waited < 3000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (!read.completed)
      fail($sformatf("%s: the read got no completion in 3000 cycles, and %0d of its host writes are still owed", what,
                     read.writes_open));
    check_errors(3'b000);
    sweep_connection(1);
    wait_quiet(what, 4000);
  endtask

  task automatic test_digest_behind_response();
    int front_kinds[16] = '{KIND_WRITE, KIND_WRITE, KIND_WRITE, KIND_WRITE, KIND_WRITE, KIND_WRITE, KIND_READ, KIND_NONE,
                            KIND_READ, KIND_NONE, KIND_WRITE, KIND_WRITE, KIND_READ, KIND_READ, KIND_READ, KIND_WRITE};
    int front_conns[16] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 1, 0, 0};
    int cuts[16] = '{0, 1, 2, 3, -4, 0, 0, 0, 0, 2, 0, 0, 0, -4, 0, 0};
    bit statuses[16] = '{0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0};
    int gaps[16] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 4, 20, 60, 150, 150};
    bit holds[16] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0};
    configure(0, 0, 0, 1, 0, 8192, 65536, 65536, 32'd300, 32'd30, 32);
    configure(1, 0, 1, 1, 0, 8192, 65536, 65536, 32'd500, 32'd50, 32);
    enable_connection(0);
    for (int conn = 0; conn <= 1; conn++) begin
      target.conns[conn].data_in_min = 64;
      target.conns[conn].data_in_max = 64;
      target.conns[conn].status_in_data_percent = 0;
    end
    foreach (gaps[i]) digest_behind_response(front_kinds[i], front_conns[i], cuts[i], statuses[i], gaps[i], holds[i]);
  endtask

  // Data-In of a read at any offset. With S it carries status GOOD and any shortfall as an
  // underflow residual.
  function automatic isoe_pdu read_data_in(isoe_task t, int datasn, int offset, int length, bit status);
    isoe_pdu p;
    p = target.new_pdu(t.conn, OP_DATA_IN, t.tag);
    p.header[1] = 8'h00;
    p.set(20, RESERVED_TAG);
    p.set(36, datasn);
    p.set(40, offset);
    target.set_data(p, length);
    if (status) begin
      p.header[1] = 8'h81;
      if (offset + length < t.edtl) begin
        p.header[1] |= 8'h02;
        p.set(44, t.edtl - offset - length);
      end
      p.set(24, target.conns[t.conn].statsn);
      target.conns[t.conn].statsn++;
    end
    return p;
  endfunction

  // Two 64-byte reads on conn 0 with both digests on. The first read's Data-In fails its data
  // digest and the second read's Data-In follows it back to back. The digest error disables the
  // connection before the second PDU leaves the check stage, so that PDU is dropped with code 12
  // and the sweep aborts its read with 0 bytes.
  task automatic digest_drop(input int bad_length, input int dropped_length, input bit status);
    isoe_task first;
    isoe_task second;
    isoe_pdu bad;
    isoe_pdu dropped;
    string what;
    string flag;
    int seen;

    next_login(0);
    enable_connection(0);
    target.conns[0].silent = 1'b1;
    seen = target.commands_seen;
    first = make_task(0, KIND_READ, 64, 1, 0);
    second = make_task(0, KIND_READ, 64, 1, 0);
    submit(first, 0);
    submit(second, 0);
    wait_commands_seen(seen + 2, 4000);
    flag = status ? " with S" : "";
    what = $sformatf("%0d-byte Data-In with a bad data digest for %s, then %0d bytes%s for %s", bad_length,
                     first.name(), dropped_length, flag, second.name());
    $display("%0d: %s", cycle, what);

    bad = read_data_in(first, 0, 0, bad_length, 1'b0);
    bad.data_digest_bad = 1'b1;
    bad.error = EXC_DATA_DIGEST;
    dropped = read_data_in(second, 0, 0, dropped_length, status);
    dropped.error = EXC_CONN_DISABLED;
    rx_raw.push_back(bad);
    rx_raw.push_back(dropped);

    // the sweep follows the first read's exception
    wait_ended(first, 3000, what);
    wait_engine_disable(0);
    sweep_connection(0);
    wait_quiet(what, 4000);
    check_connection_row(0);
    if (first.ended_kind != KIND_EXCEPTION || first.bytes_written != bad_length)
      fail($sformatf("%s: %s ended with kind %0d after %0d bytes were written", what, first.name(), first.ended_kind,
                     first.bytes_written));
    if (second.ended_kind != KIND_ABORTED || second.bytes_written != 0)
      fail($sformatf("%s: %s ended with kind %0d after %0d bytes were written", what, second.name(), second.ended_kind,
                     second.bytes_written));
    check_errors(3'b000);
    target.conns[0].silent = 1'b0;
  endtask

  task automatic test_digest_drop();
    int bad_lengths[8] = '{20, 4, 64, 8, 36, 60, 12, 48};
    int dropped_lengths[8] = '{40, 64, 4, 16, 52, 28, 12, 44};
    configure(0, 1, 1, 1, 0, 8192, 65536, 65536, 32'd700, 32'd70, 16);
    foreach (bad_lengths[i]) digest_drop(bad_lengths[i], dropped_lengths[i], i % 2 == 1);
  endtask

  function automatic bit earlier_login_live(int conn);
    foreach (model.by_host[id]) begin
      isoe_task t;
      t = model.by_host[id];
      if (t.conn == conn && !t.rejected && (!model.conns[conn].enabled || t.login != model.conns[conn].login))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic start_sweep(input int conn);
    model.sweep_started(conn);
    sweep_written_at[conn] = cycle;
    apb_write(REG_SWEEP, conn);
  endtask

  // an enable while the connection's sweep runs is refused with no effect
  task automatic enable_in_sweep(input int conn);
    logic [31:0] value;
    apb_read(REG_SWEEP, value);
    if (!value[8]) fail("the sweep was over before the enable was tried");
    next_login(conn);
    window_write(TABLE_C, conn, model.conns[conn].row());
    apb_expect_error(1'b1, REG_CONN_CTRL, conn | 32'h100, "enable during the connection's sweep");
    apb_read(conn < 32 ? REG_CONN_ENABLE_LO : REG_CONN_ENABLE_HI, value);
    if (value[conn % 32]) fail("an enable refused during the sweep enabled the connection");
  endtask

  // an enable refused for a connection that is enabled or owes a sweep leaves the enable bits alone
  task automatic enable_refused(input int conn, input string what);
    apb_expect_error(1'b1, REG_CONN_CTRL, conn | 32'h100, what);
    check_enables();
  endtask

  task automatic finish_sweep(input int conn);
    logic [31:0] value;
    int polls;
    int waited;
    polls = 0;
    do begin
      apb_read(REG_IRQ_STATUS, value);
      polls++;
      if (polls > 400) fail($sformatf("sweep of conn %0d never done", conn));
    end while (!value[1] && !failed);
    apb_write(REG_IRQ_STATUS, 32'h2);
    waited = 0;
    while (earlier_login_live(conn) && waited < 8000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (earlier_login_live(conn)) fail($sformatf("tasks of conn %0d live after its sweep: %s", conn, model.owed()));
    model.sweep_done(conn);
  endtask

  // Fills the engine with tasks of a silent target: one more than fit is offered and must wait.
  task automatic fill_resources(input int conn, input int count, input int entries);
    int seen;
    int waited;
    next_login(conn);
    model.conns[conn].first_max_cmdsn = model.conns[conn].first_exp_cmdsn + 255;
    enable_connection(conn);
    target.conns[conn].silent = 1'b1;
    seen = target.commands_seen;
    for (int i = 0; i <= count; i++)
      submit(make_task(conn, (entries == 1) ? KIND_NONE : KIND_READ, 64 * entries, entries, 0), 0);
    waited = 0;
    while (cmd_queue.size() > 1 && waited < 8000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (cmd_queue.size() > 1)
      fail($sformatf("%0d of %0d commands with %0d SG entries each taken", count + 1 - cmd_queue.size(), count,
                     entries));
    wait_cycles(400);
    if (cmd_queue.size() != 1 || cmd_beat != 0)
      fail($sformatf("more than %0d commands with %0d SG entries each taken", count, entries));
    wait_commands_seen(seen + count, 4000);
    $display("%0d: %0d tasks with %0d SG entries each allocated at once", cycle, count, entries);
    disable_connection(conn);
    start_sweep(conn);
    finish_sweep(conn);
    wait_quiet("sweep of a full engine", 20000);
    check_errors(3'b000);
    target.conns[conn].silent = 1'b0;
  endtask

  // A SWEEP write right behind the enable of its connection is refused with no effect. Two APB
  // accesses reach the core at least seven core cycles apart at any clock ratio, because each
  // level of the handshake crosses a synchronizer, and an enable that meets no other row access
  // takes six. So the write normally finds the connection enabled, which is refused the same way.
  task automatic sweep_after_enable(input int conn);
    logic [31:0] status;
    int polls;
    next_login(conn);
    window_write(TABLE_C, conn, model.conns[conn].row());
    apb_write(REG_CONN_CTRL, conn | 32'h100);
    apb_expect_error(1'b1, REG_SWEEP, conn, "SWEEP write right behind the enable");
    polls = 0;
    do begin
      apb_read(REG_WIN_STATUS, status);
      polls++;
      if (polls > 50) fail($sformatf("enable of conn %0d never done", conn));
    end while (status[0] && !failed);
    model.enable(conn);
    target.login(conn);
    apb_check(REG_IRQ_STATUS, 32'h0, 32'h2, "IRQ_STATUS after a refused SWEEP write");
    check_enables();
    disable_connection(conn);
    sweep_connection(conn);
  endtask

  // Eight rounds in which a connection with 40 tasks, some sent and some pending, gets a sequence
  // error and is swept, with its R2Ts held in the engine by a TOE that takes nothing. Every other
  // round tries to enable the connection while its sweep runs.
  task automatic test_disable();
    int conn;
    int codes[3] = '{EXC_DATASN, EXC_R2TSN, EXC_STATSN};
    int skips[3] = '{12, 6, 5};
    longint unsigned sent;
    int waited;
    conn = 13;
    configure(conn, 1, 1, 1, 0, 512, 2048, 512, 32'd7, 32'd3, 30);

    for (int round = 0; round < 8; round++) begin
      next_login(conn);
      enable_connection(conn);
      target.conns[conn].data_in_min = 200;
      target.conns[conn].data_in_max = 700;
      target.conns[conn].status_in_data_percent = 50;
      target.conns[conn].r2t_burst = 1024;
      target.conns[conn].inject_code = codes[round % 3];
      target.conns[conn].inject_skip = skips[round % 3];

      // 30 commands sent inside the window and 10 pending, the answers held
      target.hold = 1'b1;
      sent = model.command_pdus;
      for (int i = 0; i < 40; i++)
        submit(make_task(conn, (i % 3 == 0) ? KIND_WRITE : ((i % 3 == 1) ? KIND_READ : KIND_NONE), random.range(300, 2500),
                         random.range(1, 6), 0), 0);
      waited = 0;
      while (model.command_pdus < sent + 30 && waited < 8000 && !failed) begin
        @(posedge clk);
        waited++;
      end
      if (model.command_pdus < sent + 30) fail($sformatf("%0d of 30 commands sent", model.command_pdus - sent));
      wait_cycles(100);

      // answers up to the bad PDU, with the TOE taking nothing so that R2Ts stay stored
      tx_ready_percent = 0;
      target.release_held();
      wait_engine_disable(conn);
      enable_refused(conn, "enable of a connection that owes a sweep");
      cpl_ready_percent = 20;
      start_sweep(conn);
      if (round % 2 == 1) enable_in_sweep(conn);
      wait_cycles(300);
      tx_ready_percent = 100;
      finish_sweep(conn);
      cpl_ready_percent = 100;
      wait_quiet("the swept connection", 20000);
      check_errors(3'b000);
      $display("%0d: round %0d: exception code %0d, sweep done, %0d completions so far", cycle, round, codes[round % 3],
               model.completions);
    end

    sweep_after_enable(conn);

    // every tag and SG entry is free again: 241 one-entry tasks, the most that the reserve of
    // 16 SG entries lets in, and then sixteen tasks of sixteen entries
    fill_resources(conn, 241, 1);
    fill_resources(conn, 16, 16);

    next_login(conn);
    model.conns[conn].first_max_cmdsn = model.conns[conn].first_exp_cmdsn + 29;
    enable_connection(conn);
    for (int i = 0; i < 8; i++) submit(make_task(conn, i % 3, 900, 4, 0), 0);
    wait_quiet("traffic after the fills", 20000);
    check_connection_row(conn);
  endtask

  // SWEEP of conn 3 while conn 5 takes a new command on the tag just past the scan's stop, whose
  // descriptor row still names conn 3. The scan stops at the tag below to post the abort of an
  // unanswered task, because the host leaves the status of the tag's last task in the completion
  // port, and it reaches the tag a fixed number of cycles after cpl_ready rises.
  //
  // The scan's read of the row is granted ahead of the new task's row write only if the descriptor
  // arbiter last granted the command manager and then grants the scheduler and the parser in the two
  // cycles after the header is taken. Conn 5 has a closed CmdSN window, so its second waiting command
  // appends behind the first with a link write, the last descriptor access before the new header. A
  // NOP-In opens the window, and the scheduler's first pop reads a descriptor, while a held SCSI
  // Response of conn 7 reads one in the parser. The new command must end with its own status, and
  // the unanswered task of conn 3 with one aborted completion. The three stimuli move together by a
  // cycle from round to round against the header, which is taken only on every other cycle.
  task automatic test_sweep_race();
    isoe_task waiting;
    isoe_task appended;
    isoe_task answered_late;
    isoe_task silent;
    isoe_task answered;
    isoe_task fresh;
    isoe_pdu response;
    bit [31:0] max_cmdsn;
    int seen;
    int waited;
    int ping_at;
    int response_at;
    int resume_at;
    configure(3, 0, 0, 1, 0, 512, 2048, 512, 32'd10, 32'd10, 64);
    configure(5, 0, 0, 1, 0, 512, 2048, 512, 32'd20, 32'd20, 0);
    configure(7, 0, 0, 1, 0, 512, 2048, 512, 32'd30, 32'd30, 64);
    next_login(5);
    next_login(7);
    enable_connection(5);
    enable_connection(7);
    max_cmdsn = model.conns[5].first_max_cmdsn;
    target.set_window(5, max_cmdsn, 1'b0);

    for (int round = 0; round < 12 && !failed; round++) begin
      next_login(3);
      enable_connection(3);

      // tags in order: a waiting command of conn 5, a task of conn 7 whose status is held, a task
      // of conn 3 left unanswered, and one whose status stays in the completion port
      waiting = make_task(5, KIND_NONE, 0, 1, 0);
      submit(waiting, 0);
      target.hold = 1'b1;
      seen = target.commands_seen;
      answered_late = make_task(7, KIND_NONE, 0, 1, 0);
      submit(answered_late, 0);
      wait_commands_seen(seen + 1, 4000);
      target.conns[3].silent = 1'b1;
      silent = make_task(3, KIND_NONE, 0, 1, 0);
      submit(silent, 0);
      wait_commands_seen(seen + 2, 4000);
      target.conns[3].silent = 1'b0;
      answered = make_task(3, KIND_NONE, 0, 1, 0);
      submit(answered, 0);
      wait_commands_seen(seen + 3, 4000);

      // a second command of conn 5 gets its tag now and its SG beat during the scan
      appended = make_task(5, KIND_NONE, 0, 1, 0);
      appended.beat_gap = 1 << 30;
      submit(appended, 0);
      waited = 0;
      while (!(cmd_beat == 1 && cmd_queue.size() != 0 && cmd_queue[0] == appended) && waited < 4000 && !failed) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 4000) fail("sweep race: the header of the second waiting command was not taken");

      // the status of conn 3 waits in the completion port, and the scan stops at the task below it
      response = target.held.pop_front();
      cpl_ready_percent = 0;
      target.release_held();
      waited = 0;
      while (!answered.cpl_offered && waited < 4000 && !failed) begin
        @(posedge clk);
        waited++;
      end
      if (!answered.cpl_offered) fail("the status of conn 3 was never offered");
      disable_connection(3);
      start_sweep(3);
      wait_cycles(100);
      appended.beat_gap = 0;
      wait_cycles(60);

      // the timed part, counted from one rising edge
      resume_at = 24 + round % 3;
      response_at = resume_at + 1;
      ping_at = resume_at - 21;
      fresh = make_task(5, KIND_NONE, 0, 1, 0);
      for (int step = 0; step <= 40 && !failed; step++) begin
        if (step == 27) submit(fresh, 0);
        if (step == ping_at) begin
          max_cmdsn += 3;
          target.set_window(5, max_cmdsn, 1'b1);
        end
        if (step == response_at) target.out.push_back(response);
        if (step == resume_at) cpl_ready_percent = 100;
        @(posedge clk);
      end

      finish_sweep(3);
      wait_quiet("commands of conn 5 and 7 during the sweep of conn 3", 8000);
      $display("%0d: round %0d: tags %0d, %0d, %0d and %0d, new task on tag %0d", cycle, round, waiting.tag,
               answered_late.tag, silent.tag, appended.tag, fresh.tag);
    end
    check_errors(3'b000);
    check_connection_row(5);
    check_connection_row(7);
  endtask

  // One round: SWEEP is last written with conn "previous", then conn "conn" is logged in with its
  // CmdSN window closed. Three reads are appended and held by the window, and the header of a fourth
  // with sixteen SG entries is taken before the queue manager pauses it. The connection is disabled
  // and swept, and the other eight beats come "pause" cycles after the SWEEP write. The scan must
  // wait for the append (check_abort_after_append) and then abort all four tasks, each once under
  // its own host command id.
  task automatic sweep_behind_open_command(input int previous, input int conn, input int pause, input bit login_previous);
    isoe_task reads[3];
    isoe_task open;
    int waited;

    // SWEEP last written with another connection
    if (login_previous) begin
      next_login(previous);
      enable_connection(previous);
      disable_connection(previous);
    end
    sweep_connection(previous);

    next_login(conn);
    model.conns[conn].first_max_cmdsn = model.conns[conn].first_exp_cmdsn - 1;
    enable_connection(conn);
    for (int i = 0; i < 3; i++) begin
      reads[i] = make_task(conn, KIND_READ, 512, 2, 0);
      submit(reads[i], 0);
    end
    waited = 0;
    while (cmd_queue.size() != 0 && waited < 2000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(50);
    if (cmd_queue.size() != 0) fail("sweep behind an open command: the three reads were not taken");

    // header of the fourth, then a pause between its beats
    open = make_task(conn, KIND_READ, 4096, 16, 0);
    open.beat_gap = 1 << 30;
    submit(open, 0);
    waited = 0;
    while (!(cmd_beat == 1 && cmd_queue.size() != 0 && cmd_queue[0] == open) && waited < 2000 && !failed) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) fail($sformatf("sweep behind an open command: the header of %s was not taken", open.name()));
    disable_connection(conn);
    start_sweep(conn);
    wait_cycles(pause);
    open.beat_gap = 0;
    finish_sweep(conn);
    wait_quiet("sweep behind an open command", 6000);
    foreach (reads[i])
      if (!reads[i].completed) fail($sformatf("sweep behind an open command: %s got no completion", reads[i].name()));
    if (!open.completed) fail($sformatf("sweep behind an open command: %s got no completion", open.name()));
    check_errors(3'b000);
    $display("%0d: sweep of conn %0d after one of conn %0d, %0d cycles between the SWEEP write and the rest of %s", cycle,
             conn, previous, pause, open.name());
  endtask

  task automatic test_sweep_open_command();
    int previous[6] = '{0, 0, 3, 63, 17, 40};
    int conns[6] = '{3, 3, 17, 1, 62, 41};
    int pauses[6] = '{200, 2000, 700, 2000, 200, 1200};
    foreach (conns[i]) configure(conns[i], 0, 0, 1, 0, 512, 2048, 512, 32'(100 * i + 10), 32'(100 * i + 20), 16);
    configure(0, 0, 0, 1, 0, 512, 2048, 512, 32'd900, 32'd90, 16);
    configure(63, 1, 1, 1, 0, 512, 2048, 512, 32'd630, 32'd63, 16);
    configure(40, 0, 0, 1, 0, 512, 2048, 512, 32'd400, 32'd40, 16);
    foreach (conns[i]) sweep_behind_open_command(previous[i], conns[i], pauses[i], previous[i] != 3 && previous[i] != 17);
  endtask

  // Reads on conn 0 whose Data-In all arrive back to back while the host takes no write, so they
  // wait in the parser and placement. CONN_CTRL then disables the connection and SWEEP is written
  // before the host takes writes again. Each PDU is placed with its data and status or dropped with
  // code 12, in stream order, and an aborted read carries exactly the bytes written to the host.
  // The PDU list gives each Data-In its read and length, and the last one of a read carries S.
  task automatic disable_behind_held_writes(input int owners[$], input int lengths[$]);
    isoe_task reads[$];
    isoe_pdu pdus[$];
    int ends[$];
    int totals[$];
    int datasn[$];
    bit placed[$];
    logic [31:0] value;
    string what;
    int seen;
    int waited;
    int taken;
    int dropped;

    // one read per owner, sized to its PDUs
    foreach (owners[k]) begin
      while (totals.size() <= owners[k]) totals.push_back(0);
      totals[owners[k]] += lengths[k];
    end
    next_login(0);
    enable_connection(0);
    target.conns[0].silent = 1'b1;
    seen = target.commands_seen;
    what = "Data-In";
    foreach (owners[k]) what = {what, $sformatf(" %0d", lengths[k])};
    what = {what, " bytes for reads of"};
    foreach (totals[i]) begin
      reads.push_back(make_task(0, KIND_READ, totals[i], 1, 0));
      submit(reads[i], 0);
      datasn.push_back(0);
      what = {what, $sformatf(" %0d", totals[i])};
    end
    what = {what, " bytes, disabled behind held host writes"};
    wait_commands_seen(seen + totals.size(), 4000);
    $display("%0d: %s", cycle, what);

    // every Data-In offered back to back, with the host write port closed
    wr_hold = 1'b1;
    wr_req_hold = 1'b1;
    foreach (owners[k]) begin
      int offset;
      bit status;
      offset = 0;
      status = 1'b1;
      for (int j = 0; j < k; j++) if (owners[j] == owners[k]) offset += lengths[j];
      for (int j = k + 1; j < owners.size(); j++) if (owners[j] == owners[k]) status = 1'b0;
      pdus.push_back(read_data_in(reads[owners[k]], datasn[owners[k]], offset, lengths[k], status));
      datasn[owners[k]]++;
      ends.push_back(offset + lengths[k]);
      rx_raw.push_back(pdus[k]);
    end
    waited = 0;
    while ((rx_busy || rx_raw.size() != 0) && waited < 2000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    taken = pdus.size() - rx_raw.size() - (rx_busy ? 1 : 0);
    wait_cycles(50);

    // disable and sweep, then let the host take writes
    disable_connection(0);
    start_sweep(0);
    wait_cycles(300);
    apb_read(REG_SWEEP, value);
    $display("%0d: %0d of %0d PDUs taken before the disable, SWEEP reads %08x with host writes held", cycle, taken,
             pdus.size(), value);
    wr_hold = 1'b0;
    wr_req_hold = 1'b0;
    finish_sweep(0);
    wait_quiet(what, 6000);

    // A PDU counts as placed when its read's bytes written reach its end. Placed PDUs come first
    // in stream order, and a read ends with its status only when its last PDU was placed.
    dropped = 0;
    foreach (pdus[k]) begin
      placed.push_back(reads[owners[k]].bytes_written >= ends[k]);
      if (!placed[k]) dropped++;
      if (k > 0 && placed[k] && !placed[k - 1])
        fail($sformatf("%s: PDU %0d was placed behind dropped PDU %0d", what, k, k - 1));
    end
    foreach (reads[i]) begin
      int expected_bytes;
      int last;
      expected_bytes = 0;
      last = -1;
      foreach (pdus[k]) if (owners[k] == i) begin
        if (placed[k]) expected_bytes = ends[k];
        last = k;
      end
      if (reads[i].bytes_written != expected_bytes)
        fail($sformatf("%s: %0d bytes of %s written, which ends inside a PDU", what, reads[i].bytes_written,
                       reads[i].name()));
      if (reads[i].ended_kind != (placed[last] ? KIND_STATUS : KIND_ABORTED))
        fail($sformatf("%s: %s ended with kind %0d after %0d of its %0d bytes were written", what, reads[i].name(),
                       reads[i].ended_kind, reads[i].bytes_written, reads[i].edtl));
      $display("%0d: %s ended with kind %0d, %0d of %0d bytes written", cycle, reads[i].name(), reads[i].ended_kind,
               reads[i].bytes_written, reads[i].edtl);
    end

    // ExpStatSN moved only for the statuses that were placed
    model.conns[0].exp_statsn = model.conns[0].first_statsn;
    foreach (reads[i]) if (reads[i].ended_kind == KIND_STATUS) model.conns[0].exp_statsn++;
    check_connection_row(0);

    // each dropped PDU counted once with code 12
    wait_cycles(100);
    apb_read(REG_ERR_RX, value);
    if (value != ((dropped == 0) ? 32'd0 : {8'd0, 8'(EXC_CONN_DISABLED), 16'(dropped)}))
      fail($sformatf("%s: ERR_RX reads %08x with %0d PDUs dropped", what, value, dropped));
    if (value != 0) begin
      apb_write(REG_ERR_RX, 32'd0);
      apb_write(REG_IRQ_STATUS, 32'h1);
    end
    check_errors(3'b000);
    target.conns[0].silent = 1'b0;
  endtask

  task automatic test_disable_held_writes();
    int fronts[3] = '{112, 160, 256};
    int owners[$];
    int lengths[$];
    configure(0, 0, 0, 1, 0, 8192, 65536, 65536, 32'd900, 32'd90, 16);

    // 256 and 16 bytes
    owners = '{0, 1};
    lengths = '{256, 16};
    disable_behind_held_writes(owners, lengths);

    // 93 bytes in two PDUs behind reads of three sizes, which moves where the two PDUs wait when
    // the enable bit falls
    foreach (fronts[i]) begin
      owners = '{0, 1, 1};
      lengths = '{fronts[i], 16, 77};
      disable_behind_held_writes(owners, lengths);
    end

    // two reads interleaved, with a short PDU in front
    owners = '{0, 1, 0};
    lengths = '{16, 256, 40};
    disable_behind_held_writes(owners, lengths);
  endtask

  // A read of 256 bytes whose Data-In the bench sends itself, with its SCSI Command sent. It waits
  // first for the tag of the task just completed to be freed, so that the read gets the lowest tag.
  task automatic bench_read(input int conn, output isoe_task t);
    int seen;
    wait_cycles(100);
    target.conns[conn].silent = 1'b1;
    seen = target.commands_seen;
    t = make_task(conn, KIND_READ, 256, 1, 0);
    submit(t, 0);
    wait_commands_seen(seen + 1, 4000);
    target.conns[conn].silent = 1'b0;
  endtask

  task automatic offer_and_pause(input isoe_pdu p, input int beats);
    int waited;
    rx_pause_pdu = p;
    rx_pause_at = 16 * beats;
    rx_raw.push_back(p);
    waited = 0;
    while (!(rx_busy && rx_pdu == p && rx_position == rx_pause_at) && waited < 2000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) fail($sformatf("open packet: the first %0d beats were not taken", beats));
  endtask

  task automatic resume_packet();
    int waited;
    rx_pause_at = -1;
    waited = 0;
    while (rx_busy && rx_pdu == rx_pause_pdu && waited < 2000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) fail("open packet: the rest of the packet was not taken");
    rx_pause_pdu = null;
  endtask

  task automatic log_in_with_digests(input int conn, input bit header_digest, input bit data_digest);
    model.conns[conn].header_digest = header_digest;
    model.conns[conn].data_digest = data_digest;
    next_login(conn);
    enable_connection(conn);
  endtask

  // a read of the next login, answered by the target, ends with its own data and status
  task automatic check_own_read(input isoe_task t, input string what);
    if (t.ended_kind != KIND_STATUS || t.bytes_written != t.edtl)
      fail($sformatf("%s: %s of the next login ended with kind %0d and %0d of its %0d bytes written", what, t.name(),
                     t.ended_kind, t.bytes_written, t.edtl));
  endtask

  // The TOE stops a read's Data-In after some beats, and the connection is disabled and swept while
  // the packet is open. The sweep must wait for its last beat. A packet stopped inside the BHS, or
  // ahead of its header digest, is judged after the disable and dropped with code 12. A whole BHS
  // without a header digest is judged while the connection is still enabled, so its data is placed
  // and the abort carries it. The connection comes in enabled and is left enabled by its next login,
  // which takes the digests given.
  task automatic sweep_behind_paused_packet(input int conn, input int beats, input bit next_header_digest,
                                            input bit next_data_digest);
    isoe_task first;
    isoe_task second;
    isoe_pdu p;
    longint unsigned beats_before;
    string what;
    bit placed;

    bench_read(conn, first);
    placed = beats >= 3 && !model.conns[conn].header_digest;
    p = read_data_in(first, 0, 0, 256, 1'b0);
    if (!placed) p.error = EXC_CONN_DISABLED;
    what = $sformatf("Data-In of %s stopped after %0d beats, header digest %0d, data digest %0d", first.name(), beats,
                     model.conns[conn].header_digest, model.conns[conn].data_digest);
    $display("%0d: %s", cycle, what);
    beats_before = model.write_beats;
    offer_and_pause(p, beats);

    // disable and sweep with the packet open
    disable_connection(conn);
    start_sweep(conn);
    for (int i = 0; i < 2; i++) begin
      wait_cycles(150);
      apb_check(REG_SWEEP, 32'h100 | conn, 32'h0000_013f, {what, ": SWEEP with the packet open"});
    end
    if (first.cpl_offered) fail($sformatf("%s: completion offered with the packet open", what));
    if (model.write_beats != beats_before) fail($sformatf("%s: host write beat taken with the packet open", what));

    // the last beat ends the wait
    resume_packet();
    finish_sweep(conn);
    apb_check(REG_SWEEP, conn, 32'h0000_013f, {what, ": SWEEP after the sweep"});
    wait_quiet(what, 4000);
    if (first.ended_kind != KIND_ABORTED || first.bytes_written != (placed ? first.edtl : 0))
      fail($sformatf("%s: the read ended with kind %0d and %0d bytes written, expected an abort with %0d", what,
                     first.ended_kind, first.bytes_written, placed ? first.edtl : 0));
    if (!placed && model.write_beats != beats_before)
      fail($sformatf("%s: %0d host write beats for a dropped PDU", what, model.write_beats - beats_before));
    check_errors(3'b000);

    log_in_with_digests(conn, next_header_digest, next_data_digest);
    second = make_task(conn, KIND_READ, 256, 1, 0);
    submit(second, 0);
    wait_quiet({what, ", next login"}, 4000);
    check_own_read(second, what);
    $display("%0d: %s %s, then tag %0d on the next login", cycle, placed ? "placed" : "dropped", what, second.tag);
  endtask

  // The Data-In of a swept read begins after the sweep's wait has ended, during its scan or after
  // it, while the connection is still disabled. It stops there until the next login has given a new
  // read the same tag, and must then be dropped with code 12 and leave the new read alone. To hold
  // the scan, the host takes no completion and four tasks on later tags wait for their aborts.
  task automatic packet_across_login(input int conn, input int beats, input bit in_scan, input bit next_header_digest,
                                     input bit next_data_digest);
    isoe_task first;
    isoe_task second;
    isoe_pdu p;
    logic [31:0] value;
    string what;
    int seen;
    int waited;

    bench_read(conn, first);
    if (in_scan) begin
      target.conns[conn].silent = 1'b1;
      seen = target.commands_seen;
      for (int i = 0; i < 4; i++) submit(make_task(conn, KIND_NONE, 0, 1, 0), 0);
      wait_commands_seen(seen + 4, 4000);
      target.conns[conn].silent = 1'b0;
    end
    p = read_data_in(first, 0, 0, 256, 1'b0);
    p.error = EXC_CONN_DISABLED;
    what = $sformatf("Data-In of %s begun %s, stopped after %0d beats, header digest %0d, data digest %0d", first.name(),
                     in_scan ? "during the scan" : "after the sweep", beats, model.conns[conn].header_digest,
                     model.conns[conn].data_digest);
    $display("%0d: %s", cycle, what);
    disable_connection(conn);

    // the packet begins once the wait is over
    if (in_scan) begin
      cpl_ready_percent = 0;
      start_sweep(conn);
      waited = 0;
      while (!(cpl_valid === 1'b1 && cpl_data[31:30] == KIND_ABORTED) && waited < 4000 && !failed) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 4000) fail($sformatf("%s: no abort offered", what));
      offer_and_pause(p, beats);
      apb_read(REG_SWEEP, value);
      if (!value[8]) fail($sformatf("%s: the scan was over before the packet began", what));
      cpl_ready_percent = 100;
      finish_sweep(conn);
    end else begin
      sweep_connection(conn);
      offer_and_pause(p, beats);
    end

    // next login, with the tag given again
    log_in_with_digests(conn, next_header_digest, next_data_digest);
    seen = target.commands_seen;
    second = make_task(conn, KIND_READ, 256, 1, 0);
    submit(second, 0);
    wait_commands_seen(seen + 1, 4000);
    if (second.tag != first.tag)
      fail($sformatf("%s: the next read got tag %0d, so the case does not reuse tag %0d", what, second.tag, first.tag));
    wait_cycles(100);
    resume_packet();
    wait_quiet({what, ", next login"}, 4000);
    if (first.ended_kind != KIND_ABORTED || first.bytes_written != 0)
      fail($sformatf("%s: the read ended with kind %0d and %0d bytes written", what, first.ended_kind,
                     first.bytes_written));
    check_own_read(second, what);
    check_errors(3'b000);
    check_connection_row(conn);
    $display("%0d: dropped %s, tag %0d on the next login", cycle, what, second.tag);
  endtask

  // Each round leaves conn 22 logged in with the digests of the next round.
  task automatic test_sweep_open_packet();
    int header_digests[9] = '{0, 0, 0, 0, 0, 1, 1, 0, 0};
    int data_digests[9] = '{1, 1, 1, 0, 0, 1, 1, 1, 0};
    int pauses[7] = '{1, 2, 3, 1, 3, 2, 3};
    configure(22, header_digests[0], data_digests[0], 1, 0, 8192, 65536, 65536, 32'd2200, 32'd220, 16);
    enable_connection(22);
    foreach (pauses[i]) sweep_behind_paused_packet(22, pauses[i], header_digests[i + 1], data_digests[i + 1]);
    packet_across_login(22, 1, 1'b1, header_digests[8], data_digests[8]);
    packet_across_login(22, 2, 1'b0, 1'b1, 1'b1);
  endtask

  // enable bit of one connection as CONN_ENABLE reads it
  task automatic read_enable(input int conn, output bit enabled);
    logic [31:0] value;
    apb_read(conn < 32 ? REG_CONN_ENABLE_LO : REG_CONN_ENABLE_HI, value);
    enabled = value[conn % 32];
  endtask

  // A task that the target answers must end, and otherwise the failure shows how the engine took it.
  task automatic expect_ended(input isoe_task t, input int limit, input string what);
    logic [31:0] errors;
    bit enabled;
    int waited;
    waited = 0;
    while (!t.completed && waited < limit && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (t.completed || failed) return;
    apb_read(REG_ERR_RX, errors);
    read_enable(t.conn, enabled);
    fail($sformatf("%s: %s got no completion in %0d cycles, ERR_RX reads %08x and the enable bit %0d", what, t.name(),
                   limit, errors, enabled));
  endtask

  // The old login's last NOP-In begins after the sweep and stops before its last beat. The next
  // login is enabled meanwhile with ExpStatSN 1000 higher, and its own NOP-In follows the held beat
  // at once. That one reaches the row reads while the dropped one still waits in the header or check
  // stage, and must be judged against the new row, not the rows read for the old packet.
  task automatic ping_across_login(input int conn, input bit header_digest);
    isoe_pdu stale;
    logic [31:0] errors;
    bit enabled;
    string what;
    longint unsigned answers;
    int waited;

    what = $sformatf("NOP-In of conn %0d behind one of its old login, header digest %0d, then %0d", conn,
                     model.conns[conn].header_digest, header_digest);
    $display("%0d: %s", cycle, what);
    disable_connection(conn);
    sweep_connection(conn);
    check_errors(3'b000);

    // last NOP-In of the old login, held before its last beat
    stale = target.new_pdu(conn, OP_NOP_IN, RESERVED_TAG);
    stale.set(8, 32'h0000_0009);
    stale.set(12, 32'(conn));
    stale.set(20, 32'h0700_0000 | conn);
    stale.set(24, target.conns[conn].statsn);
    stale.error = EXC_CONN_DISABLED;
    offer_and_pause(stale, 2);

    // next login, then its ping right behind the held packet
    log_in_with_digests(conn, header_digest, 1'b0);
    answers = model.nop_out_pdus;
    target.ping(conn, 32'h0800_0000 | conn, {32'd8, 32'(conn)});
    resume_packet();

    waited = 0;
    while (model.nop_out_pdus == answers && waited < 2000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (model.nop_out_pdus == answers) begin
      apb_read(REG_ERR_RX, errors);
      read_enable(conn, enabled);
      fail($sformatf("%s: no NOP-Out for the new login's NOP-In after 2000 cycles, ERR_RX reads %08x and the enable bit %0d",
                     what, errors, enabled));
    end
    wait_quiet(what, 4000);
    check_errors(3'b000);
    check_enables();
    check_connection_row(conn);
  endtask

  // Each round logs conn 9 in again, with a header digest from the list.
  task automatic test_ping_across_login();
    bit header_digests[3] = '{0, 1, 0};
    configure(9, 0, 0, 1, 0, 512, 4096, 1024, 32'd100, 32'd1000, 16);
    enable_connection(9);
    foreach (header_digests[i]) ping_across_login(9, header_digests[i]);
  endtask

  // A read is swept, and its status, a Data-In with S and no data, begins on the disabled connection
  // and stops inside its BHS. The next login's first read gets the tag again, and the target answers
  // it with one Data-In with S, which follows the held packet at once. The stale status must be
  // dropped with code 12 and the new read end with its own data and status.
  task automatic status_across_login(input int conn, input bit digests);
    isoe_task first;
    isoe_task second;
    isoe_pdu stale;
    string what;
    int seen;

    bench_read(conn, first);
    what = $sformatf("status of %s behind the next login, digests %0d, then %0d", first.name(),
                     model.conns[conn].header_digest, digests);
    $display("%0d: %s", cycle, what);
    disable_connection(conn);
    sweep_connection(conn);
    stale = read_data_in(first, 0, 0, 0, 1'b1);
    stale.error = EXC_CONN_DISABLED;
    offer_and_pause(stale, 2);

    // The next login carries on with the old ExpStatSN, so the stale status and the new one both fit
    // the row and only the generation tells them apart.
    model.conns[conn].first_statsn = model.conns[conn].exp_statsn;
    model.conns[conn].header_digest = digests;
    model.conns[conn].data_digest = digests;
    enable_connection(conn);
    target.conns[conn].status_in_data_percent = 100;
    target.conns[conn].data_in_min = first.edtl;
    target.conns[conn].data_in_max = first.edtl;
    seen = target.commands_seen;
    second = make_task(conn, KIND_READ, first.edtl, 2, 0);
    submit(second, 0);
    wait_commands_seen(seen + 1, 4000);
    if (second.tag != first.tag)
      fail($sformatf("%s: the next read got tag %0d, so the case does not reuse tag %0d", what, second.tag, first.tag));
    wait_cycles(50);
    resume_packet();

    expect_ended(second, 3000, what);
    wait_quiet(what, 4000);
    check_own_read(second, what);
    if (first.ended_kind != KIND_ABORTED || first.bytes_written != 0)
      fail($sformatf("%s: the swept read ended with kind %0d and %0d bytes written", what, first.ended_kind,
                     first.bytes_written));
    check_errors(3'b000);
    check_enables();
    check_connection_row(conn);
    target.conns[conn].status_in_data_percent = 0;
  endtask

  // Each round logs conn 11 in again, with both digests on or off as listed.
  task automatic test_status_across_login();
    bit digests[3] = '{0, 1, 0};
    configure(11, 0, 0, 1, 0, 8192, 65536, 65536, 32'd110, 32'd1100, 16);
    enable_connection(11);
    foreach (digests[i]) status_across_login(11, digests[i]);
  endtask

  // Write W on conn 24 is asked for 16 KB in two R2Ts over 6 KB of SG entries. Its first burst runs
  // into the end of the list while the second R2T waits in the parser's header stage, behind Data-In
  // of a read on conn 25 that wait in placement and the check stage for held host writes. The
  // transmit exception disables conn 24 and frees W's tag, and a command on conn 26 gets the tag.
  // The target's SCSI Response for it follows the waiting R2T, so it reaches the descriptor read
  // while that R2T, with the same tag, still holds the row of W. The R2T must be dropped with code
  // 12 and the response judged against the tag's new row.
  task automatic test_tag_behind_r2t();
    isoe_task victim;
    isoe_task reader;
    isoe_task next;
    isoe_pdu r2ts[$];
    isoe_pdu data_ins[$];
    isoe_pdu response;
    string what;
    int seen;
    configure(24, 0, 0, 1, 0, 256, 8192, 256, 32'd40, 32'd400, 16);
    configure(25, 0, 0, 1, 0, 8192, 65536, 65536, 32'd50, 32'd500, 16);
    configure(26, 0, 0, 1, 0, 256, 1024, 256, 32'd60, 32'd600, 16);
    for (int conn = 24; conn <= 26; conn++) enable_connection(conn);
    target.conns[24].r2t_burst = 8192;
    target.conns[25].data_in_min = 64;
    target.conns[25].data_in_max = 64;

    // W first, so that its tag is the lowest free one once it ends
    target.hold = 1'b1;
    seen = target.commands_seen;
    victim = even_task(24, KIND_WRITE, 3, 2048);
    victim.edtl = 16384;
    submit(victim, 0);
    wait_commands_seen(seen + 1, 4000);
    reader = make_task(25, KIND_READ, 192, 1, 0);
    submit(reader, 0);
    wait_commands_seen(seen + 2, 4000);
    foreach (target.held[i])
      if (target.held[i].opcode() == OP_R2T) r2ts.push_back(target.held[i]);
      else if (target.held[i].opcode() == OP_DATA_IN) data_ins.push_back(target.held[i]);
      else response = target.held[i];
    target.held.delete();
    if (r2ts.size() != 2 || data_ins.size() != 3 || response == null)
      fail($sformatf("%0d R2Ts and %0d Data-In held, expected 2 and 3 and a SCSI Response", r2ts.size(), data_ins.size()));
    what = $sformatf("SCSI Response on the tag of %s behind its R2T", victim.name());
    $display("%0d: %s", cycle, what);

    // the first burst stops in the transmit stream
    tx_ready_percent = 0;
    target.out.push_back(r2ts[0]);
    wait_cycles(200);

    // the second R2T waits behind the read's Data-In
    wr_hold = 1'b1;
    foreach (data_ins[i]) target.out.push_back(data_ins[i]);
    r2ts[1].error = EXC_CONN_DISABLED;
    target.out.push_back(r2ts[1]);
    wait_quiet_rx("second R2T behind held host writes", 2000);

    // the burst runs on to the list end, and the transmit exception frees the tag
    tx_ready_percent = 100;
    wait_ended(victim, 6000, what);
    wait_engine_disable(24);
    if (reader.completed) fail($sformatf("%s: the read completed with its host writes held", what));

    // a command on conn 26 takes the tag, and the target answers it at once
    target.hold = 1'b0;
    next = make_task(26, KIND_NONE, 0, 1, 0);
    submit(next, 0);
    wait_commands_seen(seen + 3, 4000);
    if (next.tag != victim.tag)
      fail($sformatf("%s: %s got another tag, so the case does not reuse tag %0d", what, next.name(), victim.tag));
    wait_cycles(100);
    if (next.completed) fail($sformatf("%s: %s completed with the host writes held", what, next.name()));

    wr_hold = 1'b0;
    expect_ended(next, 3000, what);
    target.out.push_back(response);
    wait_quiet(what, 4000);
    if (next.ended_kind != KIND_STATUS)
      fail($sformatf("%s: %s ended with kind %0d", what, next.name(), next.ended_kind));
    sweep_connection(24);
    check_errors(3'b000);
    check_enables();
    check_connection_row(25);
    check_connection_row(26);
  endtask

  task automatic wait_header_taken(input isoe_task t);
    int waited;
    waited = 0;
    while (!(cmd_beat == 1 && cmd_queue.size() != 0 && cmd_queue[0] == t) && waited < 4000 && !failed) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 4000) fail("core reset run: the header beat was not taken");
  endtask

  task automatic test_open_transfers();
    isoe_task t;
    isoe_task next;
    int waited;
    configure(0, 1, 1, 1, 0, 512, 4096, 1024, 32'd10, 32'd20, 32);
    enable_connection(0);
    target.conns[0].data_in_min = 100;
    target.conns[0].data_in_max = 300;

    // a core reset clears the sweep that a disabled connection owes
    disable_connection(0);
    enable_refused(0, "enable of a connection that owes a sweep");
    pulse_core_reset(4);
    next_login(0);
    enable_connection(0);
    keep_commands_at_reset = 1'b1;

    // reset after the first of three beats: offered again from its header as the port opens, and
    // rejected because no connection is enabled
    t = make_task(0, KIND_READ, 600, 4, 0);
    t.beat_gap = 40;
    submit(t, 0);
    wait_header_taken(t);
    pulse_core_reset(6);
    wait_quiet("command restarted after a core reset", 4000);
    check_errors(3'b000);

    // the same, held until a new login, then run to good status with a command behind it
    next_login(0);
    enable_connection(0);
    t = make_task(0, KIND_READ, 600, 4, 0);
    t.beat_gap = 40;
    next = make_task(0, KIND_WRITE, 500, 3, 0);
    submit(t, 0);
    submit(next, 0);
    wait_header_taken(t);
    cmd_hold = 1'b1;
    pulse_core_reset(6);
    if (cmd_queue.size() != 2 || cmd_queue[0] != t || cmd_beat != 0)
      fail("core reset run: the open command was not restarted at its header");
    next_login(0);
    enable_connection(0);
    cmd_hold = 1'b0;
    wait_quiet("restarted command after a new login", 8000);
    check_errors(3'b000);

    // a 256-byte host write cut after 4 of its 16 beats; the host drops it with the flush
    target.conns[0].data_in_min = 256;
    target.conns[0].data_in_max = 256;
    target.conns[0].status_in_data_percent = 0;
    t = make_task(0, KIND_READ, 256, 1, 0);
    t.sg_address[0] = t.sg_address[0] & ~64'hf;
    wr_hold = 1'b1;
    submit(t, 0);
    waited = 0;
    while (!(model.writes.size() != 0 && model.writes[0].requested) && waited < 4000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (model.writes.size() == 0 || model.writes[0].length != 256) fail("core reset run: no 256-byte host write request taken");
    wr_beat_budget = 4;
    wr_hold = 1'b0;
    waited = 0;
    while (model.writes[0].beats_done < 4 && waited < 400 && !failed) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    if (model.writes[0].beats_done != 4 || dma_wr_valid !== 1'b1)
      fail("core reset run: the host write did not stop after 4 beats with the fifth offered");
    $display("%0d: core reset with a 256-byte host write at beat 4 of 16", cycle);
    pulse_core_reset(6);
    wr_beat_budget = -1;

    // the next Data-In land at their own addresses
    next_login(0);
    enable_connection(0);
    target.conns[0].data_in_min = 100;
    target.conns[0].data_in_max = 400;
    for (int i = 0; i < 6; i++) submit(make_task(0, KIND_READ, random.range(200, 1000), random.range(1, 4), 0), 0);
    wait_quiet("Data-In after the cut host write", 20000);
    check_errors(3'b000);
    check_connection_row(0);
  endtask

  // Two 64 KB reads, each over sixteen 4 KB SG entries, answered by 512-byte Data-In PDUs of the two
  // tasks in turn. The figure leaves out the first and last 32 PDUs.
  task automatic test_sg_resume_rx();
    real rx_rate;
    int seen;
    int first;
    int last;
    int beats;
    int gap;
    configure(15, 1, 1, 1, 0, 8192, 65536, 65536, 32'd40, 32'd400, 16);
    enable_connection(15);
    rd_latency_min = 4;
    rd_latency_max = 4;

    // 36 beats a PDU with both digests
    target.conns[15].data_in_min = 512;
    target.conns[15].data_in_max = 512;
    target.conns[15].status_in_data_percent = 100;
    target.hold = 1'b1;
    seen = target.commands_seen;
    submit(even_task(15, KIND_READ, 16, 4096), 0);
    submit(even_task(15, KIND_READ, 16, 4096), 0);
    wait_commands_seen(seen + 2, 4000);
    interleave_held();
    rx_header_cycles.delete();
    rx_header_beats.delete();
    measure_rx = 1'b1;
    target.release_held();
    wait_quiet("two interleaved 64 KB reads", 40000);
    measure_rx = 1'b0;
    if (rx_header_cycles.size() != 256) fail($sformatf("%0d Data-In PDUs, expected 256", rx_header_cycles.size()));
    first = 32;
    last = rx_header_cycles.size() - 32;
    beats = 0;
    gap = 0;
    for (int i = first; i < last; i++) begin
      beats += rx_header_beats[i];
      if (int'(rx_header_cycles[i + 1] - rx_header_cycles[i]) - rx_header_beats[i] > gap)
        gap = int'(rx_header_cycles[i + 1] - rx_header_cycles[i]) - rx_header_beats[i];
    end
    rx_rate = real'(beats) / real'(rx_header_cycles[last] - rx_header_cycles[first]);
    $display("%0d: longest pause between Data-In PDUs %0d cycles", cycle, gap);
    $display("FIGURE rx_beats_per_cycle %0.3f", rx_rate);
    if (rx_rate < 0.98) miss($sformatf("receive took %0.3f beats a cycle at interleaved SG offsets", rx_rate));
    check_connection_row(15);
  endtask

  // Two 64 KB writes over sixteen 4 KB SG entries, an R2T of 4 KB at each entry and Data-Out PDUs
  // of 512 bytes of the two tasks in turn. The figure times the Data-Out PDUs from 32 KB on.
  task automatic test_sg_resume_tx();
    real tx_rate;
    int seen;
    int beats;
    int gap;
    configure(16, 1, 1, 1, 0, 512, 65536, 65536, 32'd80, 32'd800, 16);
    enable_connection(16);
    rd_latency_min = 4;
    rd_latency_max = 4;

    target.conns[16].r2t_burst = 4096;
    target.hold = 1'b1;
    seen = target.commands_seen;
    submit(even_task(16, KIND_WRITE, 16, 4096), 0);
    submit(even_task(16, KIND_WRITE, 16, 4096), 0);
    wait_commands_seen(seen + 2, 4000);
    interleave_held();
    timed_start.delete();
    timed_end.delete();
    timed_beats.delete();
    timed_offset = 32768;
    target.release_held();
    wait_quiet("two interleaved 64 KB writes", 40000);
    timed_offset = -1;
    if (timed_beats.size() != 128) fail($sformatf("%0d Data-Out PDUs from 32 KB on, expected 128", timed_beats.size()));
    beats = 0;
    gap = 0;
    foreach (timed_beats[i]) begin
      beats += timed_beats[i];
      if (i != 0 && int'(timed_start[i] - timed_end[i - 1]) - 1 > gap) gap = int'(timed_start[i] - timed_end[i - 1]) - 1;
    end
    tx_rate = real'(beats) / real'(timed_end[timed_end.size() - 1] - timed_start[0] + 1);
    $display("%0d: longest pause between Data-Out PDUs %0d cycles", cycle, gap);
    $display("FIGURE tx_beats_per_cycle %0.3f", tx_rate);
    if (tx_rate < 0.98) miss($sformatf("transmit sent %0.3f beats a cycle at high SG offsets", tx_rate));
    check_connection_row(16);
  endtask

  // Six writes of 80 bytes whose 60 R2Ts each ask for one 8-byte Data-Out PDU, 64 bytes with both
  // digests. No rate is specified for R2Ts on tcp_rx_, so the TOE takes nothing until every R2T is
  // stored, and from then on tcp_tx_tready stays high. The mean time between Data-Out headers leaves
  // out the first ten, whose PDUs were built meanwhile, and it must stay within 16/BUILDERS cycles.
  task automatic r2t_rate_case(input int builders, input int spread, input int latency);
    real mean;
    real bar;
    int seen;
    string where;
    rd_latency_min = latency;
    rd_latency_max = latency;
    target.hold = 1'b1;
    seen = target.commands_seen;
    for (int i = 0; i < 6; i++) submit(make_task(24 + i % spread, KIND_WRITE, 80, 1, 0), 0);
    wait_commands_seen(seen + 6, 4000);
    if (target.held.size() != 60) fail($sformatf("%0d R2Ts held for six writes, expected 60", target.held.size()));

    // R2T table filled, then the TOE runs
    tx_ready_percent = 0;
    target.release_held();
    wait_quiet_rx("60 one-PDU R2Ts", 4000);
    wait_cycles(50);
    tx_header_cycles.delete();
    measure_tx = 1'b1;
    tx_ready_percent = 100;
    wait_quiet("Data-Out PDUs of 60 one-PDU R2Ts", 8000);
    measure_tx = 1'b0;
    if (tx_header_cycles.size() != 60) fail($sformatf("%0d Data-Out PDUs measured, expected 60", tx_header_cycles.size()));

    mean = real'(tx_header_cycles[59] - tx_header_cycles[10]) / 49.0;
    bar = 16.0 / real'(builders);
    where = $sformatf("BUILDERS = %0d, six writes on conn 24", builders);
    if (spread != 1) where = {where, $sformatf(" to %0d", 23 + spread)};
    where = {where, $sformatf(", host read latency %0d", latency)};
    $display("%0d: %s: a Data-Out header every %0.2f cycles, bar %0.2f", cycle, where, mean, bar);
    if (mean > bar) miss($sformatf("%s: a Data-Out header every %0.2f cycles, above 16/BUILDERS = %0.2f", where, mean, bar));
  endtask

  // The runner builds the design with a builder count and names it in +builders.
  task automatic test_r2t_rate();
    int spreads[2] = '{1, 3};
    int latencies[3] = '{0, 1, 6};
    int builders;
    if (!$value$plusargs("builders=%d", builders) || builders < 1 || builders > 3)
      fail("the r2t_rate run needs +builders=N, the builder count that the design was built with");
    for (int conn = 24; conn <= 26; conn++) configure(conn, 1, 1, 1, 0, 8192, 65536, 65536, 32'(1000 * conn), 32'(100 * conn), 32);
    foreach (spreads[k]) begin
      for (int conn = 24; conn < 24 + spreads[k]; conn++) begin
        next_login(conn);
        enable_connection(conn);
        target.conns[conn].r2t_burst = 8;
        target.conns[conn].r2t_all_at_once = 1'b1;
      end
      foreach (latencies[i]) r2t_rate_case(builders, spreads[k], latencies[i]);
      for (int conn = 24; conn < 24 + spreads[k]; conn++) check_connection_row(conn);
      log_out("one-PDU R2Ts");
    end
  endtask

  // a write over one long SG entry and a short one behind it, with data only where its R2T reads
  function automatic isoe_task long_entry_task(int conn, int entry_length, int offset, int length);
    isoe_task t;
    int tail;
    longint unsigned address;
    t = make_task(conn, KIND_NONE, 0, 1, 0);
    t.write = 1'b1;
    t.edtl = offset + length;
    t.sg_address.delete();
    t.sg_length.delete();
    tail = offset + length - entry_length;

    address = next_buffer + longint'(random.range(0, 15));
    next_buffer += (longint'(entry_length) + 96) / 64 * 64;
    t.sg_address.push_back(address);
    t.sg_length.push_back(entry_length);
    for (int k = offset; k < entry_length; k++) memory.write(address + longint'(k), byte'(random.next()));

    address = next_buffer + longint'(random.range(0, 15));
    next_buffer += longint'((tail + 32 + 96) / 64 * 64);
    t.sg_address.push_back(address);
    t.sg_length.push_back(tail + 32);
    for (int k = 0; k < tail; k++) memory.write(address + longint'(k), byte'(random.next()));
    return t;
  endfunction

  // Each case is a pair of writes whose one R2T starts a few hundred bytes before the end of a first
  // SG entry of 0x1800_0020 to 0x6800_0100 bytes and runs on into the second entry. The builder seeks
  // into the first entry and takes the bytes left there from a 32-bit subtraction (entry length minus
  // offset), so a wrong borrow into bits 27 to 30 moves the host read split by 2^27 bytes or more. The
  // two R2Ts are released together, which gives one job to each builder. The cases set and clear bit
  // 27 of the entry length, borrow through the high bits or not, and leave a different segment length
  // in the builders before each seek.
  task automatic test_long_sg_entry();
    int entry_lengths[6] = '{32'h2800_0100, 32'h2800_0040, 32'h4000_0080, 32'h3000_00c0, 32'h1800_0020, 32'h6800_0100};
    int left[6] = '{256, 320, 256, 64, 96, 200};
    int lengths[6] = '{512, 700, 384, 1000, 200, 520};
    int seen;
    configure(21, 1, 1, 1, 0, 1024, 4096, 1024, 32'd9000, 32'd900, 16);
    enable_connection(21);
    target.conns[21].r2t_burst = 4096;
    foreach (entry_lengths[i]) begin
      int offset;
      offset = entry_lengths[i] - left[i];
      target.conns[21].solicit_from = offset;
      target.hold = 1'b1;
      seen = target.commands_seen;
      for (int k = 0; k < 2; k++) submit(long_entry_task(21, entry_lengths[i], offset, lengths[i]), 0);
      wait_commands_seen(seen + 2, 4000);
      target.release_held();
      wait_quiet($sformatf("R2T of %0d bytes at offset %h of a %h-byte SG entry", lengths[i], offset, entry_lengths[i]),
                 6000);
    end
    target.conns[21].solicit_from = 0;
    check_connection_row(21);
  endtask

  // traffic open on every stream, for a reset to land in
  task automatic wait_traffic_open();
    int waited;
    waited = 0;
    while (!(tx_open && rx_busy && rx_position != 0) && waited < 20000 && !failed) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) fail("no cycle with a transmit and a receive packet open");
  endtask

  task automatic async_traffic();
    for (int i = 0; i < 16; i++)
      submit(make_task(i % 2, (i % 3 == 0) ? KIND_READ : KIND_WRITE, 1500, random.range(1, 8), 0), 0);
  endtask

  // two connections under backpressure
  task automatic async_setup();
    configure(0, 1, 1, 1, 0, 512, 4096, 1024, 32'd10, 32'd20, 32);
    configure(1, 0, 0, 0, 1, 256, 1024, 512, 32'd50, 32'd60, 32);
    enable_connection(0);
    enable_connection(1);
    for (int i = 0; i < 2; i++) begin
      target.conns[i].data_in_min = 100;
      target.conns[i].data_in_max = 500;
    end
    tx_ready_percent = 70;
    rx_valid_percent = 80;
    wr_ready_percent = 70;
    cpl_ready_percent = 70;
  endtask

  // rst_n asserted 300 ps after a clk edge and 20 ps before one, while traffic runs
  task automatic test_async_core_reset();
    async_setup();
    async_traffic();
    wait_traffic_open();
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    wait_core_up();
    for (int i = 0; i < 2; i++) begin
      next_login(i);
      enable_connection(i);
    end

    async_traffic();
    wait_traffic_open();
    @(posedge clk);
    #(period_ns - 0.02);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(period_ns - 0.02);
    rst_n = 1'b1;
    wait_core_up();
    for (int i = 0; i < 2; i++) begin
      next_login(i);
      enable_connection(i);
    end

    async_traffic();
    wait_quiet("traffic after the core resets", 30000);
    for (int i = 0; i < 2; i++) check_connection_row(i);
  endtask

  // presetn asserted 300 ps after a pclk edge with an access open, while traffic runs
  task automatic test_async_apb_reset();
    int ticket;
    async_setup();
    async_traffic();
    wait_traffic_open();
    ticket = apb_post(1'b0, REG_ERR_TX, 32'd0);
    wait (apb_psel && apb_penable);
    @(posedge pclk);
    #0.3;
    presetn = 1'b0;
    apb_collect(ticket);
    repeat (3) @(posedge pclk);
    #0.3;
    presetn = 1'b1;
    apb_write(REG_IRQ_ENABLE, 32'h3);
    wait_quiet("traffic across the APB reset", 30000);
    for (int i = 0; i < 2; i++) check_connection_row(i);
  endtask

  // A write of two PDUs, a core reset, then one read alone. Both tasks take the first free tag, so
  // the read reuses the tag of the Data-Out that was the last PDU before the reset, and no later PDU
  // follows it on tcp_tx_. The read must still get its completion.
  task automatic test_tag_after_reset();
    isoe_task t;
    longint unsigned commands;
    longint unsigned data_outs;
    longint unsigned nop_outs;

    pulse_core_reset(4);
    configure(2, 0, 0, 1, 0, 1024, 4096, 1024, 32'd500, 32'd600, 16);
    enable_connection(2);
    commands = model.command_pdus;
    data_outs = model.data_out_pdus;
    nop_outs = model.nop_out_pdus;
    t = make_task(2, KIND_WRITE, 512, 1, 0);
    submit(t, 0);
    wait_quiet("write before the core reset", 4000);
    if (model.command_pdus - commands != 1 || model.data_out_pdus - data_outs != 1 || model.nop_out_pdus != nop_outs)
      fail($sformatf("%s left as %0d commands, %0d Data-Out and %0d NOP-Out PDUs, expected one command and one Data-Out",
                     t.name(), model.command_pdus - commands, model.data_out_pdus - data_outs,
                     model.nop_out_pdus - nop_outs));

    pulse_core_reset(4);
    next_login(2);
    enable_connection(2);
    t = make_task(2, KIND_READ, 256, 1, 0);
    submit(t, 0);
    wait_quiet("read alone after the core reset", 4000);
    if (!failed) $display("%0d: %s completed after the core reset", cycle, t.name());
    check_connection_row(2);
  endtask

  // run selection: each run is its own process, which keeps every generated coroutine small
  bit run_go = 1'b0;
  bit run_done = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    memory = new();
    model = new(memory);
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    target = new(model, random);
    rx_pdu = new();
    crc32c_self_test();
    if (!(test_name inside {"workload", "read_sg", "write_r2t", "core_reset", "apb_reset", "errors", "nop",
                            "back_to_back", "cmdsn_window", "sweep", "random", "r2t_rate"}))
      fail($sformatf("unknown run %s", test_name));
    port_defaults();
    bring_up();
    edge_check = 1'b1;
    run_go = 1'b1;
    wait (run_done || failed);
    log_out("end of run");
    fail_on_misses();
    if (!failed) begin
      $display("%0d: %s: %0d commands, %0d Data-Out (%0d after their task's completion), %0d NOP-Out, %0d completions, %0d host write beats",
               cycle, test_name, model.command_pdus, model.data_out_pdus, model.late_data_out_pdus, model.nop_out_pdus,
               model.completions, model.write_beats);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      begin_phase("workload");
      test_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "read_sg") begin
      begin_phase("read_sg");
      test_read_sg();
      next_phase("sg_resume_rx");
      test_sg_resume_rx();
      next_phase("sg_resume_tx");
      test_sg_resume_tx();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "write_r2t") begin
      begin_phase("write_r2t");
      test_write_r2t();
      next_phase("r2t_window");
      test_r2t_window();
      next_phase("early_status");
      test_early_status();
      next_phase("status_behind_burst");
      test_status_behind_burst();
      next_phase("long_sg_entry");
      test_long_sg_entry();
      next_phase("tag_behind_r2t");
      test_tag_behind_r2t();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "core_reset") begin
      begin_phase("core_reset");
      test_core_reset();
      next_phase("open_transfers");
      test_open_transfers();
      next_phase("async_reset");
      test_async_core_reset();
      next_phase("tag_after_reset");
      test_tag_after_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "apb_reset") begin
      begin_phase("apb_reset");
      test_apb_reset();
      next_phase("async_reset");
      test_async_apb_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "errors") begin
      begin_phase("errors");
      test_errors();
      next_phase("digest_status");
      test_digest_status();
      next_phase("error_free");
      test_error_free();
      next_phase("late_data_out");
      test_late_data_out();
      next_phase("stale_exception");
      test_stale_exception();
      next_phase("give_way_stale");
      test_give_way_stale();
      next_phase("generation_wrap");
      test_generation_wrap();
      next_phase("digest_behind_response");
      test_digest_behind_response();
      next_phase("digest_drop");
      test_digest_drop();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "nop") begin
      begin_phase("nop");
      test_nop();
      next_phase("row_read_wait");
      test_row_read_wait();
      next_phase("ping_across_login");
      test_ping_across_login();
      next_phase("status_across_login");
      test_status_across_login();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "back_to_back") begin
      begin_phase("back_to_back");
      test_back_to_back();
      next_phase("receive_with_commands");
      test_receive_with_commands();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "cmdsn_window") begin
      begin_phase("cmdsn_window");
      test_cmdsn_window();
      next_phase("descriptor_contention");
      test_descriptor_contention();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "sweep") begin
      begin_phase("sweep");
      test_sweep();
      next_phase("disable");
      test_disable();
      next_phase("sweep_race");
      test_sweep_race();
      next_phase("sweep_open_command");
      test_sweep_open_command();
      next_phase("disable_held_writes");
      test_disable_held_writes();
      next_phase("sweep_open_packet");
      test_sweep_open_packet();
      run_done = 1'b1;
    end
  end

  // not among the sign-off runs, since it needs a builder count (make bench-builders)
  initial begin
    wait (run_go);
    if (test_name == "r2t_rate") begin
      begin_phase("r2t_rate");
      test_r2t_rate();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "random") begin
      begin_phase("random");
      test_random();
      run_done = 1'b1;
    end
  end

endmodule

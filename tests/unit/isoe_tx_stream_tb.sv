// Unit testbench of isoe_tx_stream against a reference packet builder
module isoe_tx_stream_tb;

  import "DPI-C" function void exit(input int status);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;
  localparam int SEG_DEPTH = 8;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;

  logic         pdu_valid = 1'b0;
  logic         pdu_ready;
  logic [383:0] pdu_header = '0;
  logic [5:0]   pdu_conn = '0;
  logic         pdu_hdigest = 1'b0;
  logic         pdu_ddigest = 1'b0;
  logic [23:0]  pdu_data_len = '0;
  logic         seg_valid = 1'b0;
  logic         seg_ready;
  logic [23:0]  seg_len = '0;
  logic         dma_rd_valid = 1'b0;
  logic         dma_rd_ready;
  logic [127:0] dma_rd_data = '0;
  logic         dma_rd_last = 1'b0;
  logic         tcp_tx_tvalid;
  logic         tcp_tx_tready = 1'b0;
  logic [127:0] tcp_tx_tdata;
  logic [15:0]  tcp_tx_tkeep;
  logic         tcp_tx_tlast;
  logic [5:0]   tcp_tx_tid;
  logic         stream_idle;
  logic [7:0]   pdu_tag = '0;
  logic         pdu_task = 1'b0;
  logic [15:0]  listed_tags;
  logic [1:0]   listed_valid;
  int           offered_count = 0;

  always #0.5 clk = ~clk;

  isoe_tx_stream dut (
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
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_len(seg_len),
    .dma_rd_valid(dma_rd_valid),
    .dma_rd_ready(dma_rd_ready),
    .dma_rd_data(dma_rd_data),
    .dma_rd_last(dma_rd_last),
    .tcp_tx_tvalid(tcp_tx_tvalid),
    .tcp_tx_tready(tcp_tx_tready),
    .tcp_tx_tdata(tcp_tx_tdata),
    .tcp_tx_tkeep(tcp_tx_tkeep),
    .tcp_tx_tlast(tcp_tx_tlast),
    .tcp_tx_tid(tcp_tx_tid),
    .pdu_tag(pdu_tag),
    .pdu_task(pdu_task),
    .listed_tags(listed_tags),
    .listed_valid(listed_valid),
    .stream_idle(stream_idle)
  );

  // bit-serial CRC32C
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] result;
    result = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++) begin
      if (result[0])
        result = (result >> 1) ^ POLYNOMIAL;
      else
        result = result >> 1;
    end
    return result;
  endfunction

  function automatic logic [31:0] crc_of(input logic [7:0] bytes[$]);
    logic [31:0] crc;
    crc = '1;
    foreach (bytes[i])
      crc = crc_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  // scoreboard
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // reference model
  class Segment;
    int         length;
    logic [7:0] bytes[$];
    longint     ready_at;
    int         serial;
  endclass

  class Pdu;
    logic [7:0] header[48];
    logic [5:0] conn;
    bit         hdigest;
    bit         ddigest;
    int         length;
    logic [7:0] data[$];
    int         last_serial;
    logic [7:0] packet[$];
  endclass

  Pdu     to_send[$];
  Pdu     expected[$];
  Segment seg_waiting[$];
  Segment seg_issued[$];
  Segment host_queue[$];
  int     serial_next = 0;
  int     serial_issued = 0;

  // traffic shape
  int tready_percent = 100;
  int issue_percent = 100;
  int pdu_percent = 100;
  int host_percent = 100;
  int latency_min = 0;
  int latency_max = 0;

  function automatic Pdu make_pdu(input int length, input bit hdigest, input bit ddigest,
                                  input int pieces[$]);
    Pdu pdu;
    Segment segment;
    logic [7:0] covered[$];
    logic [31:0] crc;
    int offset;
    pdu = new();
    pdu.conn = 6'($urandom_range(63, 0));
    pdu.hdigest = hdigest;
    pdu.ddigest = ddigest;
    pdu.length = length;
    for (int i = 0; i < 48; i++)
      pdu.header[i] = 8'($urandom);
    for (int i = 0; i < length; i++)
      pdu.data.push_back(8'($urandom));

    // packet: BHS, header digest, data, pad, data digest
    for (int i = 0; i < 48; i++)
      pdu.packet.push_back(pdu.header[i]);
    if (hdigest) begin
      covered = {};
      for (int i = 0; i < 48; i++)
        covered.push_back(pdu.header[i]);
      crc = crc_of(covered);
      for (int i = 0; i < 4; i++)
        pdu.packet.push_back(crc[8*i +: 8]);
    end
    covered = {};
    foreach (pdu.data[i])
      covered.push_back(pdu.data[i]);
    while (covered.size() % 4 != 0)
      covered.push_back(8'h00);
    foreach (covered[i])
      pdu.packet.push_back(covered[i]);
    if (ddigest && length > 0) begin
      crc = crc_of(covered);
      for (int i = 0; i < 4; i++)
        pdu.packet.push_back(crc[8*i +: 8]);
    end

    // read segments
    offset = 0;
    pdu.last_serial = serial_next - 1;
    foreach (pieces[k]) begin
      segment = new();
      segment.length = pieces[k];
      segment.serial = serial_next;
      serial_next++;
      for (int i = 0; i < pieces[k]; i++)
        segment.bytes.push_back(pdu.data[offset + i]);
      offset += pieces[k];
      seg_waiting.push_back(segment);
      pdu.last_serial = segment.serial;
    end
    if (offset != length)
      $display("FAIL bench split %0d of %0d", offset, length);
    return pdu;
  endfunction

  // Random split with many odd pieces. A PDU has at most 16 segments, one per SG entry.
  function automatic void split(input int length, input int largest, output int pieces[$]);
    int left;
    int piece;
    pieces = {};
    left = length;
    while (left > 0) begin
      piece = $urandom_range((left < largest) ? left : largest, 1);
      if (chance(50) && piece > 1 && piece % 2 == 0)
        piece--;
      if (pieces.size() == 15)
        piece = left;
      pieces.push_back(piece);
      left -= piece;
    end
  endfunction

  task automatic queue_pdu(input int length, input bit hdigest, input bit ddigest, input int largest);
    int pieces[$];
    split(length, largest, pieces);
    to_send.push_back(make_pdu(length, hdigest, ddigest, pieces));
  endtask

  // drivers, at the falling edge
  longint cycle = 0;
  bit     pdu_hold = 1'b0;
  bit     host_hold = 1'b0;
  Pdu     offered;
  int     host_beat = 0;
  int     reset_request = 0;
  bit     first_after_reset = 1'b0;

  function automatic void clear_traffic();
    to_send = {};
    expected = {};
    seg_waiting = {};
    seg_issued = {};
    host_queue = {};
    serial_issued = serial_next;
    host_beat = 0;
    pdu_hold = 1'b0;
    host_hold = 1'b0;
  endfunction

  always @(negedge clk) begin
    Segment segment;

    if (reset_request > 0) begin
      if (!rst)
        clear_traffic();
      rst = 1'b1;
      reset_request--;
      pdu_valid = 1'b0;
      seg_valid = 1'b0;
      dma_rd_valid = 1'b0;
    end else begin
      first_after_reset = rst;
      rst = 1'b0;

      // host read requests, in order, up to SEG_DEPTH not yet taken by the stream
      if (seg_waiting.size() > 0 && seg_issued.size() < SEG_DEPTH && chance(issue_percent)) begin
        segment = seg_waiting.pop_front();
        segment.ready_at = cycle + longint'($urandom_range(latency_max, latency_min));
        seg_issued.push_back(segment);
        host_queue.push_back(segment);
        serial_issued = segment.serial + 1;
      end

      seg_valid = seg_issued.size() > 0;
      seg_len = seg_valid ? 24'(seg_issued[0].length) : 24'd0;

      // host data, packed from byte 0 of each request
      if (!host_hold) begin
        dma_rd_valid = 1'b0;
        if (host_queue.size() > 0 && cycle >= host_queue[0].ready_at && chance(host_percent)) begin
          segment = host_queue[0];
          for (int i = 0; i < 16; i++) begin
            if (16 * host_beat + i < segment.length)
              dma_rd_data[8*i +: 8] = segment.bytes[16 * host_beat + i];
            else
              dma_rd_data[8*i +: 8] = 8'($urandom);
          end
          dma_rd_last = 16 * (host_beat + 1) >= segment.length;
          dma_rd_valid = 1'b1;
          host_hold = 1'b1;
        end
      end

      // PDU queue, a PDU only once its reads have been issued
      if (!pdu_hold && to_send.size() > 0 && to_send[0].last_serial < serial_issued && chance(pdu_percent)) begin
        offered = to_send.pop_front();
        for (int i = 0; i < 48; i++)
          pdu_header[8*i +: 8] = offered.header[i];
        pdu_conn = offered.conn;
        pdu_hdigest = offered.hdigest;
        pdu_ddigest = offered.ddigest;
        pdu_data_len = 24'(offered.length);
        pdu_tag = 8'(offered_count);
        pdu_task = (offered_count % 3) != 0;
        offered_count++;
        pdu_hold = 1'b1;
      end
      pdu_valid = pdu_hold;

      tcp_tx_tready = chance(tready_percent);
    end
  end

  // monitors, at the rising edge
  logic [7:0] received[$];
  bit         packet_bad = 1'b0;
  int         packets_done = 0;
  bit         reset_outputs_bad = 1'b0;
  bit         first_pdu_taken = 1'b0;
  bit         hold_bad = 1'b0;
  bit         busy_bad = 1'b0;
  bit         was_waiting = 1'b0;
  logic [150:0] waiting_beat;
  bit         pdu_taken = 1'b0;
  int         count_from = -1;
  int         count_to = -1;
  int         idle_cycles = 0;
  bit         reset_edge = 1'b0;

  // Every task PDU taken is listed by its tag until its tlast beat is taken, and nothing else is.
  int         listed_model [$];
  bit         listed_bad = 1'b0;

  always @(posedge clk) begin
    int dut_tags [$];
    int model_tags [$];
    if (rst) begin
      listed_model = {};
    end else begin
      for (int slot = 0; slot < 2; slot++)
        if (listed_valid[slot])
          dut_tags.push_back(int'(listed_tags[8*slot +: 8]));
      foreach (listed_model[i])
        if (listed_model[i] >= 0)
          model_tags.push_back(listed_model[i]);
      dut_tags.sort();
      model_tags.sort();
      if (dut_tags != model_tags) begin
        listed_bad = 1'b1;
        $display("FAIL listed tags %p, expected %p at cycle %0d", dut_tags, model_tags, cycle);
      end
      if (pdu_valid && pdu_ready)
        listed_model.push_back(pdu_task ? int'(pdu_tag) : -1);
      if (tcp_tx_tvalid && tcp_tx_tready && tcp_tx_tlast) begin
        check(!listed_bad && listed_model.size() != 0, $sformatf("tag listed until tlast, packet %0d", packets_done));
        listed_bad = 1'b0;
        void'(listed_model.pop_front());
      end
    end
  end

  always @(posedge clk) begin
    Pdu pdu;
    int keep_count;
    cycle++;

    // The port outputs come straight from flops that rst clears, and the top forces them low in the
    // cycle where rst rises. They are checked in every cycle after an edge that saw rst high.
    if (reset_edge && (tcp_tx_tvalid !== 1'b0 || dma_rd_ready !== 1'b0))
      reset_outputs_bad = 1'b1;
    reset_edge = rst;

    if (rst) begin
      if (pdu_ready !== 1'b0 || seg_ready !== 1'b0)
        reset_outputs_bad = 1'b1;
      received = {};
      packet_bad = 1'b0;
      was_waiting = 1'b0;
      pdu_taken = 1'b0;
    end else begin
      if (first_after_reset)
        first_pdu_taken = pdu_valid && pdu_ready;

      // a PDU just taken makes the stream busy
      if (pdu_taken && stream_idle)
        busy_bad = 1'b1;
      pdu_taken = pdu_valid && pdu_ready;

      if (pdu_valid && pdu_ready) begin
        expected.push_back(offered);
        pdu_hold = 1'b0;
      end

      if (seg_valid && seg_ready)
        void'(seg_issued.pop_front());

      if (dma_rd_valid && dma_rd_ready) begin
        host_hold = 1'b0;
        if (dma_rd_last) begin
          void'(host_queue.pop_front());
          host_beat = 0;
        end else begin
          host_beat++;
        end
      end

      // a beat offered and not taken stays as it was
      if (was_waiting && (tcp_tx_tvalid !== 1'b1 ||
                          {tcp_tx_tdata, tcp_tx_tkeep, tcp_tx_tlast, tcp_tx_tid} !== waiting_beat))
        hold_bad = 1'b1;
      was_waiting = tcp_tx_tvalid && !tcp_tx_tready;
      waiting_beat = {tcp_tx_tdata, tcp_tx_tkeep, tcp_tx_tlast, tcp_tx_tid};

      if (packets_done >= count_from && packets_done < count_to && !tcp_tx_tvalid)
        idle_cycles++;

      if (tcp_tx_tvalid && tcp_tx_tready) begin
        if (expected.size() == 0) begin
          packet_bad = 1'b1;
          $display("FAIL beat with no PDU expected at cycle %0d", cycle);
        end else begin
          pdu = expected[0];
          if (tcp_tx_tid !== pdu.conn)
            packet_bad = 1'b1;
          keep_count = 0;
          while (keep_count < 16 && tcp_tx_tkeep[keep_count])
            keep_count++;
          if (tcp_tx_tkeep !== 16'((17'd1 << keep_count) - 1) || keep_count == 0 || (!tcp_tx_tlast && keep_count != 16))
            packet_bad = 1'b1;
          for (int i = 0; i < keep_count; i++)
            received.push_back(tcp_tx_tdata[8*i +: 8]);
          if (tcp_tx_tlast) begin
            if (received.size() != pdu.packet.size()) begin
              packet_bad = 1'b1;
            end else begin
              foreach (received[i])
                if (received[i] !== pdu.packet[i])
                  packet_bad = 1'b1;
            end
            check(!packet_bad, $sformatf("packet %0d: %0d data bytes, hdigest %0d, ddigest %0d, %0d bytes sent, %0d expected",
                                         packets_done, pdu.length, pdu.hdigest, pdu.ddigest,
                                         received.size(), pdu.packet.size()));
            void'(expected.pop_front());
            received = {};
            packet_bad = 1'b0;
            packets_done++;
          end
        end
      end
    end
  end

  task automatic run_until_empty(input int limit, input string name);
    int waited;
    waited = 0;
    while ((to_send.size() > 0 || expected.size() > 0 || pdu_hold) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("%s: all packets out within %0d cycles", name, limit));
    repeat (4) @(posedge clk);
    check(stream_idle === 1'b1, $sformatf("%s: stream_idle once drained", name));
  endtask

  task automatic shape(input int tready, input int issue, input int offer, input int host,
                       input int low, input int high);
    tready_percent = tready;
    issue_percent = issue;
    pdu_percent = offer;
    host_percent = host;
    latency_min = low;
    latency_max = high;
  endtask

  // RFC 3720 appendix B.4
  task automatic crc_vectors();
    logic [7:0] bytes[$];
    logic [7:0] command[48] = '{
      8'h01, 8'hc0, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
      8'h00, 8'h00, 8'h00, 8'h00, 8'h14, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h04, 8'h00,
      8'h00, 8'h00, 8'h00, 8'h14, 8'h00, 8'h00, 8'h00, 8'h18, 8'h28, 8'h00, 8'h00, 8'h00,
      8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    bytes = {};
    for (int i = 0; i < 32; i++) bytes.push_back(8'h00);
    check(crc_of(bytes) == 32'h8A9136AA, "CRC32C of 32 zero bytes");
    bytes = {};
    for (int i = 0; i < 32; i++) bytes.push_back(8'hFF);
    check(crc_of(bytes) == 32'h62A8AB43, "CRC32C of 32 bytes of ones");
    bytes = {};
    for (int i = 0; i < 32; i++) bytes.push_back(8'(i));
    check(crc_of(bytes) == 32'h46DD794E, "CRC32C of 32 incrementing bytes");
    bytes = {};
    for (int i = 0; i < 32; i++) bytes.push_back(8'(31 - i));
    check(crc_of(bytes) == 32'h113FDB5C, "CRC32C of 32 decrementing bytes");
    bytes = {};
    foreach (command[i]) bytes.push_back(command[i]);
    check(crc_of(bytes) == 32'hD9963A56, "CRC32C of the SCSI Read (10) command PDU");
  endtask

  // reset while a packet is open, then a PDU in the first cycle after reset
  task automatic reset_in_packet(input int beats_in, input int reset_cycles);
    int pieces[$];
    int waited;
    shape(60, 80, 70, 80, 0, 20);
    for (int k = 0; k < 6; k++)
      queue_pdu($urandom_range(300, 0), 1'($urandom), 1'($urandom), 70);
    waited = 0;
    while ((received.size() < 16 * beats_in || !tcp_tx_tvalid) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 5000, $sformatf("reset after %0d beats: packet open", beats_in));
    reset_outputs_bad = 1'b0;
    reset_request = reset_cycles;
    @(posedge clk);
    while (rst !== 1'b1)
      @(posedge clk);

    // the PDU and its read are waiting when reset ends, more PDUs follow
    pieces = {40 + 3 * beats_in};
    to_send.push_back(make_pdu(40 + 3 * beats_in, 1'b1, 1'b1, pieces));
    for (int k = 0; k < 3; k++)
      queue_pdu($urandom_range(100, 0), 1'($urandom), 1'($urandom), 30);
    shape(100, 100, 100, 100, 0, 4);
    while (rst === 1'b1)
      @(posedge clk);
    @(posedge clk);
    check(!reset_outputs_bad, "ready and valid outputs low while reset is high");
    check(first_pdu_taken, "PDU taken in the first cycle after reset");
    run_until_empty(3000, "after reset");
  endtask

  initial begin
    int pieces[$];

    crc_vectors();

    repeat (3) @(posedge clk);

    // every data length with every digest setting, one beat a cycle
    shape(100, 100, 100, 100, 0, 0);
    for (int length = 0; length <= 70; length++)
      for (int digests = 0; digests < 4; digests++)
        queue_pdu(length, digests[1], digests[0], 70);
    run_until_empty(20000, "lengths 0 to 70, no backpressure");

    // the same with backpressure and host latency varied per request
    shape(60, 70, 60, 70, 0, 40);
    for (int length = 0; length <= 70; length++)
      for (int digests = 0; digests < 4; digests++)
        queue_pdu(length, digests[1], digests[0], 19);
    run_until_empty(60000, "lengths 0 to 70, backpressure and latency");

    // every byte position at a segment boundary
    shape(80, 100, 100, 90, 0, 8);
    for (int first = 1; first <= 16; first++)
      for (int digests = 0; digests < 4; digests++) begin
        pieces = {first, $urandom_range(40, 1), $urandom_range(3, 1)};
        to_send.push_back(make_pdu(pieces[0] + pieces[1] + pieces[2], digests[1], digests[0], pieces));
      end
    run_until_empty(20000, "segment boundary at every byte position");

    // single-byte segments, up to sixteen in a PDU
    shape(100, 100, 100, 100, 0, 2);
    for (int k = 0; k < 12; k++)
      queue_pdu($urandom_range(16, 1), 1'($urandom), 1'($urandom), 1);
    run_until_empty(20000, "single-byte segments");

    // long PDUs that fill the FIFO, with a slow and a fast TOE
    shape(30, 100, 100, 100, 0, 40);
    for (int k = 0; k < 6; k++)
      queue_pdu($urandom_range(3000, 500), 1'($urandom), 1'($urandom), 700);
    run_until_empty(60000, "long PDUs, TOE slow");
    shape(100, 100, 100, 100, 30, 60);
    for (int k = 0; k < 6; k++)
      queue_pdu($urandom_range(3000, 500), 1'($urandom), 1'($urandom), 700);
    run_until_empty(60000, "long PDUs, host slow");

    // random mix
    shape(70, 60, 70, 75, 0, 40);
    for (int k = 0; k < 400; k++)
      queue_pdu($urandom_range(chance(80) ? 160 : 1200, 0), 1'($urandom), 1'($urandom), $urandom_range(200, 1));
    run_until_empty(200000, "random mix");

    // back-to-back 128-byte PDUs at one beat a cycle, host latency 30
    shape(100, 100, 100, 100, 30, 30);
    for (int k = 0; k < 72; k++) begin
      pieces = {72};
      to_send.push_back(make_pdu(72, 1'b1, 1'b1, pieces));
    end
    count_from = packets_done + 8;
    count_to = packets_done + 72;
    idle_cycles = 0;
    run_until_empty(5000, "back-to-back 128-byte PDUs");
    $display("back-to-back 128-byte PDUs: %0d idle cycles over %0d packets", idle_cycles, count_to - count_from);
    check(idle_cycles == 0, "no idle cycle between back-to-back 128-byte PDUs");
    count_from = -1;
    count_to = -1;

    // back-to-back short packets
    shape(100, 100, 100, 100, 0, 0);
    for (int k = 0; k < 20; k++)
      queue_pdu(0, 1'($urandom), 1'b0, 1);
    count_from = packets_done + 2;
    count_to = packets_done + 20;
    idle_cycles = 0;
    run_until_empty(5000, "back-to-back PDUs without data");
    $display("back-to-back PDUs without data: %0d idle cycles over %0d packets", idle_cycles, count_to - count_from);
    check(idle_cycles == 0, "no idle cycle between back-to-back PDUs without data");
    count_from = -1;
    count_to = -1;

    // reset in the middle of packets
    for (int beats = 0; beats < 6; beats++)
      reset_in_packet(beats, 1 + beats % 3);

    check(!hold_bad, "tcp_tx beats held while tready is low");
    check(!busy_bad, "stream_idle low after a PDU is taken");

    $display("%0d passed, %0d failed", passed, failed);
    exit((failed == 0) ? 0 : 1);
  end

  initial begin
    #2000000;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    exit(1);
  end

endmodule

// Behavioural clock gate for simulation.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

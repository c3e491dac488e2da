// Unit testbench for isoe_crc32c against a bit-serial CRC32C model
module isoe_crc32c_tb;
  import isoe_pkg::*;

  // Exit through the C library, so that the summary stays the last line of the log and a failure
  // gives a non-zero exit status.
  import "DPI-C" function void exit(input int status);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_start = 1'b0;
  logic         in_end = 1'b0;
  logic [127:0] in_data = '0;
  logic [3:0]   in_first = '0;
  logic [3:0]   in_last = '0;
  logic         out_valid;
  logic [31:0]  out_crc;

  always #5 clk = ~clk;

  isoe_crc32c dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_end(in_end),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_crc(out_crc)
  );

  // bit-serial reference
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
  int          passed = 0;
  int          failed = 0;
  longint      cycle = 0;
  logic [31:0] model_crc = '1;
  longint      due_queue[$];
  logic [31:0] expect_queue[$];
  logic [31:0] last_digest = '0;

  always @(posedge clk) begin
    if (due_queue.size() > 0 && due_queue[0] == cycle) begin
      if (out_valid && out_crc == expect_queue[0]) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL cycle %0d: out_valid %b out_crc %08h, expected %08h", cycle, out_valid, out_crc, expect_queue[0]);
      end
      void'(due_queue.pop_front());
      void'(expect_queue.pop_front());
    end else if (out_valid) begin
      failed++;
      $display("FAIL cycle %0d: out_valid with no span ended %0d cycles before", cycle, CRC_LATENCY);
    end
    if (out_valid)
      last_digest = out_crc;

    // A reset drops a digest whose out_valid would be set at this edge or later.
    if (rst) begin
      while (due_queue.size() > 0 && due_queue[$] > cycle) begin
        void'(due_queue.pop_back());
        void'(expect_queue.pop_back());
      end
    end else if (in_valid) begin
      if (in_start)
        model_crc = '1;
      for (int position = int'(in_first); position <= int'(in_last); position++)
        model_crc = crc_byte(model_crc, in_data[8*position +: 8]);
      if (in_end) begin
        due_queue.push_back(cycle + longint'(CRC_LATENCY));
        expect_queue.push_back(~model_crc);
      end
    end

    cycle++;
  end

  // drivers, one cycle each
  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic beat(input logic opens, input logic closes, input logic [127:0] data, input int first, input int last);
    @(negedge clk);
    rst = 1'b0;
    in_valid = 1'b1;
    in_start = opens;
    in_end = closes;
    in_data = data;
    in_first = 4'(first);
    in_last = 4'(last);
  endtask

  // Inputs other than in_valid carry noise while idle or in reset.
  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      rst = 1'b0;
      in_valid = 1'b0;
      in_start = 1'($urandom);
      in_end = 1'($urandom);
      in_data = random_beat();
      in_first = 4'($urandom);
      in_last = 4'($urandom);
    end
  endtask

  task automatic reset_for(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      rst = 1'b1;
      in_valid = 1'($urandom);
      in_start = 1'($urandom);
      in_end = 1'($urandom);
      in_data = random_beat();
      in_first = 4'($urandom_range(7, 0));
      in_last = 4'($urandom_range(15, 8));
    end
  endtask

  // Beats start at a random byte and carry a random count. Bytes outside first..last are noise.
  // A beat limit above zero stops the span early, leaving it open.
  task automatic send_span(input logic [7:0] bytes[$], input int pause_percent, input int beat_limit = 0);
    int index;
    int first;
    int count;
    int beats;
    logic [127:0] data;
    index = 0;
    beats = 0;
    while (index < bytes.size() && (beat_limit == 0 || beats < beat_limit)) begin
      if (index > 0 && $urandom_range(99, 0) < pause_percent)
        idle($urandom_range(3, 1));
      first = ($urandom_range(1, 0) == 1) ? 0 : $urandom_range(15, 0);
      count = ($urandom_range(1, 0) == 1) ? 16 - first : $urandom_range(16 - first, 1);
      if (count > bytes.size() - index)
        count = bytes.size() - index;
      data = random_beat();
      for (int i = 0; i < count; i++)
        data[8*(first + i) +: 8] = bytes[index + i];
      beat(index == 0, index + count == bytes.size(), data, first, first + count - 1);
      index += count;
      beats++;
    end
  endtask

  function automatic logic [127:0] pack(input logic [7:0] bytes[$], input int from);
    logic [127:0] data;
    for (int i = 0; i < 16; i++)
      data[8*i +: 8] = bytes[from + i];
    return data;
  endfunction

  function automatic void random_bytes(output logic [7:0] bytes[$], input int length);
    bytes = {};
    for (int i = 0; i < length; i++)
      bytes.push_back(8'($urandom));
  endfunction

  function automatic void check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // RFC 3720 appendix B.4
  logic [7:0]  vectors[4][$];
  logic [31:0] vector_crc[4] = '{32'h8A9136AA, 32'h62A8AB43, 32'h46DD794E, 32'h113FDB5C};
  string       vector_name[4] = '{"32 bytes of 0x00", "32 bytes of 0xFF", "incrementing 0x00..0x1F", "decrementing 0x1F..0x00"};

  initial begin
    logic [7:0] bytes[$];
    logic [127:0] data;

    for (int i = 0; i < 32; i++) begin
      vectors[0].push_back(8'h00);
      vectors[1].push_back(8'hFF);
      vectors[2].push_back(8'(i));
      vectors[3].push_back(8'(31 - i));
    end

    // reference against the published digests
    for (int v = 0; v < 4; v++)
      check(crc_of(vectors[v]) == vector_crc[v], $sformatf("reference model on %s", vector_name[v]));

    // reset with noise, then a span in the first cycle after it
    reset_for(4);
    beat(1'b1, 1'b1, random_beat(), 0, 15);

    // published vectors as two full beats, then split at random
    for (int v = 0; v < 4; v++) begin
      beat(1'b1, 1'b0, pack(vectors[v], 0), 0, 15);
      beat(1'b0, 1'b1, pack(vectors[v], 16), 0, 15);
      idle(CRC_LATENCY + 1);
      check(last_digest == vector_crc[v], $sformatf("digest of %s in two beats", vector_name[v]));
      for (int trial = 0; trial < 8; trial++) begin
        send_span(vectors[v], 30);
        idle(CRC_LATENCY + 1);
        check(last_digest == vector_crc[v], $sformatf("digest of %s in random beats", vector_name[v]));
      end
    end

    // every first and last byte on single-beat spans, back to back
    for (int first = 0; first < 16; first++) begin
      for (int last = first; last < 16; last++)
        beat(1'b1, 1'b1, random_beat(), first, last);
    end
    idle(4);

    // every first and last byte inside a longer span
    for (int first = 0; first < 16; first++) begin
      for (int last = first; last < 16; last++) begin
        beat(1'b1, 1'b0, random_beat(), $urandom_range(15, 0), 15);
        beat(1'b0, 1'b0, random_beat(), first, last);
        beat(1'b0, 1'b1, random_beat(), 0, $urandom_range(15, 0));
      end
    end
    idle(4);

    // in_start on an open span drops the open span and starts again
    for (int trial = 0; trial < 20; trial++) begin
      beat(1'b1, 1'b0, random_beat(), $urandom_range(15, 0), 15);
      if (trial % 2 == 1)
        idle(1);
      beat(1'b1, 1'b0, random_beat(), 0, $urandom_range(15, 0));
      beat(1'b0, 1'b1, random_beat(), 0, 15);
    end
    idle(4);

    // reset in the middle of a span, then a span in the first cycle after it
    for (int trial = 0; trial < 20; trial++) begin
      random_bytes(bytes, $urandom_range(100, 20));
      send_span(bytes, 20, $urandom_range(4, 1));
      reset_for($urandom_range(3, 1));
      random_bytes(bytes, $urandom_range(40, 1));
      send_span(bytes, 20);
    end
    idle(4);

    // reset one and two cycles after an end beat: the first loses the digest, the second keeps it
    for (int gap = 0; gap < 3; gap++) begin
      data = random_beat();
      beat(1'b1, 1'b1, data, 0, 15);
      if (gap > 0)
        idle(gap);
      reset_for(2);
      beat(1'b1, 1'b1, data, 3, 12);
      idle(4);
    end

    // random spans, back to back or apart
    for (int trial = 0; trial < 600; trial++) begin
      random_bytes(bytes, $urandom_range(200, 1));
      send_span(bytes, 25);
      if ($urandom_range(2, 0) == 0)
        idle($urandom_range(3, 1));
    end
    idle(CRC_LATENCY + 2);

    while (due_queue.size() > 0) begin
      failed++;
      $display("FAIL digest due at cycle %0d never seen", due_queue.pop_front());
    end

    $display("%0d passed, %0d failed", passed, failed);
    exit((failed == 0) ? 0 : 1);
  end

endmodule

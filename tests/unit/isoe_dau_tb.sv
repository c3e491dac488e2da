// Unit testbench for isoe_dau, checked against a row model kept in grant order
module isoe_dau_tb;
  import isoe_pkg::*;

  // Exit through the C library, so that the summary stays the last line of the log and a failure
  // gives a non-zero exit status.
  import "DPI-C" function void exit(input int status);

  localparam int BUILDERS = 2;
  localparam int S_CLIENTS = S_BUILDER + BUILDERS;
  localparam int GROUPS = 4;
  localparam int GROUP_D = 0;
  localparam int GROUP_C = 1;
  localparam int GROUP_R = 2;
  localparam int GROUP_S = 3;
  localparam int MAX_CLIENTS = S_CLIENTS;
  localparam int LATENCY = 5;
  localparam int CLIENTS [GROUPS] = '{D_CLIENTS, C_CLIENTS, R_CLIENTS, S_CLIENTS};
  localparam int ROWS [GROUPS] = '{256, 64, 64, 256};
  localparam int WIDTH [GROUPS] = '{256, 256, 128, 128};
  localparam string NAME [GROUPS] = '{"D", "C", "R", "S"};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // DUT ports
  logic [D_CLIENTS-1:0]     d_req_valid = '0;
  logic [D_CLIENTS-1:0]     d_req_ready;
  logic [4*D_CLIENTS-1:0]   d_req_op = '0;
  logic [8*D_CLIENTS-1:0]   d_req_addr = '0;
  logic [3*D_CLIENTS-1:0]   d_req_word = '0;
  logic [256*D_CLIENTS-1:0] d_req_data = '0;
  logic [256*D_CLIENTS-1:0] d_req_mask = '0;
  logic [D_CLIENTS-1:0]     d_rsp_valid;
  logic [255:0]             d_rsp_data;
  logic                     d_rsp_ok;

  logic [C_CLIENTS-1:0]     c_req_valid = '0;
  logic [C_CLIENTS-1:0]     c_req_ready;
  logic [4*C_CLIENTS-1:0]   c_req_op = '0;
  logic [6*C_CLIENTS-1:0]   c_req_addr = '0;
  logic [3*C_CLIENTS-1:0]   c_req_word = '0;
  logic [256*C_CLIENTS-1:0] c_req_data = '0;
  logic [256*C_CLIENTS-1:0] c_req_mask = '0;
  logic [C_CLIENTS-1:0]     c_rsp_valid;
  logic [255:0]             c_rsp_data;
  logic                     c_rsp_ok;

  logic [R_CLIENTS-1:0]     r_req_valid = '0;
  logic [R_CLIENTS-1:0]     r_req_ready;
  logic [4*R_CLIENTS-1:0]   r_req_op = '0;
  logic [6*R_CLIENTS-1:0]   r_req_addr = '0;
  logic [3*R_CLIENTS-1:0]   r_req_word = '0;
  logic [128*R_CLIENTS-1:0] r_req_data = '0;
  logic [128*R_CLIENTS-1:0] r_req_mask = '0;
  logic [R_CLIENTS-1:0]     r_rsp_valid;
  logic [127:0]             r_rsp_data;
  logic                     r_rsp_ok;

  logic [S_CLIENTS-1:0]     s_req_valid = '0;
  logic [S_CLIENTS-1:0]     s_req_ready;
  logic [4*S_CLIENTS-1:0]   s_req_op = '0;
  logic [8*S_CLIENTS-1:0]   s_req_addr = '0;
  logic [3*S_CLIENTS-1:0]   s_req_word = '0;
  logic [128*S_CLIENTS-1:0] s_req_data = '0;
  logic [128*S_CLIENTS-1:0] s_req_mask = '0;
  logic [S_CLIENTS-1:0]     s_rsp_valid;
  logic [127:0]             s_rsp_data;
  logic                     s_rsp_ok;

  isoe_dau #(
    .BUILDERS(BUILDERS)
  ) dut (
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

  // requests and scoreboard
  typedef struct {
    logic [3:0]   op;
    logic [7:0]   address;
    logic [2:0]   word;
    logic [255:0] data;
    logic [255:0] mask;
    int           gap;
    int           expect_ok;
    int           expect_latency;
    longint       take_cycle;
  } request_t;

  // Requests live in a pool, and each client has two ring buffers of pool indices: requests
  // still to present, and requests taken but not yet answered. Verilator 5.046 mixes up the
  // entries of an array of queues, so fixed rings are used instead.
  localparam int POOL = 1 << 16;
  localparam int RING = 1 << 12;
  localparam int PORTS = GROUPS * MAX_CLIENTS;

  request_t     pool [POOL];
  int           pool_next = 0;
  int           pending [PORTS][RING];
  int           pending_head [PORTS];
  int           pending_tail [PORTS];
  int           outstanding [PORTS][RING];
  int           outstanding_head [PORTS];
  int           outstanding_tail [PORTS];
  int           present [GROUPS][MAX_CLIENTS];
  logic         present_valid [GROUPS][MAX_CLIENTS];
  logic         taken [GROUPS][MAX_CLIENTS];
  logic [255:0] model_row [GROUPS][256];
  logic         uncertain [256];
  longint       cycle = 0;
  int           passed = 0;
  int           failed = 0;
  int           responses = 0;
  int           stale_reads = 0;

  function automatic int port_of(input int group, input int client);
    return group * MAX_CLIENTS + client;
  endfunction

  function automatic int pending_count(input int group, input int client);
    return pending_tail[port_of(group, client)] - pending_head[port_of(group, client)];
  endfunction

  function automatic int pending_front(input int group, input int client);
    return pending[port_of(group, client)][pending_head[port_of(group, client)] % RING];
  endfunction

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // row model
  function automatic int row_index(input int group, input logic [7:0] address);
    return (ROWS[group] == 64) ? int'(address[5:0]) : int'(address);
  endfunction

  function automatic logic [255:0] width_mask(input int group);
    return (WIDTH[group] == 256) ? '1 : {128'd0, {128{1'b1}}};
  endfunction

  function automatic void execute(input int group, input request_t request, output logic [255:0] old,
                                  output logic ok);
    logic [255:0] row;
    logic [255:0] next;
    logic [31:0]  value;
    logic [31:0]  next_cmdsn;
    logic [31:0]  max_cmdsn;
    logic [7:0]   head;
    logic [8:0]   count;
    int           index;
    int           word;

    index = row_index(group, request.address);
    row = model_row[group][index];
    next = row;
    old = row;
    ok = 1'b1;
    word = (WIDTH[group] == 256) ? int'(request.word) : int'(request.word[1:0]);
    value = row[32*word +: 32];
    next_cmdsn = row[CONN_NEXT_CMDSN_LSB +: 32];
    max_cmdsn = row[CONN_MAX_CMDSN_LSB +: 32];
    head = row[CONN_HEAD_LSB +: 8];
    count = row[CONN_COUNT_LSB +: 9];

    if (group == GROUP_S) begin
      if (request.op == DAU_WRITE)
        next = request.data;
    end else begin
      case (request.op)
        DAU_WRITE, DAU_MERGE: next = (row & ~request.mask) | (request.data & request.mask);
        DAU_ADD: next[32*word +: 32] = value + request.data[31:0];
        DAU_MAXSN:
          if (serial_le(value, request.data[31:0]))
            next[32*word +: 32] = request.data[31:0];
        DAU_APPEND:
          if (group == GROUP_C) begin
            next[CONN_NEXT_CMDSN_LSB +: 32] = next_cmdsn + 32'd1;
            if (count == 9'd0)
              next[CONN_HEAD_LSB +: 8] = request.data[7:0];
            next[CONN_TAIL_LSB +: 8] = request.data[7:0];
            next[CONN_COUNT_LSB +: 9] = count + 9'd1;
          end
        DAU_POP:
          if (group == GROUP_C) begin
            ok = (count != 9'd0) && (head == request.data[7:0]) && (count == 9'd1 || request.data[16])
                 && serial_le(next_cmdsn - {23'd0, count}, max_cmdsn);
            if (ok && count != 9'd1)
              next[CONN_HEAD_LSB +: 8] = request.data[15:8];
            if (ok)
              next[CONN_COUNT_LSB +: 9] = count - 9'd1;
          end
        default: ;
      endcase
    end
    model_row[group][index] = next & width_mask(group);
  endfunction

  // DUT access by group and client
  function automatic logic ready_of(input int group, input int client);
    case (group)
      GROUP_D: return d_req_ready[client];
      GROUP_C: return c_req_ready[client];
      GROUP_R: return r_req_ready[client];
      default: return s_req_ready[client];
    endcase
  endfunction

  function automatic logic response_of(input int group, input int client);
    case (group)
      GROUP_D: return d_rsp_valid[client];
      GROUP_C: return c_rsp_valid[client];
      GROUP_R: return r_rsp_valid[client];
      default: return s_rsp_valid[client];
    endcase
  endfunction

  function automatic logic [255:0] response_data(input int group);
    case (group)
      GROUP_D: return d_rsp_data;
      GROUP_C: return c_rsp_data;
      GROUP_R: return {128'd0, r_rsp_data};
      default: return {128'd0, s_rsp_data};
    endcase
  endfunction

  function automatic logic response_ok(input int group);
    case (group)
      GROUP_D: return d_rsp_ok;
      GROUP_C: return c_rsp_ok;
      GROUP_R: return r_rsp_ok;
      default: return s_rsp_ok;
    endcase
  endfunction

  task automatic drive(input int group, input int client);
    request_t request;
    logic     valid;
    request = pool[present[group][client]];
    valid = present_valid[group][client];
    case (group)
      GROUP_D: begin
        d_req_valid[client] = valid;
        d_req_op[4*client +: 4] = request.op;
        d_req_addr[8*client +: 8] = request.address;
        d_req_word[3*client +: 3] = request.word;
        d_req_data[256*client +: 256] = request.data;
        d_req_mask[256*client +: 256] = request.mask;
      end
      GROUP_C: begin
        c_req_valid[client] = valid;
        c_req_op[4*client +: 4] = request.op;
        c_req_addr[6*client +: 6] = request.address[5:0];
        c_req_word[3*client +: 3] = request.word;
        c_req_data[256*client +: 256] = request.data;
        c_req_mask[256*client +: 256] = request.mask;
      end
      GROUP_R: begin
        r_req_valid[client] = valid;
        r_req_op[4*client +: 4] = request.op;
        r_req_addr[6*client +: 6] = request.address[5:0];
        r_req_word[3*client +: 3] = request.word;
        r_req_data[128*client +: 128] = request.data[127:0];
        r_req_mask[128*client +: 128] = request.mask[127:0];
      end
      default: begin
        s_req_valid[client] = valid;
        s_req_op[4*client +: 4] = request.op;
        s_req_addr[8*client +: 8] = request.address;
        s_req_word[3*client +: 3] = request.word;
        s_req_data[128*client +: 128] = request.data[127:0];
        s_req_mask[128*client +: 128] = request.mask[127:0];
      end
    endcase
  endtask

  // inputs change at the falling edge
  always @(negedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int client = 0; client < CLIENTS[group]; client++) begin
        if (taken[group][client])
          present_valid[group][client] = 1'b0;
        taken[group][client] = 1'b0;
        if (!present_valid[group][client] && pending_count(group, client) > 0) begin
          if (pool[pending_front(group, client)].gap > 0) begin
            pool[pending_front(group, client)].gap--;
          end else begin
            present[group][client] = pending_front(group, client);
            pending_head[port_of(group, client)]++;
            present_valid[group][client] = 1'b1;
          end
        end
        drive(group, client);
      end
    end
  end

  // responses and takes at the rising edge
  logic reset_before = 1'b1;

  always @(posedge clk) begin
    cycle++;
    for (int group = 0; group < GROUPS; group++) begin
      int answered;
      answered = 0;
      for (int client = 0; client < CLIENTS[group]; client++) begin
        if (reset_before && !rst)
          check(ready_of(group, client),
                $sformatf("%s client %0d not ready in the first cycle after reset", NAME[group], client));
        if (rst) begin
          if (ready_of(group, client))
            check(1'b0, $sformatf("%s client %0d ready during reset", NAME[group], client));
          if (response_of(group, client))
            check(1'b0, $sformatf("%s client %0d response during reset", NAME[group], client));
        end
        if (response_of(group, client)) begin
          answered++;
          respond(group, client);
        end
      end
      if (answered > 1)
        check(1'b0, $sformatf("%s: %0d responses in one cycle", NAME[group], answered));
      for (int client = 0; client < CLIENTS[group]; client++) begin
        if (present_valid[group][client] && ready_of(group, client) && !taken[group][client]) begin
          pool[present[group][client]].take_cycle = cycle;
          outstanding[port_of(group, client)][outstanding_tail[port_of(group, client)] % RING] = present[group][client];
          outstanding_tail[port_of(group, client)]++;
          taken[group][client] = 1'b1;
        end
      end
      // The DUT drops every request not yet answered at an edge with reset high. An SG write
      // lands at the end of A, so a dropped one may have landed and its row is unknown.
      if (rst)
        for (int client = 0; client < CLIENTS[group]; client++)
          while (outstanding_head[port_of(group, client)] != outstanding_tail[port_of(group, client)]) begin
            request_t dropped;
            dropped = pool[outstanding[port_of(group, client)][outstanding_head[port_of(group, client)] % RING]];
            if (group == GROUP_S && dropped.op == DAU_WRITE)
              uncertain[dropped.address] = 1'b1;
            outstanding_head[port_of(group, client)]++;
          end
    end
    reset_before = rst;
  end

  task automatic respond(input int group, input int client);
    request_t     request;
    logic [255:0] old;
    logic         ok;
    longint       latency;

    if (outstanding_head[port_of(group, client)] == outstanding_tail[port_of(group, client)]) begin
      check(1'b0, $sformatf("%s client %0d response without a request", NAME[group], client));
      return;
    end
    request = pool[outstanding[port_of(group, client)][outstanding_head[port_of(group, client)] % RING]];
    outstanding_head[port_of(group, client)]++;
    responses++;
    latency = cycle - request.take_cycle;
    execute(group, request, old, ok);

    if (request.op != DAU_WRITE) begin
      if (response_data(group) !== (old & width_mask(group)))
        stale_reads++;
      check(response_data(group) === (old & width_mask(group)),
            $sformatf("%s client %0d op %0d row %0d: data %h, model %h", NAME[group], client, request.op,
                      row_index(group, request.address), response_data(group), old & width_mask(group)));
    end
    check(response_ok(group) === ok,
          $sformatf("%s client %0d op %0d: ok %b, model %b", NAME[group], client, request.op,
                    response_ok(group), ok));
    if (request.expect_ok >= 0)
      check(ok == 1'(request.expect_ok),
            $sformatf("%s op %0d: model ok %b, expected %0d", NAME[group], request.op, ok, request.expect_ok));
    // Round robin lets every other client go at most once ahead of a waiting request.
    check(latency >= LATENCY && latency <= LATENCY + CLIENTS[group] - 1,
          $sformatf("%s client %0d latency %0d", NAME[group], client, latency));
    if (request.expect_latency >= 0)
      check(latency == request.expect_latency,
            $sformatf("%s client %0d latency %0d, expected %0d", NAME[group], client, latency,
                      request.expect_latency));
  endtask

  // stimulus
  task automatic push(input int group, input int client, input logic [3:0] op, input int address,
                      input int word = 0, input logic [255:0] data = '0, input logic [255:0] mask = '0,
                      input int gap = 0, input int expect_ok = -1, input int expect_latency = -1);
    request_t request;
    request.op = op;
    request.address = 8'(address);
    request.word = 3'(word);
    request.data = data & width_mask(group);
    request.mask = mask & width_mask(group);
    request.gap = gap;
    request.expect_ok = expect_ok;
    request.expect_latency = expect_latency;
    request.take_cycle = 0;
    pool[pool_next] = request;
    pending[port_of(group, client)][pending_tail[port_of(group, client)] % RING] = pool_next;
    pending_tail[port_of(group, client)]++;
    pool_next = (pool_next + 1) % POOL;
  endtask

  function automatic bit idle();
    for (int group = 0; group < GROUPS; group++)
      for (int client = 0; client < CLIENTS[group]; client++)
        if (pending_count(group, client) > 0 || present_valid[group][client]
            || outstanding_head[port_of(group, client)] != outstanding_tail[port_of(group, client)])
          return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while (!idle() && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    check(limit < 20000, "traffic did not drain");
    wait_cycles(2);
  endtask

  function automatic logic [255:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // read back a row and hold the model to an expected value
  task automatic read_expect(input int group, input int client, input int address, input logic [255:0] row);
    push(group, client, DAU_READ, address);
    drain();
    check(model_row[group][row_index(group, 8'(address))] == (row & width_mask(group)),
          $sformatf("%s row %0d: model %h, expected %h", NAME[group], address,
                    model_row[group][row_index(group, 8'(address))], row & width_mask(group)));
  endtask

  // fill every row, so that the model starts from known contents
  task automatic fill();
    for (int group = 0; group < GROUPS; group++)
      for (int row = 0; row < ROWS[group]; row++)
        push(group, row % CLIENTS[group], DAU_WRITE, row, 0, random_row(), '1);
    drain();
  endtask

  // five cycles from take to response on an idle group
  task automatic test_latency();
    for (int group = 0; group < GROUPS; group++)
      for (int client = 0; client < CLIENTS[group]; client++) begin
        push(group, client, DAU_READ, client, 0, '0, '0, 0, -1, LATENCY);
        drain();
        push(group, client, DAU_WRITE, client, 0, random_row(), '1, 0, -1, LATENCY);
        drain();
      end
  endtask

  // every operation in every group, each followed by a read
  task automatic test_operations();
    logic [255:0] data;
    logic [255:0] mask;
    for (int group = 0; group < GROUPS; group++) begin
      for (int op = 0; op <= 9; op++) begin
        int address;
        address = (group == GROUP_D && op % 2 == 1) ? 128 + op : op + 3;
        data = random_row();
        mask = random_row();
        push(group, op % CLIENTS[group], 4'(op), address, op % 8, data, mask);
        push(group, (op + 1) % CLIENTS[group], DAU_READ, address);
        drain();
      end
      // MAXSN at both sides of the serial comparison
      push(group, 0, DAU_WRITE, 20, 0, {8{32'h8000_0010}}, '1);
      push(group, 1, DAU_MAXSN, 20, 1, {224'd0, 32'h8000_000f});
      push(group, 0, DAU_MAXSN, 20, 2, {224'd0, 32'h8000_0011});
      push(group, 1, DAU_MAXSN, 20, 3, {224'd0, 32'h0000_0011});
      push(group, 0, DAU_MAXSN, 20, 0, {224'd0, 32'h0000_000f});
      drain();
      if (group != GROUP_S)
        read_expect(group, 2, 20, {32'h8000_0010, 32'h8000_0010, 32'h8000_0010, 32'h8000_0010,
                                   32'h8000_0010, 32'h8000_0011, 32'h8000_0010, 32'h0000_000f});
    end
  endtask

  // same-row read-modify-writes granted 1 to 6 cycles apart
  task automatic test_spacing();
    int groups [3] = '{GROUP_D, GROUP_C, GROUP_R};
    foreach (groups[i]) begin
      int group;
      group = groups[i];
      for (int spacing = 1; spacing <= 6; spacing++) begin
        for (int pattern = 0; pattern < 6; pattern++) begin
          int address;
          logic [3:0] first_op;
          logic [3:0] second_op;
          address = (group == GROUP_D && spacing % 2 == 0) ? 200 : 30;
          push(group, 2, DAU_WRITE, address, 0, {8{32'd1000}}, '1);
          drain();
          first_op = (pattern == 0) ? DAU_ADD : (pattern == 1) ? DAU_MERGE : (pattern == 2) ? DAU_MERGE
                   : (pattern == 3) ? DAU_ADD : (pattern == 4) ? DAU_MAXSN : DAU_WRITE;
          second_op = (pattern == 0) ? DAU_ADD : (pattern == 1) ? DAU_ADD : (pattern == 2) ? DAU_MAXSN
                    : (pattern == 3) ? DAU_MAXSN : (pattern == 4) ? DAU_ADD : DAU_ADD;
          push(group, 0, first_op, address, 1, {8{32'h0000_0f0f + 32'(spacing)}}, {8{32'h00ff_00ff}});
          push(group, 1, second_op, address, (pattern == 3) ? 2 : 1, {8{32'h0000_3000}}, '0, spacing);
          push(group, 0, DAU_READ, address, 0, '0, '0, 6);
          drain();
        end
        // a chain of adds, one a cycle from alternating clients
        push(group, 2, DAU_WRITE, 31, 0, '0, '1);
        drain();
        for (int step = 0; step < 8; step++)
          push(group, step % 2, DAU_ADD, 31, 0, {224'd0, 32'(step + 1)}, '0, (step < 2) ? 0 : 1);
        drain();
        read_expect(group, 2, 31, {224'd0, 32'd36});
      end
    end
  endtask

  // list operations on the connection group
  task automatic set_list(input int conn, input logic [31:0] next_cmdsn, input logic [31:0] max_cmdsn);
    logic [255:0] data;
    data = '0;
    data[CONN_NEXT_CMDSN_LSB +: 32] = next_cmdsn;
    data[CONN_MAX_CMDSN_LSB +: 32] = max_cmdsn;
    data[CONN_HEAD_LSB +: 8] = 8'hee;
    data[CONN_TAIL_LSB +: 8] = 8'hdd;
    push(GROUP_C, C_APB, DAU_WRITE, conn, 0, data, '1);
    drain();
  endtask

  function automatic logic [255:0] pop_data(input int head, input int link, input bit valid);
    return {239'd0, valid, 8'(link), 8'(head)};
  endfunction

  task automatic expect_list(input int conn, input int head, input int tail, input int count,
                             input logic [31:0] next_cmdsn);
    logic [255:0] row;
    row = model_row[GROUP_C][conn];
    check(row[CONN_HEAD_LSB +: 8] == 8'(head) && row[CONN_TAIL_LSB +: 8] == 8'(tail)
          && row[CONN_COUNT_LSB +: 9] == 9'(count) && row[CONN_NEXT_CMDSN_LSB +: 32] == next_cmdsn,
          $sformatf("connection %0d: head %0d tail %0d count %0d next %0d, expected %0d %0d %0d %0d", conn,
                    row[CONN_HEAD_LSB +: 8], row[CONN_TAIL_LSB +: 8], row[CONN_COUNT_LSB +: 9],
                    row[CONN_NEXT_CMDSN_LSB +: 32], head, tail, count, next_cmdsn));
  endtask

  task automatic test_lists();
    // empty list, then two tasks, popped in order
    set_list(5, 100, 200);
    push(GROUP_C, C_SCHED, DAU_POP, 5, 0, pop_data(8'hee, 0, 1), '0, 0, 0);
    push(GROUP_C, C_CMD, DAU_APPEND, 5, 0, {248'd0, 8'd17}, '0, 0, 1);
    drain();
    expect_list(5, 17, 17, 1, 101);
    push(GROUP_C, C_CMD, DAU_APPEND, 5, 0, {248'd0, 8'd42}, '0, 0, 1);
    drain();
    expect_list(5, 17, 42, 2, 102);
    push(GROUP_C, C_SCHED, DAU_POP, 5, 0, pop_data(17, 42, 0), '0, 0, 0);
    push(GROUP_C, C_SCHED, DAU_POP, 5, 0, pop_data(42, 17, 1), '0, 0, 0);
    push(GROUP_C, C_SCHED, DAU_POP, 5, 0, pop_data(17, 42, 1), '0, 0, 1);
    drain();
    expect_list(5, 42, 42, 1, 102);
    push(GROUP_C, C_SCHED, DAU_POP, 5, 0, pop_data(42, 99, 0), '0, 0, 1);
    drain();
    expect_list(5, 42, 42, 0, 102);
    push(GROUP_C, C_SCHED, DAU_POP, 5, 0, pop_data(42, 99, 1), '0, 0, 0);
    drain();

    // window: the head's CmdSN is next CmdSN minus count, compared serially with MaxCmdSN
    set_list(6, 32'hffff_fffe, 32'hffff_ffff);
    for (int step = 0; step < 4; step++)
      push(GROUP_C, C_CMD, DAU_APPEND, 6, 0, {248'd0, 8'(60 + step)}, '0, 0, 1);
    drain();
    expect_list(6, 60, 63, 4, 32'h0000_0002);
    push(GROUP_C, C_SCHED, DAU_POP, 6, 0, pop_data(60, 61, 1), '0, 0, 1);
    push(GROUP_C, C_SCHED, DAU_POP, 6, 0, pop_data(61, 62, 1), '0, 0, 1);
    push(GROUP_C, C_SCHED, DAU_POP, 6, 0, pop_data(62, 63, 1), '0, 0, 0);
    drain();
    push(GROUP_C, C_PARSER, DAU_MAXSN, 6, CONN_MAX_CMDSN_WORD, {224'd0, 32'd0});
    push(GROUP_C, C_SCHED, DAU_POP, 6, 0, pop_data(62, 63, 1), '0, 0, 1);
    drain();
    expect_list(6, 63, 63, 1, 32'h0000_0002);

    // updates of next CmdSN, MaxCmdSN and the count one cycle ahead of a pop
    set_list(8, 100, 100);
    push(GROUP_C, C_CMD, DAU_APPEND, 8, 0, {248'd0, 8'd5}, '0, 0, 1);
    drain();
    push(GROUP_C, C_PARSER, DAU_ADD, 8, CONN_NEXT_CMDSN_WORD, {224'd0, 32'd5});
    push(GROUP_C, C_SCHED, DAU_POP, 8, 0, pop_data(5, 0, 0), '0, 1, 0);
    drain();
    push(GROUP_C, C_PARSER, DAU_MAXSN, 8, CONN_MAX_CMDSN_WORD, {224'd0, 32'd200});
    push(GROUP_C, C_SCHED, DAU_POP, 8, 0, pop_data(5, 0, 0), '0, 1, 1);
    drain();
    push(GROUP_C, C_CMD, DAU_APPEND, 8, 0, {248'd0, 8'd6}, '0, 0, 1);
    drain();
    push(GROUP_C, C_PARSER, DAU_ADD, 8, 7, {224'd0, 32'h0001_0000});
    push(GROUP_C, C_SCHED, DAU_POP, 8, 0, pop_data(6, 9, 0), '0, 1, 0);
    push(GROUP_C, C_PARSER, DAU_ADD, 8, 7, {224'd0, 32'hffff_0000}, '0, 1);
    drain();
    expect_list(8, 6, 6, 1, 107);

    // appends and pops on one row, granted on consecutive cycles
    set_list(7, 500, 1000);
    push(GROUP_C, C_CMD, DAU_APPEND, 7, 0, {248'd0, 8'd1}, '0, 0, 1);
    push(GROUP_C, C_APB, DAU_APPEND, 7, 0, {248'd0, 8'd2}, '0, 0, 1);
    push(GROUP_C, C_PARSER, DAU_APPEND, 7, 0, {248'd0, 8'd3}, '0, 0, 1);
    push(GROUP_C, C_SCHED, DAU_POP, 7, 0, pop_data(1, 2, 1), '0, 0, -1);
    push(GROUP_C, C_CMD, DAU_POP, 7, 0, pop_data(2, 3, 1), '0, 0, -1);
    push(GROUP_C, C_APB, DAU_ADD, 7, 7, {224'd0, 32'd1});
    push(GROUP_C, C_PARSER, DAU_ADD, 7, 3, {224'd0, 32'd10});
    push(GROUP_C, C_SCHED, DAU_APPEND, 7, 0, {248'd0, 8'd4}, '0, 0, 1);
    drain();
  endtask

  // single-port SG group: writes and reads of one row interleaved every cycle
  task automatic test_scatter();
    for (int round = 0; round < 8; round++) begin
      for (int client = 0; client < S_CLIENTS; client++) begin
        push(GROUP_S, client, (client % 2 == 0) ? DAU_WRITE : DAU_READ, 9 + round % 2, 0, random_row());
      end
      drain();
    end
  endtask

  // random traffic on every client, mostly on a few hot rows
  task automatic random_requests(input int count, input int hot);
    for (int step = 0; step < count; step++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int client = 0; client < CLIENTS[group]; client++) begin
          int address;
          int op;
          logic [255:0] data;
          if ($urandom_range(99) < hot)
            address = (group == GROUP_D && $urandom_range(1)) ? 128 + $urandom_range(2) : $urandom_range(2);
          else
            address = $urandom_range(ROWS[group] - 1);
          op = (group == GROUP_S) ? $urandom_range(1) : (group == GROUP_C) ? $urandom_range(9) : $urandom_range(6);
          data = random_row();
          if (op == DAU_POP) begin
            logic [255:0] row;
            row = model_row[group][row_index(group, 8'(address))];
            data = pop_data(row[CONN_HEAD_LSB +: 8], $urandom_range(255), $urandom_range(1));
          end
          push(group, client, 4'(op), address, $urandom_range(7), data, random_row(), $urandom_range(2));
        end
      end
    end
  endtask

  task automatic test_random();
    random_requests(1500, 80);
    drain();
    random_requests(1500, 20);
    drain();
  endtask

  // reset in the middle of traffic, then a request in the first cycle after it
  task automatic test_reset();
    for (int trial = 0; trial < 12; trial++) begin
      random_requests(40, 60);
      wait_cycles(20 + $urandom_range(20));
      rst = 1'b1;
      wait_cycles(1 + trial % 3);
      for (int group = 0; group < GROUPS; group++)
        for (int client = 0; client < CLIENTS[group]; client++) begin
          pending_head[port_of(group, client)] = pending_tail[port_of(group, client)];
          present_valid[group][client] = 1'b0;
          drive(group, client);
        end
      wait_cycles(1);
      rst = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        for (int client = 0; client < CLIENTS[group]; client++) begin
          push(group, client, DAU_WRITE, client, 0, random_row(), '1, 0, -1, (client == 0) ? LATENCY : -1);
          present[group][client] = pending_front(group, client);
          pending_head[port_of(group, client)]++;
          present_valid[group][client] = 1'b1;
          drive(group, client);
        end
      end
      drain();
      for (int row = 0; row < 256; row++)
        if (uncertain[row]) begin
          push(GROUP_S, S_APB, DAU_WRITE, row, 0, random_row());
          uncertain[row] = 1'b0;
        end
      drain();
    end
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    exit(1);
  end

  initial begin
    for (int group = 0; group < GROUPS; group++)
      for (int client = 0; client < MAX_CLIENTS; client++) begin
        present_valid[group][client] = 1'b0;
        taken[group][client] = 1'b0;
        pending_head[port_of(group, client)] = 0;
        pending_tail[port_of(group, client)] = 0;
        outstanding_head[port_of(group, client)] = 0;
        outstanding_tail[port_of(group, client)] = 0;
      end
    for (int row = 0; row < 256; row++)
      uncertain[row] = 1'b0;
    wait_cycles(4);
    rst = 1'b0;
    fill();
    test_latency();
    test_operations();
    test_spacing();
    test_lists();
    test_scatter();
    test_random();
    test_reset();
    test_random();
    check(responses > 5000, $sformatf("only %0d responses", responses));
    $display("responses %0d, stale reads %0d", responses, stale_reads);
    $display("%0d passed, %0d failed", passed, failed);
    exit((failed == 0) ? 0 : 1);
  end

endmodule

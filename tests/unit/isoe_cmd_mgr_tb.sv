// Unit testbench for isoe_cmd_mgr with behavioural DAU groups and a scheduler and completion stand-in
module isoe_cmd_mgr_tb;
  import isoe_pkg::*;

  import "DPI-C" function void exit(input int status);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [255:0] cmd_data = '0;
  logic cmd_last = 1'b0;
  logic [63:0] conn_enable = '0;
  logic [5:0] sweep_conn = '0;
  logic cmd_busy;
  logic free_tag_valid = 1'b0;
  logic [7:0] free_tag = '0;
  logic free_sg_valid = 1'b0;
  logic [7:0] free_sg = '0;
  logic [255:0] tag_allocated;
  logic [255:0] tag_generation;
  logic [31:0] named_tags = '0;
  logic [3:0] named_valid = '0;
  logic rej_valid;
  logic rej_ready = 1'b0;
  logic [127:0] rej_data;
  logic append_valid;
  logic [5:0] append_conn;
  logic exc_event_valid;
  logic [7:0] exc_event_code;

  // DAU groups: 0 descriptor, 1 connection, 2 SG
  logic [2:0] req_valid;
  logic [2:0] req_ready;
  logic [3:0] req_op [3];
  logic [7:0] req_addr [3];
  logic [255:0] req_data [3];
  logic [255:0] req_mask [3];
  logic c_rsp_valid = 1'b0;
  logic [255:0] c_rsp_data = '0;
  logic [5:0] c_addr;
  logic [127:0] s_data;

  assign req_addr[1] = {2'b00, c_addr};
  assign req_data[2] = {128'b0, s_data};
  assign req_mask[1] = '0;
  assign req_mask[2] = {256{1'b1}};

  isoe_cmd_mgr dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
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
    .named_tags(named_tags),
    .named_valid(named_valid),
    .rej_valid(rej_valid),
    .rej_ready(rej_ready),
    .rej_data(rej_data),
    .append_valid(append_valid),
    .append_conn(append_conn),
    .exc_event_valid(exc_event_valid),
    .exc_event_code(exc_event_code),
    .d_req_valid(req_valid[0]),
    .d_req_ready(req_ready[0]),
    .d_req_op(req_op[0]),
    .d_req_addr(req_addr[0]),
    .d_req_data(req_data[0]),
    .d_req_mask(req_mask[0]),
    .c_req_valid(req_valid[1]),
    .c_req_ready(req_ready[1]),
    .c_req_op(req_op[1]),
    .c_req_addr(c_addr),
    .c_req_data(req_data[1]),
    .c_rsp_valid(c_rsp_valid),
    .c_rsp_data(c_rsp_data),
    .s_req_valid(req_valid[2]),
    .s_req_ready(req_ready[2]),
    .s_req_op(req_op[2]),
    .s_req_addr(req_addr[2]),
    .s_req_data(s_data)
  );

  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Each allocation writes the row with the tag's generation flipped, and the vector follows.
  logic       row_written = 1'b0;
  logic [7:0] row_tag;
  logic       row_generation;

  always @(posedge clk) begin
    if (row_written && !rst) begin
      check(tag_generation[row_tag] == row_generation,
            $sformatf("tag %0d generation %0d after allocation, row has %0d", row_tag, tag_generation[row_tag],
                      row_generation));
    end
    row_written <= req_valid[0] && req_ready[0] && (req_mask[0] == '1) && !rst;
    row_tag <= req_addr[0];
    row_generation <= req_data[0][DESC_GENERATION_BIT];
    if (req_valid[0] && req_ready[0] && (req_mask[0] == '1) && !rst) begin
      check(req_data[0][DESC_GENERATION_BIT] != tag_generation[req_addr[0]],
            $sformatf("tag %0d allocated without flipping its generation", req_addr[0]));
    end
  end

  // A tag named for three cycles running must not be allocated. The bench names tags only while no
  // header waits, so no candidate older than that can be in use.
  int named_age [256];

  always @(posedge clk) begin
    for (int t = 0; t < 256; t++) begin
      logic named;
      named = 1'b0;
      for (int entry = 0; entry < 4; entry++) begin
        if (named_valid[entry] && (named_tags[8*entry +: 8] == 8'(t))) begin
          named = 1'b1;
        end
      end
      named_age[t] = named ? named_age[t] + 1 : 0;
    end
    if (req_valid[0] && req_ready[0] && (req_mask[0] == '1) && !rst) begin
      check(named_age[req_addr[0]] < 3, $sformatf("tag %0d allocated while named by a receive request", req_addr[0]));
    end
  end

  // commands
  typedef struct {
    int id;
    logic [5:0] conn;
    logic read;
    logic write;
    logic [2:0] attr;
    logic [31:0] length;
    logic [127:0] cdb;
    logic [63:0] lun;
    logic [15:0] host_id;
    int entries;
    logic [63:0] address [18];
    logic [31:0] size [18];
    int beats;
    logic [255:0] beat [10];
    logic beat_last [10];
    logic [7:0] reject;
  } command_t;

  command_t commands [$];
  int accepted [$];
  int rejected [$];
  logic [15:0] next_host_id = 16'h100;

  function automatic command_t new_command(input logic [5:0] conn, input int entries);
    command_t command;
    int beat;
    command.id = commands.size();
    command.conn = conn;
    command.read = $urandom_range(1);
    command.write = !command.read;
    command.attr = 3'($urandom);
    command.length = $urandom_range(65536);
    command.cdb = {$urandom, $urandom, $urandom, $urandom};
    command.lun = {$urandom, $urandom};
    command.host_id = next_host_id;
    next_host_id++;
    command.entries = entries;
    for (int i = 0; i < 18; i++) begin
      command.address[i] = {$urandom, $urandom};
      command.size[i] = $urandom;
    end
    command.reject = 8'd0;
    if (!conn_enable[conn]) begin
      command.reject = EXC_CONN_DISABLED;
    end
    return command;
  endfunction

  // beats from the fields, with entry presence as given
  function automatic void build_beats(ref command_t command, input int beats, input logic [9:0] entry1_present);
    command.beat[0] = {command.host_id, 3'b0, command.attr, command.write, command.read, 2'b0,
                       command.conn, command.length, command.lun, command.cdb};
    command.beats = beats + 1;
    for (int b = 0; b <= beats; b++) begin
      command.beat_last[b] = (b == beats);
    end
    for (int b = 1; b <= beats; b++) begin
      command.beat[b] = '0;
      command.beat[b][127:0] = {31'b0, 1'b1, command.size[2*b-2], command.address[2*b-2]};
      if (entry1_present[b]) begin
        command.beat[b][255:128] = {31'b0, 1'b1, command.size[2*b-1], command.address[2*b-1]};
      end else begin
        command.beat[b][255:128] = {31'h5a5a, 1'b0, 96'h0};
      end
    end
  endfunction

  function automatic command_t good_command(input logic [5:0] conn, input int entries);
    command_t command;
    logic [9:0] present;
    command = new_command(conn, entries);
    present = '1;
    if (entries % 2 == 1) begin
      present[(entries + 1) / 2] = 1'b0;
    end
    build_beats(command, (entries + 1) / 2, present);
    return command;
  endfunction

  // command driver, beats change at the falling edge
  logic [255:0] beat_queue [$];
  logic beat_last_queue [$];
  int gap_percent = 0;
  int headers_taken = 0;
  int header_cycle [$];
  logic expect_header = 1'b1;

  task automatic send(input command_t command);
    commands.push_back(command);
    for (int b = 0; b < command.beats; b++) begin
      beat_queue.push_back(command.beat[b]);
      beat_last_queue.push_back(command.beat_last[b]);
    end
    if (command.reject != 0) begin
      rejected.push_back(command.id);
    end else begin
      accepted.push_back(command.id);
    end
  endtask

  // cmd_ready can be high in the cycle where rst rises, because only the top forces it low there, so
  // the bench counts no beat taken while rst is high.
  logic cmd_take;

  assign cmd_take = cmd_valid && cmd_ready && !rst;

  always @(posedge clk) begin
    if (cmd_take) begin
      if (expect_header) begin
        headers_taken++;
        header_cycle.push_back(cycle);
      end
      expect_header <= cmd_last;
    end
  end

  // release_pending lets the first beat be driven in the first cycle after reset
  bit release_pending = 1'b0;
  bit beat_taken = 1'b0;

  always @(posedge clk) begin
    beat_taken <= cmd_take;
  end

  always @(negedge clk) begin
    if (rst && !release_pending) begin
      cmd_valid <= 1'b0;
    end else if (!cmd_valid || beat_taken) begin
      if (beat_taken) begin
        void'(beat_queue.pop_front());
        void'(beat_last_queue.pop_front());
      end
      if (beat_queue.size() > 0 && int'($urandom_range(99)) >= gap_percent) begin
        cmd_valid <= 1'b1;
        cmd_data <= beat_queue[0];
        cmd_last <= beat_last_queue[0];
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // DAU groups, port register semantics and a five-cycle answer
  logic [255:0] desc_store [256];
  logic [255:0] conn_store [64];
  logic [127:0] sg_store [256];
  int grant_percent [3] = '{100, 100, 100};
  logic [2:0] port_valid = '0;
  logic [3:0] port_op [3];
  logic [7:0] port_addr [3];
  logic [255:0] port_data [3];
  logic [255:0] port_mask [3];
  logic [255:0] c_answer [$];
  int c_answer_cycle [$];
  logic [2:0] held_valid = '0;
  logic [3:0] held_op [3];
  logic [7:0] held_addr [3];
  logic [255:0] held_data [3];
  logic [255:0] held_mask [3];
  int taken [3] = '{0, 0, 0};

  assign req_ready = ~port_valid & {3{!rst}};

  // scoreboard of the pending lists: tag and CmdSN per connection in append order
  int list_tag [64][$];
  logic [31:0] list_sn [64][$];
  int tag_command [256];
  logic [7:0] tag_sg [256][$];
  int appends_granted = 0;
  int append_pulses [64];
  int appended [64];
  int links_written = 0;

  task automatic check_command_rows(input int tag, input int id, input bit at_append);
    command_t command;
    logic [255:0] row;
    logic [7:0] index;
    command = commands[id];
    row = desc_store[tag];
    check(row[127:0] == command.cdb, $sformatf("tag %0d CDB", tag));
    check(row[191:128] == command.lun, $sformatf("tag %0d LUN", tag));
    check(row[223:192] == command.length, $sformatf("tag %0d length", tag));
    check(row[229:224] == command.conn && row[DESC_READ_BIT] == command.read
          && row[DESC_WRITE_BIT] == command.write && row[234:232] == command.attr,
          $sformatf("tag %0d connection and flags", tag));
    check((row[DESC_LINK_VALID_BIT] == 1'b0 || !at_append) && row[DESC_BUILT_BIT] == 1'b0 && row[255] == 1'b0
          && row[DESC_STATUS_TAKEN_BIT] == 1'b0,
          $sformatf("tag %0d link valid or built bit set at append", tag));
    index = row[DESC_FIRST_SG_LSB +: 8];
    tag_sg[tag].delete();
    for (int e = 0; e < command.entries; e++) begin
      logic [127:0] entry;
      entry = sg_store[index];
      tag_sg[tag].push_back(index);
      check(entry[63:0] == command.address[e] && entry[95:64] == command.size[e],
            $sformatf("tag %0d SG entry %0d at %0d", tag, e, index));
      check(entry[127:112] == command.host_id, $sformatf("tag %0d SG entry %0d host id", tag, e));
      check(entry[SG_LAST_BIT] == (e == command.entries - 1), $sformatf("tag %0d SG entry %0d last flag", tag, e));
      check(entry[111:105] == 7'b0, $sformatf("tag %0d SG entry %0d reserved bits", tag, e));
      if (e == command.entries - 1) begin
        check(entry[103:96] == 8'b0, $sformatf("tag %0d last SG entry next index", tag));
      end
      index = entry[103:96];
    end
  endtask

  for (genvar g = 0; g < 3; g++) begin : g_group
    always @(posedge clk) begin
      if (rst) begin
        port_valid[g] <= 1'b0;
        held_valid[g] <= 1'b0;
      end else begin
        // a request stays steady until taken
        if (held_valid[g]) begin
          check(req_valid[g] && req_op[g] == held_op[g] && req_addr[g] == held_addr[g]
                && req_data[g] == held_data[g] && req_mask[g] == held_mask[g],
                $sformatf("group %0d request changed before it was taken", g));
        end
        held_valid[g] <= req_valid[g] && !req_ready[g];
        held_op[g] <= req_op[g];
        held_addr[g] <= req_addr[g];
        held_data[g] <= req_data[g];
        held_mask[g] <= req_mask[g];

        if (port_valid[g] && int'($urandom_range(99)) < grant_percent[g]) begin
          logic [255:0] row;
          port_valid[g] <= 1'b0;
          case (g)
            0: begin
              check(port_op[g] == DAU_WRITE, "descriptor request is not a write");
              row = desc_store[port_addr[g]];
              if (port_mask[g] != {256{1'b1}}) begin
                int old_tail;
                int position;
                // link write into the old tail
                links_written++;
                old_tail = port_addr[g];
                check(port_mask[g] == (256'h1ff << DESC_LINK_LSB), "link write mask");
                check(port_data[g][DESC_LINK_VALID_BIT], "link write without valid bit");
                position = -1;
                foreach (list_tag[row[229:224]][i]) begin
                  if (list_tag[row[229:224]][i] == old_tail) begin
                    position = i;
                  end
                end
                check(position >= 0 && position + 1 < list_tag[row[229:224]].size(),
                      $sformatf("link written into tag %0d, which is not inside a list", old_tail));
                if (position >= 0 && position + 1 < list_tag[row[229:224]].size()) begin
                  check(port_data[g][DESC_LINK_LSB +: 8] == 8'(list_tag[row[229:224]][position + 1]),
                        $sformatf("link of tag %0d", old_tail));
                end
              end
              desc_store[port_addr[g]] = (row & ~port_mask[g]) | (port_data[g] & port_mask[g]);
            end
            1: begin
              int tag;
              int id;
              logic [5:0] conn;
              check(port_op[g] == DAU_APPEND, "connection request is not an append");
              check(port_data[g][255:8] == '0, "append data above the tag");
              conn = port_addr[g][5:0];
              row = conn_store[conn];
              c_answer.push_back(row);
              c_answer_cycle.push_back(cycle + 4);
              tag = port_data[g][7:0];
              appends_granted++;
              if (accepted.size() == 0) begin
                check(0, "append without an accepted command");
              end else begin
                id = accepted.pop_front();
                check(commands[id].conn == conn, $sformatf("append of command %0d on connection %0d", id, conn));
                tag_command[tag] = id;
                check_command_rows(tag, id, 1'b1);
              end
              check(tag_allocated[tag], $sformatf("appended tag %0d is not allocated", tag));
              list_tag[conn].push_back(tag);
              list_sn[conn].push_back(row[127:96]);
              appended[conn]++;
              if (row[248:240] == 9'd0) begin
                row[231:224] = 8'(tag);
              end
              row[239:232] = 8'(tag);
              row[248:240] = row[248:240] + 9'd1;
              row[127:96] = row[127:96] + 32'd1;
              conn_store[conn] = row;
            end
            default: begin
              check(port_op[g] == DAU_WRITE, "SG request is not a write");
              sg_store[port_addr[g]] = port_data[g][127:0];
            end
          endcase
        end

        if (req_valid[g] && req_ready[g]) begin
          port_valid[g] <= 1'b1;
          port_op[g] <= req_op[g];
          port_addr[g] <= req_addr[g];
          port_data[g] <= req_data[g];
          port_mask[g] <= req_mask[g];
          taken[g]++;
        end
      end
    end
  end

  always @(negedge clk) begin
    c_rsp_valid <= 1'b0;
    c_rsp_data <= {8{32'hdead_beef}};
    if (rst) begin
      c_answer.delete();
      c_answer_cycle.delete();
    end else if (c_answer.size() > 0 && c_answer_cycle[0] == cycle) begin
      c_rsp_valid <= 1'b1;
      c_rsp_data <= c_answer.pop_front();
      void'(c_answer_cycle.pop_front());
    end
  end

  // scheduler and completion stand-in: pop heads in CmdSN order, check, then free
  int pop_percent = 20;
  int popped = 0;
  logic [7:0] tag_free_queue [$];
  logic [7:0] sg_free_queue [$];
  logic [31:0] popped_sn [64];
  logic popped_any [64];
  bit popping = 1'b1;
  bit hold_tags = 1'b0;
  logic [7:0] held_tags [$];

  always @(posedge clk) begin
    if (!rst && popping && int'($urandom_range(99)) < pop_percent) begin
      logic [5:0] conn;
      logic [255:0] row;
      logic [7:0] head;
      logic [255:0] head_row;
      conn = 6'($urandom_range(63));
      row = conn_store[conn];
      check(row[248:240] == 9'(list_tag[conn].size()), $sformatf("connection %0d count", conn));
      if (list_tag[conn].size() > 0) begin
        head = row[231:224];
        head_row = desc_store[head];
        check(head == 8'(list_tag[conn][0]), $sformatf("connection %0d head", conn));
        if (row[248:240] == 9'd1 || head_row[DESC_LINK_VALID_BIT]) begin
          check(row[127:96] - 32'(row[248:240]) == list_sn[conn][0], $sformatf("connection %0d CmdSN", conn));
          if (popped_any[conn]) begin
            check(list_sn[conn][0] == popped_sn[conn] + 32'd1, $sformatf("connection %0d CmdSN not consecutive", conn));
          end
          popped_any[conn] = 1'b1;
          popped_sn[conn] = list_sn[conn][0];
          if (row[248:240] > 9'd1) begin
            check(head_row[DESC_LINK_LSB +: 8] == 8'(list_tag[conn][1]), $sformatf("connection %0d link", conn));
            row[231:224] = head_row[DESC_LINK_LSB +: 8];
          end
          row[248:240] = row[248:240] - 9'd1;
          conn_store[conn] = row;
          check_command_rows(head, tag_command[head], 1'b0);
          if (hold_tags) begin
            held_tags.push_back(head);
          end else begin
            tag_free_queue.push_back(head);
          end
          foreach (tag_sg[head][i]) begin
            sg_free_queue.push_back(tag_sg[head][i]);
          end
          void'(list_tag[conn].pop_front());
          void'(list_sn[conn].pop_front());
          popped++;
        end
      end
    end
  end

  always @(negedge clk) begin
    free_tag_valid <= 1'b0;
    free_sg_valid <= 1'b0;
    if (!rst) begin
      if (tag_free_queue.size() > 0) begin
        free_tag_valid <= 1'b1;
        free_tag <= tag_free_queue.pop_front();
      end
      if (sg_free_queue.size() > 0) begin
        free_sg_valid <= 1'b1;
        free_sg <= sg_free_queue.pop_front();
      end
    end
  end

  // append pulses and rejected completions
  int rej_percent = 100;
  int rejects_seen = 0;
  int events_seen = 0;
  logic [7:0] event_codes [$];

  always @(posedge clk) begin
    if (!rst) begin
      if (append_valid) begin
        append_pulses[append_conn]++;
      end
      if (exc_event_valid) begin
        events_seen++;
        event_codes.push_back(exc_event_code);
      end
      if (rej_valid && rej_ready) begin
        rejects_seen++;
        if (rejected.size() == 0) begin
          check(0, "rejected completion without a rejected command");
        end else begin
          command_t command;
          logic [127:0] expected;
          logic [7:0] code;
          command = commands[rejected.pop_front()];
          code = event_codes.size() > 0 ? event_codes.pop_front() : 8'hff;
          expected = '0;
          expected[15:0] = command.host_id;
          expected[29:24] = command.conn;
          expected[31:30] = CPL_REJECTED;
          expected[55:48] = command.reject;
          check(rej_data == expected, $sformatf("rejected completion %h, expected %h", rej_data, expected));
          check(code == command.reject, $sformatf("exception event code %0d, expected %0d", code, command.reject));
        end
      end
    end
  end

  always @(negedge clk) begin
    rej_ready <= int'($urandom_range(99)) < rej_percent;
  end

  // cmd_ready is low in every cycle after an edge that saw rst high
  bit reset_edge = 1'b0;

  always @(posedge clk) begin
    if (reset_edge) begin
      check(!cmd_ready, "cmd_ready high during reset");
    end
    reset_edge = rst;
  end

  // tag bookkeeping: a tag is live from allocation until it is freed
  int live_tags;

  always @(posedge clk) begin
    live_tags = 0;
    for (int t = 0; t < 256; t++) begin
      live_tags += int'(tag_allocated[t]);
    end
  end

  task automatic wait_idle(input int limit);
    int waited = 0;
    while ((beat_queue.size() > 0 || accepted.size() > 0 || rejected.size() > 0 || cmd_busy_any()
            || tag_free_queue.size() > 0 || sg_free_queue.size() > 0 || lists_busy())
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, "traffic did not drain");
    repeat (10) @(posedge clk);
  endtask

  function automatic bit lists_busy();
    for (int c = 0; c < 64; c++) begin
      if (list_tag[c].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit cmd_busy_any();
    return dut.c_req_valid || c_answer.size() > 0 || port_valid != 0;
  endfunction

  task automatic enable_all();
    for (int c = 0; c < 64; c++) begin
      conn_store[c][248:240] = 9'd0;
      conn_store[c][127:96] = $urandom;
      conn_store[c][239:224] = 16'($urandom);
      list_tag[c].delete();
      list_sn[c].delete();
      popped_any[c] = 1'b0;
    end
  endtask

  task automatic random_traffic(input int count, input int connections);
    for (int i = 0; i < count; i++) begin
      send(good_command(6'($urandom_range(connections - 1)), $urandom_range(1, 16)));
    end
  endtask

  command_t command;
  int sg_free_before;
  int live_before;
  int first_cycle;

  initial begin
    for (int r = 0; r < 256; r++) begin
      desc_store[r] = {8{$urandom}};
      sg_store[r] = {4{$urandom}};
      // stale links that allocation must clear
      desc_store[r][DESC_LINK_VALID_BIT] = 1'b1;
    end
    for (int c = 0; c < 64; c++) begin
      conn_store[c] = {8{$urandom}};
      append_pulses[c] = 0;
      appended[c] = 0;
    end
    enable_all();

    repeat (5) @(negedge clk);
    rst <= 1'b0;
    conn_enable <= 64'hffff_ffff_ffff_fff0;
    @(negedge clk);

    // basic commands on a few connections, every entry count
    for (int n = 1; n <= 16; n++) begin
      send(good_command(6'(4 + n % 3), n));
    end
    wait_idle(4000);
    check(popped == 16, $sformatf("%0d of 16 tasks popped", popped));

    // rejected commands: disabled connection and bad flags
    send(good_command(6'd2, 2));
    command = good_command(6'd9, 1);
    command.write = 1'b1;
    command.read = 1'b1;
    command.reject = EXC_BAD_COMMAND;
    build_beats(command, 1, 10'b0);
    send(command);
    command = good_command(6'd9, 3);
    command.write = 1'b0;
    command.read = 1'b0;
    command.length = 32'd1;
    command.reject = EXC_BAD_COMMAND;
    build_beats(command, 2, 10'b0000000010);
    send(command);
    command = good_command(6'd9, 1);
    command.write = 1'b0;
    command.read = 1'b0;
    command.length = 32'd0;
    build_beats(command, 1, 10'b0);
    send(command);
    wait_idle(4000);
    check(live_tags == 0, "tags left after rejects");

    // malformed SG lists are rejected after allocation and rolled back
    sg_free_before = dut.sg_free_count;
    command = good_command(6'd10, 18);
    command.reject = EXC_BAD_COMMAND;
    build_beats(command, 9, 10'h3fe);
    send(command);
    command = good_command(6'd10, 6);
    command.reject = EXC_BAD_COMMAND;
    build_beats(command, 3, 10'b0000001010);
    send(command);
    command = good_command(6'd11, 4);
    command.reject = EXC_BAD_COMMAND;
    build_beats(command, 2, 10'b0000000110);
    command.beat[2][96] = 1'b0;
    send(command);
    command = good_command(6'd11, 1);
    command.reject = EXC_BAD_COMMAND;
    build_beats(command, 0, 10'b0);
    send(command);
    send(good_command(6'd11, 16));
    wait_idle(4000);
    check(live_tags == 0, "tags left after rollback");
    check(dut.sg_free_count == sg_free_before, $sformatf("SG free count %0d after rollback, expected %0d",
                                                         dut.sg_free_count, sg_free_before));

    // random traffic with DAU stalls, rejects held off and gaps on the command port
    grant_percent = '{40, 50, 60};
    rej_percent = 30;
    gap_percent = 30;
    conn_enable[20] <= 1'b0;
    @(negedge clk);
    for (int i = 0; i < 200; i++) begin
      if (i % 17 == 5) begin
        send(good_command(6'd20, $urandom_range(1, 4)));
      end else begin
        send(good_command(6'($urandom_range(8, 15)), $urandom_range(1, 16)));
      end
    end
    wait_idle(40000);
    conn_enable[20] <= 1'b1;

    // a slow descriptor group: the append must still wait for the descriptor write's grant
    grant_percent = '{5, 100, 100};
    for (int i = 0; i < 30; i++) begin
      send(good_command(6'($urandom_range(8, 11)), 1));
    end
    wait_idle(40000);

    // the sweep waits for commands of its connection
    grant_percent = '{100, 20, 100};
    sweep_conn <= 6'd30;
    @(negedge clk);
    check(!cmd_busy, "cmd_busy without commands");
    send(good_command(6'd31, 2));
    send(good_command(6'd30, 2));
    wait (dut.append_valid === 1'b1);
    @(negedge clk);
    check(cmd_busy, "cmd_busy low while a command of the swept connection waits for its append");
    wait_idle(4000);
    check(!cmd_busy, "cmd_busy after the append");
    grant_percent = '{100, 100, 100};

    // throughput: one SG beat per command, everything ready
    rej_percent = 100;
    gap_percent = 0;
    pop_percent = 100;
    begin
      int start;
      int stop;
      int first;
      first = headers_taken;
      for (int i = 0; i < 80; i++) begin
        send(good_command(6'($urandom_range(16, 23)), 1 + i % 2));
      end
      wait_idle(4000);
      start = header_cycle[first + 8];
      stop = header_cycle[first + 72];
      $display("FIGURE cmd_header_cycles %0.2f", real'(stop - start) / 64.0);
      check(stop - start <= 8 * 64, "command manager slower than one command every 8 cycles");
    end

    // tags run out while their SG indices come back: cmd_ready stays low before a header
    hold_tags = 1'b1;
    for (int i = 0; i < 260; i++) begin
      send(good_command(6'($urandom_range(24, 27)), 1));
    end
    repeat (3000) @(posedge clk);
    check(live_tags == 256, $sformatf("%0d tags live, expected all", live_tags));
    check(!cmd_ready, "cmd_ready high with no tag free");
    check(dut.sg_free_count >= 16, "SG indices should not be the limit here");
    hold_tags = 1'b0;
    while (held_tags.size() > 0) begin
      tag_free_queue.push_back(held_tags.pop_front());
    end
    wait_idle(20000);

    // SG indices run out: a header needs 16 free
    popping = 1'b0;
    for (int i = 0; i < 18; i++) begin
      send(good_command(6'd28, 15));
    end
    repeat (2000) @(posedge clk);
    check(dut.sg_free_count < 16, $sformatf("SG free count %0d with headers waiting", dut.sg_free_count));
    check(!cmd_ready, "cmd_ready high with too few SG indices");
    popping = 1'b1;
    wait_idle(20000);

    // tags named by receive requests are skipped, and a header waits when every free tag is named
    hold_tags = 1'b1;
    @(negedge clk);
    named_tags = {8'd3, 8'd2, 8'd1, 8'd0};
    named_valid = 4'hf;
    repeat (4) @(negedge clk);
    for (int i = 0; i < 254; i++) begin
      send(good_command(6'($urandom_range(24, 27)), 1));
    end
    repeat (3000) @(posedge clk);
    check(live_tags == 252, $sformatf("%0d tags live with four named, expected 252", live_tags));
    check(tag_allocated[3:0] == 4'd0, "a named tag was allocated");
    begin
      bit ready_seen;
      ready_seen = 1'b0;
      repeat (50) begin
        @(posedge clk);
        ready_seen |= cmd_ready;
      end
      check(!ready_seen, "cmd_ready high while every free tag is named");
    end
    @(negedge clk);
    named_valid[2] = 1'b0;
    repeat (200) @(posedge clk);
    check(live_tags == 253 && tag_allocated[2] && (tag_allocated[1:0] == 2'd0) && !tag_allocated[3],
          "the tag whose name was dropped should be the only one of the four allocated");
    @(negedge clk);
    named_valid = 4'h0;
    repeat (200) @(posedge clk);
    check(live_tags == 254 && tag_allocated[0], "tag 0 not allocated once its name was dropped");
    hold_tags = 1'b0;
    while (held_tags.size() > 0) begin
      tag_free_queue.push_back(held_tags.pop_front());
    end
    wait_idle(20000);

    // core reset in mid traffic, then a command in the first cycle after it
    gap_percent = 0;
    grant_percent = '{60, 60, 60};
    for (int i = 0; i < 30; i++) begin
      send(good_command(6'($urandom_range(32, 40)), $urandom_range(1, 16)));
    end
    repeat (60) @(posedge clk);
    @(negedge clk);
    rst <= 1'b1;
    beat_queue.delete();
    beat_last_queue.delete();
    accepted.delete();
    rejected.delete();
    tag_free_queue.delete();
    sg_free_queue.delete();
    event_codes.delete();
    expect_header = 1'b1;
    repeat (4) @(negedge clk);
    check(tag_allocated == '0, "tags allocated during reset");
    check(!append_valid && !rej_valid && !exc_event_valid, "outputs during reset");
    enable_all();
    grant_percent = '{100, 100, 100};
    send(good_command(6'd41, 3));
    @(posedge clk);
    release_pending = 1'b1;
    @(negedge clk);
    rst <= 1'b0;
    @(posedge clk);
    release_pending = 1'b0;
    first_cycle = cycle;
    wait (headers_taken > 0 && header_cycle[$] >= first_cycle);
    $display("command driven in the first cycle after reset, taken at edge %0d after release",
             header_cycle[$] - first_cycle + 1);
    wait_idle(4000);
    check(dut.sg_free_count == 256, "SG indices not all free after reset traffic");

    $display("isoe_cmd_mgr_tb: %0d commands, %0d appends, %0d links, %0d pops, %0d rejects, %0d errors",
             commands.size(), appends_granted, links_written, popped, rejects_seen, errors);
    for (int c = 0; c < 64; c++) begin
      check(append_pulses[c] == appended[c] || c >= 32,
            $sformatf("connection %0d: %0d pulses for %0d appends", c, append_pulses[c], appended[c]));
    end
    if (errors == 0) begin
      $display("PASS isoe_cmd_mgr_tb");
      exit(0);
    end
    $display("FAIL isoe_cmd_mgr_tb");
    exit(1);
  end

  initial begin
    #2ms;
    $display("FAIL isoe_cmd_mgr_tb: time-out");
    exit(1);
  end

endmodule

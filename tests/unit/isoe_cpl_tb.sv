// Unit bench for isoe_cpl. Inputs change at the falling edge so they never race the gated clocks.
module isoe_cpl_tb;
  import isoe_pkg::*;

  logic         clk = 1'b0;
  logic         rst;
  logic         scan_en = 1'b0;

  logic         cplq_valid;
  logic         cplq_ready;
  logic [127:0] cplq_data;
  logic [7:0]   cplq_first_sg;
  logic         cplq_single;
  logic         cplq_write;
  logic         cplq_generation;
  logic         txexc_valid;
  logic         txexc_ready;
  logic [127:0] txexc_data;
  logic         txexc_generation;
  logic         rej_valid;
  logic         rej_ready;
  logic [127:0] rej_data;
  logic         sweep_req;
  logic [5:0]   sweep_conn;
  logic         sweep_busy;
  logic         rx_idle;
  logic         tx_idle;
  logic [255:0] tag_allocated;
  logic [255:0] tag_generation;
  logic [47:0]  flight_tags = '0;
  logic [5:0]   flight_valid = '0;
  logic [5:0]   flight_late = '0;
  logic         cancel_valid;
  logic [7:0]   cancel_tag;
  logic         intake_hold;
  logic         desc_req_valid;
  logic         desc_req_ready;
  logic [7:0]   desc_req_addr;
  logic         desc_rsp_valid;
  logic [255:0] desc_rsp_data;
  logic         sg_req_valid;
  logic         sg_req_ready;
  logic [7:0]   sg_req_addr;
  logic         sg_rsp_valid;
  logic [127:0] sg_rsp_data;
  logic         free_sg_valid;
  logic [7:0]   free_sg;
  logic         free_tag_valid;
  logic [7:0]   free_tag;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_data;

  isoe_cpl dut (.*);

  always #1 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // -------------------------------------------------------------------------------------------------
  // tasks and memories

  logic [255:0] desc_mem [256];
  logic [127:0] sg_mem [256];
  logic         live [256];
  int           ended [256];
  logic         shown [256];
  logic [255:0] generation = '0;
  int           sweep_target = -1;

  // a task with a chain of SG entries from first, count entries long
  task automatic make_task(input int tag, input int conn, input int first, input int count,
                           input logic [15:0] host, input logic read, input logic built,
                           input int bytes);
    logic [255:0] row;
    row = '0;
    row[DESC_SENT_LSB +: 32] = 32'(bytes + 1);
    row[DESC_RECEIVED_LSB +: 32] = 32'(bytes);
    row[DESC_CONN_LSB +: 6] = 6'(conn);
    row[DESC_READ_BIT] = read;
    row[DESC_WRITE_BIT] = !read;
    row[DESC_FIRST_SG_LSB +: 8] = 8'(first);
    row[DESC_BUILT_BIT] = built;
    generation[tag] = !generation[tag];
    row[DESC_GENERATION_BIT] = generation[tag];
    desc_mem[tag] = row;
    for (int i = 0; i < count; i++) begin
      sg_mem[first + i] = {host, 7'd0, i == count - 1, 8'(first + i + 1), 32'(100 + i), 64'(i)};
    end
    live[tag] = 1'b1;
    ended[tag] = 0;
    shown[tag] = 1'b0;
  endtask

  function automatic logic [127:0] word(input int tag, input int conn, input logic [1:0] kind,
                                        input logic [7:0] code, input logic [15:0] host);
    logic [127:0] w;
    w = '0;
    w[15:0] = host;
    w[23:16] = 8'(tag);
    w[29:24] = 6'(conn);
    w[31:30] = kind;
    w[39:32] = 8'h11;
    w[47:40] = 8'h22;
    w[55:48] = code;
    w[95:64] = 32'(tag * 3);
    w[127:96] = 32'(tag * 7);
    return w;
  endfunction

  // -------------------------------------------------------------------------------------------------
  // sources: placement, transmit side, command manager rejects

  logic [127:0] p_word [$];
  logic [127:0] p_want [$];
  logic [7:0]   p_first [$];
  logic         p_single [$];
  logic         p_write [$];
  logic         p_generation [$];
  logic [127:0] t_word [$];
  logic         t_generation [$];
  logic [127:0] r_word [$];
  logic [127:0] expect_post [$];
  logic         hold_rx_idle = 1'b0;
  logic         hold_tx_idle = 1'b0;
  logic         drop_tx = 1'b0;
  logic         drop_place = 1'b0;
  int           cancels [$];

  always @(posedge clk) begin
    if (cplq_valid && cplq_ready) begin
      if (!drop_place) begin
        logic [127:0] want;
        want = p_want[0];
        if (p_write[0]) begin
          want[127:96] = desc_mem[p_word[0][23:16]][DESC_SENT_LSB +: 32];
        end
        expect_post.push_back(want);
      end
      void'(p_word.pop_front());
      void'(p_want.pop_front());
      void'(p_first.pop_front());
      void'(p_single.pop_front());
      void'(p_write.pop_front());
      void'(p_generation.pop_front());
    end
    if (txexc_valid && txexc_ready) begin
      if (!drop_tx) begin
        expect_post.push_back(t_word[0]);
      end
      void'(t_word.pop_front());
      void'(t_generation.pop_front());
    end
    if (rej_valid && rej_ready) begin
      expect_post.push_back(r_word[0]);
      void'(r_word.pop_front());
    end
    if (int'(cplq_valid && cplq_ready) + int'(txexc_valid && txexc_ready && !drop_tx)
        + int'(rej_valid && rej_ready) > 1) begin
      fail("two causes accepted in one cycle");
    end
    if ((cplq_ready || txexc_ready || rej_ready) && dut.sweeping) begin
      fail("a cause could be accepted during a sweep");
    end
    if (cancel_valid) begin
      cancels.push_back(int'(cancel_tag));
    end
  end

  // Every accepted completion of a task names no task that the transmit list holds, except that a
  // transmit exception passes entries marked late. The look-up is one cycle old, so the list of the
  // cycle before is checked.
  logic [47:0] flight_tags_before;
  logic [5:0]  flight_valid_before;
  logic [5:0]  flight_late_before;

  always @(posedge clk) begin
    if (!rst && ((cplq_valid && cplq_ready && !drop_place) || (txexc_valid && txexc_ready && !drop_tx))) begin
      int tag;
      logic place;
      place = cplq_valid && cplq_ready && !drop_place;
      tag = place ? int'(cplq_data[23:16]) : int'(txexc_data[23:16]);
      for (int job = 0; job < 6; job++) begin
        if (flight_valid_before[job] && (place || !flight_late_before[job])
            && (flight_tags_before[8*job +: 8] == 8'(tag))) begin
          fail($sformatf("completion of tag %0d accepted while transmit entry %0d names it", tag, job));
        end
      end
    end
    flight_tags_before <= flight_tags;
    flight_valid_before <= flight_valid;
    flight_late_before <= flight_late;
  end

  always @(negedge clk) begin
    cplq_valid <= (p_word.size() != 0);
    if (p_word.size() != 0) begin
      cplq_data <= p_word[0];
      cplq_first_sg <= p_first[0];
      cplq_single <= p_single[0];
      cplq_write <= p_write[0];
      cplq_generation <= p_generation[0];
    end
    txexc_valid <= (t_word.size() != 0);
    if (t_word.size() != 0) begin
      txexc_data <= t_word[0];
      txexc_generation <= t_generation[0];
    end
    rej_valid <= (r_word.size() != 0);
    if (r_word.size() != 0) begin
      rej_data <= r_word[0];
    end
    rx_idle <= (p_word.size() == 0) && !hold_rx_idle;
    tx_idle <= (t_word.size() == 0) && !hold_tx_idle;
  end

  // -------------------------------------------------------------------------------------------------
  // DAU stand-ins, five cycles from the taking edge, in order

  int d_addr [$];
  int d_due [$];
  int s_addr [$];
  int s_due [$];
  int dau_ready_percent = 70;

  always @(posedge clk) begin
    if (desc_req_valid && desc_req_ready) begin
      d_addr.push_back(int'(desc_req_addr));
      d_due.push_back(cycle + 5);
    end
    if (sg_req_valid && sg_req_ready) begin
      s_addr.push_back(int'(sg_req_addr));
      s_due.push_back(cycle + 5);
    end
  end

  always @(negedge clk) begin
    desc_req_ready <= ($urandom_range(99) < dau_ready_percent);
    sg_req_ready <= ($urandom_range(99) < dau_ready_percent);
    desc_rsp_valid <= 1'b0;
    sg_rsp_valid <= 1'b0;
    if (d_due.size() != 0 && d_due[0] <= cycle) begin
      desc_rsp_valid <= 1'b1;
      desc_rsp_data <= desc_mem[d_addr[0]];
      void'(d_addr.pop_front());
      void'(d_due.pop_front());
    end
    if (s_due.size() != 0 && s_due[0] <= cycle) begin
      sg_rsp_valid <= 1'b1;
      sg_rsp_data <= sg_mem[s_addr[0]];
      void'(s_addr.pop_front());
      void'(s_due.pop_front());
    end
  end

  // -------------------------------------------------------------------------------------------------
  // command manager stand-in: tag_allocated drops two cycles after free_tag, frees checked in list order

  logic [255:0] allocated;
  int           freed_sg [$];
  int           clear_tag [$];
  int           clear_due [$];
  int           frees = 0;

  always @(negedge clk) begin
    if (clear_due.size() != 0 && clear_due[0] <= cycle) begin
      allocated[clear_tag[0]] = 1'b0;
      void'(clear_tag.pop_front());
      void'(clear_due.pop_front());
    end
    tag_allocated <= allocated;
    tag_generation <= generation;
  end

  always @(posedge clk) begin
    if (free_sg_valid) begin
      freed_sg.push_back(int'(free_sg));
    end
    if (free_tag_valid) begin
      int first;
      int index;
      int count;
      frees++;
      if (!live[free_tag]) begin
        fail($sformatf("tag %0d freed but not live", free_tag));
      end
      if (!shown[free_tag]) begin
        fail($sformatf("tag %0d freed before its completion was posted", free_tag));
      end
      first = int'(desc_mem[free_tag][DESC_FIRST_SG_LSB +: 8]);
      index = first;
      count = 0;
      forever begin
        if (freed_sg.size() <= count || freed_sg[count] != index) begin
          fail($sformatf("tag %0d: SG index %0d not freed in list order", free_tag, index));
          break;
        end
        count++;
        if (sg_mem[index][SG_LAST_BIT]) begin
          break;
        end
        index = int'(sg_mem[index][SG_NEXT_LSB +: 8]);
      end
      if (freed_sg.size() != count) begin
        fail($sformatf("tag %0d: %0d SG indexes freed, list has %0d", free_tag, freed_sg.size(), count));
      end
      freed_sg.delete();
      live[free_tag] = 1'b0;
      clear_tag.push_back(int'(free_tag));
      clear_due.push_back(cycle + 2);
    end
  end

  // -------------------------------------------------------------------------------------------------
  // host stand-in and checks of what is posted

  int cpl_ready_percent = 60;
  int posted = 0;
  int aborts = 0;
  int aborts_expected = 0;

  always @(negedge clk) begin
    cpl_ready <= ($urandom_range(99) < cpl_ready_percent);
  end

  // The top forces cpl_valid low in the cycle where rst rises, so the host sees nothing while rst is high.
  always @(posedge clk) begin
    if (cpl_valid && !rst) begin
      shown[cpl_data[23:16]] = 1'b1;
    end
    if (cpl_valid && cpl_ready && !rst) begin
      int tag;
      posted++;
      tag = int'(cpl_data[23:16]);
      if (cpl_data[31:30] == CPL_ABORTED) begin
        logic [127:0] want;
        logic [255:0] row;
        int bytes;
        aborts++;
        row = desc_mem[tag];
        bytes = 0;
        if (row[DESC_BUILT_BIT]) begin
          bytes = row[DESC_READ_BIT] ? int'(row[DESC_RECEIVED_LSB +: 32]) : int'(row[DESC_SENT_LSB +: 32]);
        end
        want = '0;
        want[15:0] = sg_mem[row[DESC_FIRST_SG_LSB +: 8]][SG_HOST_ID_LSB +: 16];
        want[23:16] = 8'(tag);
        want[29:24] = 6'(sweep_target);
        want[31:30] = CPL_ABORTED;
        want[55:48] = EXC_CONN_DISABLED;
        want[127:96] = 32'(bytes);
        if (cpl_data != want) begin
          fail($sformatf("aborted completion %h, expected %h", cpl_data, want));
        end
        if (!live[tag] || row[DESC_CONN_LSB +: 6] != 6'(sweep_target)) begin
          fail($sformatf("abort of tag %0d that is not a live task of connection %0d", tag, sweep_target));
        end
        ended[tag]++;
      end else begin
        if (expect_post.size() == 0) begin
          fail($sformatf("unexpected completion %h", cpl_data));
        end else begin
          if (cpl_data != expect_post[0]) begin
            fail($sformatf("completion %h, expected %h (order of acceptance)", cpl_data, expect_post[0]));
          end
          void'(expect_post.pop_front());
        end
        if (cpl_data[31:30] != CPL_REJECTED && live[tag]) begin
          ended[tag]++;
        end
      end
      if (ended[tag] > 1) begin
        fail($sformatf("tag %0d completed %0d times", tag, ended[tag]));
      end
    end
  end

  // sweep_busy from the cycle after sweep_req until the sweep is over
  logic sweep_req_seen;

  always @(posedge clk) begin
    sweep_req_seen <= sweep_req;
    if (sweep_req_seen && !sweep_busy) begin
      fail("sweep_busy low in the cycle after sweep_req");
    end
  end

  bit reset_edge = 1'b0;

  always @(posedge clk) begin
    if (rst && (cplq_ready || txexc_ready || rej_ready || desc_req_valid || sg_req_valid || free_sg_valid
                || free_tag_valid)) begin
      fail("ready or valid output high during reset");
    end

    // The top forces cpl_valid low in the cycle where rst rises, so the unit's own flop is checked
    // in every cycle after an edge that saw rst high.
    if (reset_edge && cpl_valid) begin
      fail("cpl_valid high during reset");
    end
    reset_edge = rst;
  end

  // -------------------------------------------------------------------------------------------------
  // helpers

  // A write task's completion is posted with the bytes sent that the descriptor holds when it is taken,
  // which the acceptance check above fills in.
  task automatic post_place_as(input int tag, input int conn, input logic [1:0] kind, input logic [7:0] code,
                               input logic single, input logic task_generation);
    logic [127:0] w;
    logic         write;
    w = word(tag, conn, kind, code, sg_mem[desc_mem[tag][DESC_FIRST_SG_LSB +: 8]][127:112]);
    write = desc_mem[tag][DESC_WRITE_BIT];
    p_word.push_back(w);
    p_want.push_back(w);
    p_first.push_back(desc_mem[tag][DESC_FIRST_SG_LSB +: 8]);
    p_single.push_back(single);
    p_write.push_back(write);
    p_generation.push_back(task_generation);
  endtask

  task automatic post_place(input int tag, input int conn, input logic [1:0] kind, input logic [7:0] code,
                            input logic single);
    post_place_as(tag, conn, kind, code, single, generation[tag]);
  endtask

  task automatic post_tx_as(input int tag, input int conn, input logic task_generation);
    t_word.push_back(word(tag, conn, CPL_EXCEPTION, EXC_SG_END,
                          sg_mem[desc_mem[tag][DESC_FIRST_SG_LSB +: 8]][127:112]));
    t_generation.push_back(task_generation);
  endtask

  task automatic post_tx(input int tag, input int conn);
    post_tx_as(tag, conn, generation[tag]);
  endtask

  task automatic post_rej(input int id);
    logic [127:0] w;
    w = word(0, 0, CPL_REJECTED, EXC_BAD_COMMAND, 16'(id));
    r_word.push_back(w);
  endtask

  task automatic drain(input string phase);
    int start;
    start = cycle;
    while ((p_word.size() != 0 || t_word.size() != 0 || r_word.size() != 0 || expect_post.size() != 0
            || cpl_valid || sweep_busy || dut.free_state != 0 || dut.queue_count != 0)
           && (cycle - start) < 20000) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (p_word.size() != 0 || t_word.size() != 0 || r_word.size() != 0 || expect_post.size() != 0
        || cpl_valid || sweep_busy) begin
      fail($sformatf("%s did not finish: %0d %0d %0d causes, %0d completions left", phase, p_word.size(),
                     t_word.size(), r_word.size(), expect_post.size()));
    end else begin
      $display("PASS %s (cycle %0d)", phase, cycle);
    end
  endtask

  // -------------------------------------------------------------------------------------------------
  // test sequence

  initial begin
    int sweep_start;
    int sweep_end;
    rst = 1'b1;
    sweep_req = 1'b0;
    sweep_conn = 6'd0;
    allocated = '0;
    for (int i = 0; i < 256; i++) begin
      desc_mem[i] = '0;
      sg_mem[i] = '0;
      live[i] = 1'b0;
      ended[i] = 0;
      shown[i] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // status with one SG entry, with three, a transmit exception, rejects, a receive exception
    make_task(1, 2, 10, 1, 16'h0101, 1'b1, 1'b1, 500);
    make_task(2, 2, 20, 3, 16'h0202, 1'b1, 1'b1, 700);
    make_task(3, 5, 30, 2, 16'h0303, 1'b0, 1'b1, 900);
    allocated[1] = 1'b1;
    allocated[2] = 1'b1;
    make_task(77, 9, 50, 2, 16'h0777, 1'b1, 1'b1, 300);
    allocated[3] = 1'b1;
    allocated[77] = 1'b1;
    post_rej(7001);
    post_place(1, 2, CPL_STATUS, 8'd0, 1'b1);
    post_place(2, 2, CPL_STATUS, 8'd0, 1'b0);
    post_tx(3, 5);
    post_rej(7002);
    post_place(77, 9, CPL_EXCEPTION, EXC_STATSN, 1'b0);
    drain("status, transmit exception, rejects, freeing order");
    if (frees != 4) begin
      fail($sformatf("%0d tasks freed, expected 4", frees));
    end

    // many causes at once with every ready random
    for (int i = 0; i < 12; i++) begin
      make_task(40 + i, 1, 100 + 4 * i, 1 + (i % 4), 16'(16'h4000 + i), 1'b1, 1'b1, i);
      allocated[40 + i] = 1'b1;
      if (i % 3 == 0) begin
        post_tx(40 + i, 1);
      end else begin
        post_place(40 + i, 1, (i % 3 == 1) ? CPL_STATUS : CPL_EXCEPTION, (i % 3 == 1) ? 8'd0 : EXC_DATASN,
                   (i % 4) == 0);
      end
      post_rej(8000 + i);
    end
    drain("simultaneous causes in acceptance order");

    // Sweep of connection 3 while a status of one of its tasks waits at placement behind a full port.
    // The task has tag 0, so the scan reaches it within a few cycles of its free.
    dau_ready_percent = 60;
    make_task(60, 3, 160, 2, 16'h6000, 1'b1, 1'b1, 4096);
    make_task(0, 3, 170, 1, 16'h7000, 1'b0, 1'b1, 512);
    make_task(80, 3, 180, 3, 16'h8000, 1'b1, 1'b0, 0);
    make_task(90, 4, 190, 1, 16'h9000, 1'b1, 1'b1, 64);
    make_task(200, 3, 210, 2, 16'hc800, 1'b1, 1'b1, 1);
    allocated[60] = 1'b1;
    allocated[0] = 1'b1;
    allocated[80] = 1'b1;
    allocated[90] = 1'b1;
    allocated[200] = 1'b1;
    aborts_expected = 3;
    cpl_ready_percent = 0;
    post_rej(9000);
    repeat (3) @(negedge clk);
    post_place(0, 3, CPL_STATUS, 8'd0, 1'b1);
    @(negedge clk);
    hold_tx_idle = 1'b1;
    sweep_target = 3;
    sweep_conn = 6'd3;
    sweep_req = 1'b1;
    @(negedge clk);
    sweep_req = 1'b0;
    sweep_start = cycle;
    repeat (20) @(negedge clk);
    if (aborts != 0 || dut.sweeping) begin
      fail("sweep started before the transmit side was idle");
    end
    if (!intake_hold) begin
      fail("intake not held while the sweep waits for the paths to drain");
    end
    hold_tx_idle = 1'b0;
    cpl_ready_percent = 60;
    repeat (20) @(negedge clk);
    post_rej(9001);
    while (!dut.sweeping) begin
      @(negedge clk);
    end
    if (intake_hold) begin
      fail("intake still held after the sweep's scan started");
    end
    while (sweep_busy) begin
      @(negedge clk);
    end
    sweep_end = cycle;
    drain("sweep with a queued status of a swept task");
    if (aborts != aborts_expected) begin
      fail($sformatf("%0d aborted completions, expected %0d", aborts, aborts_expected));
    end
    if (!live[90] || live[60] || live[0] || live[80] || live[200]) begin
      fail("sweep freed the wrong tasks");
    end
    $display("FIGURE cpl_sweep_cycles %0d", sweep_end - sweep_start);

    // A receive exception ends a task whose Data-Out job waits in the scheduler. Its completion waits
    // until the job and its host reads have left the transmit list, and a reject passes it meanwhile.
    // The job's own SG-list end, raised while the receive completion still waits, gives way to it.
    make_task(120, 7, 60, 2, 16'h1200, 1'b0, 1'b1, 2048);
    allocated[120] = 1'b1;
    cancels.delete();
    flight_tags[16 +: 8] = 8'd120;
    flight_valid[2] = 1'b1;
    flight_tags[8 +: 8] = 8'd121;
    flight_valid[1] = 1'b1;
    post_place(120, 7, CPL_EXCEPTION, EXC_R2TSN, 1'b0);
    repeat (30) @(negedge clk);
    post_rej(9100);
    repeat (30) @(negedge clk);
    if (!live[120] || p_word.size() != 1 || shown[120] || r_word.size() != 0 || expect_post.size() != 0) begin
      fail("completion taken while its job was in flight, or the reject did not pass it");
    end
    flight_tags[40 +: 8] = 8'd120;
    flight_valid[5] = 1'b1;
    flight_valid[2] = 1'b0;
    repeat (10) @(negedge clk);
    flight_valid[5] = 1'b0;
    flight_tags[32 +: 8] = 8'd120;
    flight_valid[4] = 1'b1;
    repeat (10) @(negedge clk);
    if (p_word.size() != 1 || shown[120]) begin
      fail("completion taken while its job's descriptor ADD was pending");
    end
    // the raised SG-list end is not listed, and the last host read of the job is in entry 3
    flight_valid[4] = 1'b0;
    flight_tags[24 +: 8] = 8'd120;
    flight_valid[3] = 1'b1;
    drop_tx = 1'b1;
    post_tx(120, 7);
    while (t_word.size() != 0) begin
      @(negedge clk);
    end
    drop_tx = 1'b0;
    repeat (10) @(negedge clk);
    if (p_word.size() != 1 || shown[120]) begin
      fail("completion taken while a host read of its task was outstanding");
    end
    flight_valid[3] = 1'b0;
    drain("completion held for a transmit job and a host read, its SG end dropped");
    if (live[120]) begin
      fail("task 120 not freed after its job left");
    end
    if (cancels.size() != 1 || cancels[0] != 120) begin
      fail($sformatf("%0d cancels, expected one for tag 120", cancels.size()));
    end

    // A transmit exception waits for another job of its task, and the receive exception that arrives
    // afterwards for the same task is dropped while the task is being freed.
    make_task(122, 8, 70, 3, 16'h1220, 1'b0, 1'b1, 4096);
    allocated[122] = 1'b1;
    cancels.delete();
    flight_tags[0 +: 8] = 8'd122;
    flight_valid[0] = 1'b1;
    dau_ready_percent = 10;
    post_tx(122, 8);
    repeat (20) @(negedge clk);
    if (t_word.size() != 1 || shown[122]) begin
      fail("transmit exception taken while another job of its task was listed");
    end
    flight_valid[0] = 1'b0;
    while (t_word.size() != 0) begin
      @(negedge clk);
    end
    drop_place = 1'b1;
    post_place(122, 8, CPL_EXCEPTION, EXC_STATSN, 1'b0);
    while (p_word.size() != 0) begin
      @(negedge clk);
    end
    drop_place = 1'b0;
    if (!live[122]) begin
      fail("task 122 freed before the late receive exception came");
    end
    dau_ready_percent = 70;
    drain("transmit exception held, late receive exception dropped");
    if (cancels.size() != 1 || cancels[0] != 122) begin
      fail($sformatf("%0d cancels, expected one for tag 122", cancels.size()));
    end
    flight_valid = '0;

    // A transmit exception does not wait for a builder of its task that only waits to report, but the
    // free still does.
    make_task(124, 8, 80, 1, 16'h1240, 1'b0, 1'b1, 100);
    allocated[124] = 1'b1;
    flight_tags[40 +: 8] = 8'd124;
    flight_valid[5] = 1'b1;
    flight_late[5] = 1'b1;
    post_tx(124, 8);
    repeat (20) @(negedge clk);
    if (t_word.size() != 0 || !live[124]) begin
      fail("transmit exception waited for a late builder, or the task was freed under it");
    end
    flight_valid[5] = 1'b0;
    flight_late[5] = 1'b0;
    drain("transmit exception past a builder that waits to report");

    // A write task's status waits for a job of its task. The job's ADD lands in the descriptor before
    // the job leaves the list, and the completion carries the bytes sent from then, not from the header.
    make_task(130, 10, 90, 2, 16'h1300, 1'b0, 1'b1, 1000);
    allocated[130] = 1'b1;
    flight_tags[0 +: 8] = 8'd130;
    flight_valid[0] = 1'b1;
    post_place(130, 10, CPL_STATUS, 8'd0, 1'b0);
    repeat (20) @(negedge clk);
    if (shown[130] || p_word.size() != 1) begin
      fail("write status taken while its job was listed");
    end
    desc_mem[130][DESC_SENT_LSB +: 32] = 32'd131072;
    flight_valid[0] = 1'b0;
    drain("write status carries the bytes sent after its hold");

    // A transmit exception ends task 132 and its tag is allocated again. A receive exception of the old
    // task that comes after that is dropped without a free or a cancel, and the new task completes once.
    // A transmit exception of the new task offered beside a stale receive request does not give way to it.
    make_task(132, 11, 94, 1, 16'h1320, 1'b0, 1'b1, 64);
    allocated[132] = 1'b1;
    post_tx(132, 11);
    drain("transmit exception of the first task on tag 132");
    while (allocated[132]) begin
      @(negedge clk);
    end
    make_task(132, 12, 96, 2, 16'h1321, 1'b1, 1'b1, 128);
    allocated[132] = 1'b1;
    cancels.delete();
    frees = 0;
    drop_place = 1'b1;
    post_place_as(132, 11, CPL_EXCEPTION, EXC_R2TSN, 1'b0, !generation[132]);
    while (p_word.size() != 0) begin
      @(negedge clk);
    end
    drop_place = 1'b0;
    repeat (10) @(negedge clk);
    if (cancels.size() != 0 || frees != 0 || !live[132] || shown[132]) begin
      fail("a receive exception of an ended task was posted, freed a tag or cancelled R2Ts");
    end
    drop_place = 1'b1;
    post_place_as(132, 11, CPL_EXCEPTION, EXC_STATSN, 1'b0, !generation[132]);
    post_tx(132, 12);
    while (p_word.size() != 0) begin
      @(negedge clk);
    end
    drop_place = 1'b0;
    drain("stale receive exceptions dropped, the new task's exception posted");
    if (live[132] || frees != 1) begin
      fail("the new task on tag 132 was not freed exactly once");
    end

    // a stale request for a tag that is free is dropped as well
    while (allocated[132]) begin
      @(negedge clk);
    end
    frees = 0;
    drop_tx = 1'b1;
    post_tx_as(132, 12, generation[132]);
    while (t_word.size() != 0) begin
      @(negedge clk);
    end
    drop_tx = 1'b0;
    drain("transmit exception for a free tag dropped");
    if (frees != 0) begin
      fail("a free tag was freed again");
    end

    // A stale write request is dropped in the cycle that would start its bytes read. The next write
    // request comes after a gap, while the port still shows the old tag, and is posted with its own
    // task's bytes sent, not with the dropped task's.
    desc_mem[132][DESC_WRITE_BIT] = 1'b1;
    desc_mem[132][DESC_READ_BIT] = 1'b0;
    desc_mem[132][DESC_SENT_LSB +: 32] = 32'h0005_5555;
    make_task(150, 14, 120, 1, 16'h1500, 1'b0, 1'b1, 700);
    allocated[150] = 1'b1;
    frees = 0;
    drop_place = 1'b1;
    post_place_as(132, 12, CPL_EXCEPTION, EXC_R2TSN, 1'b0, generation[132]);
    while (p_word.size() != 0) begin
      @(negedge clk);
    end
    drop_place = 1'b0;
    repeat (20) @(negedge clk);
    post_place(150, 14, CPL_STATUS, 8'd0, 1'b1);
    drain("write status after a dropped stale write request");
    if (frees != 1 || live[150]) begin
      fail("the write task on tag 150 was not freed exactly once");
    end

    // Sweep of connection 13. Tag 141 has just been allocated to a task of another connection, but its
    // row still holds the old task of connection 13, as when the scan's read is granted ahead of the
    // allocation's write. Only tag 140 is aborted.
    make_task(140, 13, 110, 2, 16'h1400, 1'b1, 1'b1, 256);
    make_task(141, 13, 114, 1, 16'h1410, 1'b0, 1'b1, 512);
    allocated[140] = 1'b1;
    allocated[141] = 1'b1;
    generation[141] = !generation[141];
    begin
      int aborts_before;
      aborts_before = aborts;
      sweep_target = 13;
      sweep_conn = 6'd13;
      sweep_req = 1'b1;
      @(negedge clk);
      sweep_req = 1'b0;
      while (!sweep_busy) begin
        @(negedge clk);
      end
      while (sweep_busy) begin
        @(negedge clk);
      end
      drain("sweep past a tag whose row is older than its allocation");
      if (aborts - aborts_before != 1 || live[140] || !live[141]) begin
        fail($sformatf("sweep aborted %0d tasks, expected only tag 140", aborts - aborts_before));
      end
    end

    // reset during a free walk, then a cause in the first cycle after reset
    make_task(100, 6, 230, 4, 16'ha000, 1'b1, 1'b1, 10);
    allocated[100] = 1'b1;
    dau_ready_percent = 100;
    cpl_ready_percent = 100;
    post_place(100, 6, CPL_STATUS, 8'd0, 1'b0);
    while (!free_sg_valid) begin
      @(negedge clk);
    end
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    d_addr.delete();
    d_due.delete();
    s_addr.delete();
    s_due.delete();
    freed_sg.delete();
    live[100] = 1'b0;
    allocated[100] = 1'b0;
    make_task(101, 6, 240, 1, 16'ha100, 1'b1, 1'b1, 10);
    allocated[101] = 1'b1;
    post_place(101, 6, CPL_STATUS, 8'd0, 1'b1);
    rst = 1'b0;
    drain("reset during freeing, cause in the first cycle after reset");

    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAILED: time-out");
    $finish;
  end

endmodule

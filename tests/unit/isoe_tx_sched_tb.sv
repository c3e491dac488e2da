// Unit testbench for the transmit side (isoe_tx_sched with its builders, merge and read arbiter).
module isoe_tx_sched_tb;

  import isoe_pkg::*;

  parameter int BUILDERS = 2;
  localparam int LATENCY = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------------------------
  // DUT
  logic [63:0]  conn_enable = '0;
  logic         append_valid = 1'b0;
  logic [5:0]   append_conn = '0;
  logic         win_valid = 1'b0;
  logic [5:0]   win_conn = '0;
  logic [6:0]   r2t_tail = '0;
  logic [6:0]   r2t_head;
  logic         r2t_post_valid = 1'b0;
  logic [7:0]   r2t_post_tag = '0;
  logic         cancel_valid = 1'b0;
  logic [7:0]   cancel_tag = '0;
  logic         intake_hold = 1'b0;
  logic         rd_done = 1'b0;
  logic         nop_valid = 1'b0;
  logic         nop_ready;
  logic [5:0]   nop_conn = '0;
  logic [31:0]  nop_ttt = '0;
  logic [63:0]  nop_lun = '0;

  logic         d_req_valid;
  logic         d_req_ready = 1'b1;
  logic [3:0]   d_req_op;
  logic [7:0]   d_req_addr;
  logic [2:0]   d_req_word;
  logic [255:0] d_req_data;
  logic [255:0] d_req_mask;
  logic         d_rsp_valid = 1'b0;
  logic [255:0] d_rsp_data = '0;

  logic         c_req_valid;
  logic         c_req_ready = 1'b1;
  logic [3:0]   c_req_op;
  logic [5:0]   c_req_addr;
  logic [2:0]   c_req_word;
  logic [255:0] c_req_data;
  logic [255:0] c_req_mask;
  logic         c_rsp_valid = 1'b0;
  logic [255:0] c_rsp_data = '0;
  logic         c_rsp_ok = 1'b0;

  logic         r_req_valid;
  logic         r_req_ready = 1'b1;
  logic [3:0]   r_req_op;
  logic [5:0]   r_req_addr;
  logic [2:0]   r_req_word;
  logic [127:0] r_req_data;
  logic [127:0] r_req_mask;
  logic         r_rsp_valid = 1'b0;
  logic [127:0] r_rsp_data = '0;

  logic [BUILDERS-1:0]     s_req_valid;
  logic [BUILDERS-1:0]     s_req_ready = '0;
  logic [4*BUILDERS-1:0]   s_req_op;
  logic [8*BUILDERS-1:0]   s_req_addr;
  logic [3*BUILDERS-1:0]   s_req_word;
  logic [128*BUILDERS-1:0] s_req_data;
  logic [128*BUILDERS-1:0] s_req_mask;
  logic [BUILDERS-1:0]     s_rsp_valid = '0;
  logic [127:0]            s_rsp_data = '0;

  logic         dma_rd_req_valid;
  logic         dma_rd_req_ready = 1'b1;
  logic [63:0]  dma_rd_req_addr;
  logic [23:0]  dma_rd_req_len;

  logic         pdu_valid;
  logic         pdu_ready = 1'b1;
  logic [383:0] pdu_header;
  logic [5:0]   pdu_conn;
  logic         pdu_hdigest;
  logic         pdu_ddigest;
  logic [23:0]  pdu_data_len;
  logic         seg_valid;
  logic         seg_ready = 1'b1;
  logic [23:0]  seg_len;

  logic         txexc_valid;
  logic         txexc_ready = 1'b1;
  logic [127:0] txexc_data;
  logic         exc_event_valid;
  logic [7:0]   exc_event_code;
  logic         conn_disable_valid;
  logic [5:0]   conn_disable_conn;
  logic [8*(BUILDERS+7+TX_READ_TAGS)-1:0] flight_tags;
  logic [BUILDERS+6+TX_READ_TAGS:0]       flight_valid;
  logic [BUILDERS+6+TX_READ_TAGS:0]       flight_late;
  logic [7:0]   pdu_tag;
  logic         pdu_task;
  logic         txexc_generation;
  logic         tx_idle;

  isoe_tx_sched #(
    .BUILDERS(BUILDERS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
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
    .d_req_valid(d_req_valid),
    .d_req_ready(d_req_ready),
    .d_req_op(d_req_op),
    .d_req_addr(d_req_addr),
    .d_req_word(d_req_word),
    .d_req_data(d_req_data),
    .d_req_mask(d_req_mask),
    .d_rsp_valid(d_rsp_valid),
    .d_rsp_data(d_rsp_data),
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
    .s_req_valid(s_req_valid),
    .s_req_ready(s_req_ready),
    .s_req_op(s_req_op),
    .s_req_addr(s_req_addr),
    .s_req_word(s_req_word),
    .s_req_data(s_req_data),
    .s_req_mask(s_req_mask),
    .s_rsp_valid(s_rsp_valid),
    .s_rsp_data(s_rsp_data),
    .dma_rd_req_valid(dma_rd_req_valid),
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
    .exc_event_valid(exc_event_valid),
    .exc_event_code(exc_event_code),
    .conn_disable_valid(conn_disable_valid),
    .conn_disable_conn(conn_disable_conn),
    .flight_tags(flight_tags),
    .flight_valid(flight_valid),
    .flight_late(flight_late),
    .tx_idle(tx_idle)
  );

  // ---------------------------------------------------------------------------------------------
  // DAU stand-in: the operation takes effect when the request is taken, the old row comes back
  // LATENCY cycles later, one grant per group and cycle
  logic [255:0] desc_mem [256];
  logic [255:0] conn_mem [64];
  logic [127:0] r2t_mem [64];
  logic [127:0] sg_mem [256];

  logic         random_ready = 1'b0;
  logic         hold_conn_reads = 1'b0;
  logic         hold_r2t_reads = 1'b0;
  logic         hold_returns = 1'b0;
  logic         hold_pdus = 1'b0;
  logic         hold_txexc = 1'b0;
  int           errors = 0;

  // The completion unit relies on this list to hold the free of a task with a job in flight.
  function automatic logic tag_in_flight(input logic [7:0] tag);
    for (int job = 0; job < BUILDERS + 5; job++) begin
      if (flight_valid[job] && flight_tags[8*job +: 8] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic tag_in_reads(input logic [7:0] tag);
    for (int entry = BUILDERS + 5; entry < BUILDERS + 5 + TX_READ_TAGS; entry++) begin
      if (flight_valid[entry] && flight_tags[8*entry +: 8] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [255:0] d_pipe [LATENCY];
  logic         d_pipe_valid [LATENCY];
  logic [255:0] c_pipe [LATENCY];
  logic         c_pipe_valid [LATENCY];
  logic         c_pipe_ok [LATENCY];
  logic [127:0] r_pipe [LATENCY];
  logic         r_pipe_valid [LATENCY];
  logic [127:0] s_pipe [LATENCY];
  logic [BUILDERS-1:0] s_pipe_valid [LATENCY];
  int           s_last = 0;
  int           d_ops [4];

  initial begin
    for (int i = 0; i < LATENCY; i++) begin
      d_pipe_valid[i] = 1'b0;
      c_pipe_valid[i] = 1'b0;
      r_pipe_valid[i] = 1'b0;
      s_pipe_valid[i] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      d_ops[i] = 0;
    end
  end

  // A kept SG position must name an entry of the task's list past the first, with its start offset.
  task automatic check_position(input logic [7:0] tag, input logic [255:0] row, input logic [7:0] sg,
                                input logic [31:0] offset);
    int index;
    longint base;
    index = int'(row[DESC_FIRST_SG_LSB +: 8]);
    base = 0;
    while (index != int'(sg) && !sg_mem[index][SG_LAST_BIT]) begin
      base += longint'(sg_mem[index][SG_LENGTH_LSB +: 32]);
      index = int'(sg_mem[index][SG_NEXT_LSB +: 8]);
    end
    if (index != int'(sg) || base != longint'(offset) || offset == 32'd0 || !tag_in_flight(tag)) begin
      $display("ERROR: SG position %0d at %0d kept for tag %0d, not an entry past the first of its list", sg, offset, tag);
      errors++;
    end
  endtask

  function automatic logic [31:0] wire32(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic logic serial_le_tb(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return difference[31] == 1'b0;
  endfunction

  always @(posedge clk) begin
    logic [255:0] row;
    logic [8:0]   count;
    logic         ok;

    for (int i = LATENCY - 1; i > 0; i--) begin
      d_pipe[i] = d_pipe[i - 1];
      d_pipe_valid[i] = d_pipe_valid[i - 1];
      c_pipe[i] = c_pipe[i - 1];
      c_pipe_valid[i] = c_pipe_valid[i - 1];
      c_pipe_ok[i] = c_pipe_ok[i - 1];
      r_pipe[i] = r_pipe[i - 1];
      r_pipe_valid[i] = r_pipe_valid[i - 1];
      s_pipe[i] = s_pipe[i - 1];
      s_pipe_valid[i] = s_pipe_valid[i - 1];
    end
    d_pipe_valid[0] = 1'b0;
    c_pipe_valid[0] = 1'b0;
    r_pipe_valid[0] = 1'b0;
    s_pipe_valid[0] = '0;

    if (!rst && d_req_valid && d_req_ready) begin
      row = desc_mem[d_req_addr];
      d_pipe[0] = row;
      d_pipe_valid[0] = 1'b1;
      case (d_req_op)
        DAU_READ: d_ops[0]++;
        DAU_WRITE: begin
          d_ops[1]++;
          if (d_req_mask == ((256'hff << DESC_TRANSMIT_SG_LSB) | (256'hffff_ffff << DESC_TRANSMIT_BASE_LSB))) begin
            check_position(d_req_addr, row, d_req_data[DESC_TRANSMIT_SG_LSB +: 8], d_req_data[DESC_TRANSMIT_BASE_LSB +: 32]);
          end
          desc_mem[d_req_addr] = (row & ~d_req_mask) | (d_req_data & d_req_mask);
        end
        DAU_ADD: begin
          d_ops[2]++;
          if (!tag_in_flight(d_req_addr)) begin
            $display("ERROR: descriptor ADD for tag %0d, which no job in flight names", d_req_addr);
            errors++;
          end
          desc_mem[d_req_addr][32 * d_req_word +: 32] = row[32 * d_req_word +: 32] + d_req_data[31:0];
        end
        default: begin
          d_ops[3]++;
          $display("ERROR: unexpected descriptor operation %0d", d_req_op);
          errors++;
        end
      endcase
    end

    if (!rst && c_req_valid && c_req_ready) begin
      row = conn_mem[c_req_addr];
      c_pipe[0] = row;
      c_pipe_valid[0] = 1'b1;
      c_pipe_ok[0] = 1'b1;
      if (c_req_op == DAU_POP) begin
        count = row[CONN_COUNT_LSB +: 9];
        ok = (count != 0) && (row[CONN_HEAD_LSB +: 8] == c_req_data[7:0])
             && ((count == 1) || c_req_data[16])
             && serial_le_tb(row[CONN_NEXT_CMDSN_LSB +: 32] - 32'(count), row[CONN_MAX_CMDSN_LSB +: 32]);
        c_pipe_ok[0] = ok;
        if (ok) begin
          conn_mem[c_req_addr][CONN_HEAD_LSB +: 8] = c_req_data[15:8];
          conn_mem[c_req_addr][CONN_COUNT_LSB +: 9] = count - 9'd1;
        end
      end else if (c_req_op != DAU_READ) begin
        $display("ERROR: unexpected connection operation %0d", c_req_op);
        errors++;
      end
    end

    if (!rst && r_req_valid && r_req_ready) begin
      r_pipe[0] = r2t_mem[r_req_addr];
      r_pipe_valid[0] = 1'b1;
      if (r_req_op != DAU_READ) begin
        $display("ERROR: unexpected R2T operation");
        errors++;
      end
    end

    for (int k = 0; k < BUILDERS; k++) begin
      if (!rst && s_req_valid[k] && s_req_ready[k]) begin
        s_pipe[0] = sg_mem[s_req_addr[8 * k +: 8]];
        s_pipe_valid[0][k] = 1'b1;
        s_last = k;
        if (s_req_op[4 * k +: 4] != DAU_READ) begin
          $display("ERROR: unexpected SG operation");
          errors++;
        end
      end
    end
  end

  // responses and ready, driven at the falling edge
  always @(negedge clk) begin
    int pick;
    d_rsp_valid <= d_pipe_valid[LATENCY - 1];
    d_rsp_data <= d_pipe_valid[LATENCY - 1] ? d_pipe[LATENCY - 1] : {8{32'hdead_beef}};
    c_rsp_valid <= c_pipe_valid[LATENCY - 1];
    c_rsp_data <= c_pipe_valid[LATENCY - 1] ? c_pipe[LATENCY - 1] : {8{32'hdead_beef}};
    c_rsp_ok <= c_pipe_valid[LATENCY - 1] ? c_pipe_ok[LATENCY - 1] : 1'bx;
    r_rsp_valid <= r_pipe_valid[LATENCY - 1];
    r_rsp_data <= r_pipe_valid[LATENCY - 1] ? r_pipe[LATENCY - 1] : {4{32'hdead_beef}};
    s_rsp_valid <= s_pipe_valid[LATENCY - 1];
    s_rsp_data <= (|s_pipe_valid[LATENCY - 1]) ? s_pipe[LATENCY - 1] : {4{32'hdead_beef}};

    d_req_ready <= !random_ready || ($urandom % 4 != 0);
    c_req_ready <= !hold_conn_reads && (!random_ready || ($urandom % 4 != 0));
    r_req_ready <= !hold_r2t_reads && (!random_ready || ($urandom % 4 != 0));
    pick = -1;
    if (!random_ready || ($urandom % 4 != 0)) begin
      for (int i = 1; i <= BUILDERS; i++) begin
        if (pick < 0 && s_req_valid[(s_last + i) % BUILDERS]) begin
          pick = (s_last + i) % BUILDERS;
        end
      end
    end
    s_req_ready <= (pick >= 0) ? BUILDERS'(1) << pick : '0;
    dma_rd_req_ready <= !random_ready || ($urandom % 3 != 0);
    seg_ready <= !random_ready || ($urandom % 3 != 0);
    pdu_ready <= !hold_pdus && (stream_paced ? (stream_busy <= 1) : (!random_ready || ($urandom % 3 != 0)));
    txexc_ready <= !hold_txexc && (!random_ready || ($urandom % 2 != 0));
  end

  // Host read data: the last beat of each request comes back some cycles after the request.
  int return_due [$];

  always @(posedge clk) begin
    if (!rst && dma_rd_req_valid && dma_rd_req_ready) begin
      return_due.push_back(cycle + (random_ready ? int'($urandom_range(2, 40)) : 6));
    end
  end

  always @(negedge clk) begin
    rd_done <= 1'b0;
    if (!hold_returns && return_due.size() != 0 && return_due[0] <= cycle) begin
      rd_done <= 1'b1;
      void'(return_due.pop_front());
    end
  end

  // Transmit stream stand-in for the rate runs: a PDU is taken only once the stream has sent the
  // beats of the one before, one beat a cycle, with the host data always at hand.
  logic stream_paced = 1'b0;
  int   stream_busy = 0;

  always @(posedge clk) begin
    if (pdu_valid && pdu_ready && stream_paced) begin
      stream_busy = (48 + (pdu_hdigest ? 4 : 0) + ((int'(pdu_data_len) + 3) / 4) * 4
                     + ((pdu_ddigest && pdu_data_len != 0) ? 4 : 0) + 15) / 16;
    end else if (stream_busy > 0) begin
      stream_busy--;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // recorded traffic
  logic [383:0] seen_header [$];
  logic [5:0]   seen_conn [$];
  logic [23:0]  seen_data_len [$];
  logic         seen_digests [$];
  int           seen_pdu_cycle [$];
  logic [63:0]  seen_rd_addr [$];
  logic [23:0]  seen_rd_len [$];
  logic [23:0]  seen_seg [$];
  logic [127:0] seen_exc [$];
  int           exc_events = 0;
  int           disables = 0;
  logic [5:0]   disabled_conn = '0;

  always @(posedge clk) begin
    if (!rst) begin
      if (pdu_valid && pdu_ready) begin
        seen_header.push_back(pdu_header);
        seen_conn.push_back(pdu_conn);
        seen_data_len.push_back(pdu_data_len);
        seen_digests.push_back(pdu_hdigest & ~pdu_ddigest);
        seen_pdu_cycle.push_back(cycle);
      end
      if (dma_rd_req_valid && dma_rd_req_ready) begin
        seen_rd_addr.push_back(dma_rd_req_addr);
        seen_rd_len.push_back(dma_rd_req_len);
      end
      if (seg_valid && seg_ready) begin
        seen_seg.push_back(seg_len);
      end
      if (txexc_valid && txexc_ready) begin
        seen_exc.push_back(txexc_data);
      end
      if (exc_event_valid) begin
        exc_events++;
        if (exc_event_code != EXC_SG_END) begin
          $display("ERROR: exception event code %0d", exc_event_code);
          errors++;
        end
      end
      if (conn_disable_valid) begin
        disables++;
        disabled_conn = conn_disable_conn;
      end
    end
  end

  task automatic clear_seen();
    seen_header.delete();
    seen_conn.delete();
    seen_data_len.delete();
    seen_digests.delete();
    seen_pdu_cycle.delete();
    seen_rd_addr.delete();
    seen_rd_len.delete();
    seen_seg.delete();
    seen_exc.delete();
    exc_events = 0;
    disables = 0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // table set-up, standing in for the command manager and the receive parser
  task automatic set_conn(input int conn, input logic hdigest, input logic ddigest, input logic initial_r2t,
                          input logic immediate, input logic [23:0] mrdsl, input logic [23:0] first_burst,
                          input logic [31:0] next_cmdsn, input logic [31:0] max_cmdsn, input logic [31:0] expstatsn);
    logic [255:0] row;
    row = '0;
    row[CONN_HDIGEST_BIT] = hdigest;
    row[CONN_DDIGEST_BIT] = ddigest;
    row[CONN_INITIAL_R2T_BIT] = initial_r2t;
    row[CONN_IMMEDIATE_BIT] = immediate;
    row[CONN_MRDSL_LSB +: 24] = mrdsl;
    row[CONN_MAX_BURST_LSB +: 24] = 24'd262144;
    row[CONN_FIRST_BURST_LSB +: 24] = first_burst;
    row[CONN_NEXT_CMDSN_LSB +: 32] = next_cmdsn;
    row[CONN_EXP_CMDSN_LSB +: 32] = next_cmdsn;
    row[CONN_MAX_CMDSN_LSB +: 32] = max_cmdsn;
    row[CONN_EXP_STATSN_LSB +: 32] = expstatsn;
    row[CONN_HEAD_LSB +: 8] = 8'hee;
    row[CONN_TAIL_LSB +: 8] = 8'hee;
    conn_mem[conn] = row;
    conn_enable[conn] = 1'b1;
  endtask

  task automatic set_desc(input int tag, input int conn, input logic [127:0] cdb, input logic [63:0] lun,
                          input logic [31:0] explen, input logic read, input logic write, input logic [2:0] attr,
                          input int first_sg);
    logic [255:0] row;
    row = '0;
    row[127:0] = cdb;
    row[DESC_LUN_LSB +: 64] = lun;
    row[DESC_EXPLEN_LSB +: 32] = explen;
    row[DESC_CONN_LSB +: 6] = 6'(conn);
    row[DESC_READ_BIT] = read;
    row[DESC_WRITE_BIT] = write;
    row[DESC_ATTR_LSB +: 3] = attr;
    row[DESC_FIRST_SG_LSB +: 8] = 8'(first_sg);
    row[DESC_LINK_LSB +: 8] = 8'h5a;
    desc_mem[tag] = row;
  endtask

  task automatic sg_entry(input int index, input logic [63:0] addr, input logic [31:0] len,
                          input int next, input logic last, input logic [15:0] host_id);
    sg_mem[index] = '0;
    sg_mem[index][SG_ADDR_LSB +: 64] = addr;
    sg_mem[index][SG_LENGTH_LSB +: 32] = len;
    sg_mem[index][SG_NEXT_LSB +: 8] = 8'(next);
    sg_mem[index][SG_LAST_BIT] = last;
    sg_mem[index][SG_HOST_ID_LSB +: 16] = host_id;
  endtask

  // The append and the link write happen as one step here unless the link is held back.
  task automatic append(input int conn, input int tag, input logic hold_link);
    logic [8:0] count;
    logic [7:0] tail;
    @(negedge clk);
    count = conn_mem[conn][CONN_COUNT_LSB +: 9];
    tail = conn_mem[conn][CONN_TAIL_LSB +: 8];
    conn_mem[conn][CONN_NEXT_CMDSN_LSB +: 32] = conn_mem[conn][CONN_NEXT_CMDSN_LSB +: 32] + 32'd1;
    if (count == 0) begin
      conn_mem[conn][CONN_HEAD_LSB +: 8] = 8'(tag);
    end else if (!hold_link) begin
      desc_mem[tail][DESC_LINK_LSB +: 8] = 8'(tag);
      desc_mem[tail][DESC_LINK_VALID_BIT] = 1'b1;
    end
    conn_mem[conn][CONN_TAIL_LSB +: 8] = 8'(tag);
    conn_mem[conn][CONN_COUNT_LSB +: 9] = count + 9'd1;
    append_valid = 1'b1;
    append_conn = 6'(conn);
    @(negedge clk);
    append_valid = 1'b0;
  endtask

  // The row carries the connection of the task as the parser saw it, which is the descriptor's unless a
  // test gives another.
  task automatic post_r2t(input logic [31:0] ttt, input logic [31:0] offset, input logic [31:0] length, input int tag,
                          input int conn = -1);
    logic [5:0] row_conn;
    row_conn = (conn < 0) ? desc_mem[tag][DESC_CONN_LSB +: 6] : 6'(conn);
    @(negedge clk);
    r2t_mem[r2t_tail[5:0]] = {18'd0, row_conn, 8'(tag), length, offset, ttt};
    r2t_tail = r2t_tail + 7'd1;
    r2t_post_valid = 1'b1;
    r2t_post_tag = 8'(tag);
    @(negedge clk);
    r2t_post_valid = 1'b0;
  endtask

  task automatic cancel(input int tag);
    @(negedge clk);
    cancel_valid = 1'b1;
    cancel_tag = 8'(tag);
    @(negedge clk);
    cancel_valid = 1'b0;
  endtask

  task automatic wait_idle(input string name);
    int limit;
    limit = 0;
    repeat (4) @(posedge clk);
    while ((!tx_idle || seen_seg.size() != seen_rd_len.size()) && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    repeat (2) @(posedge clk);
    if (!tx_idle) begin
      $display("ERROR: %s: transmit side never went idle", name);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // expected BHS, byte by byte from the RFC 7143 layouts
  logic [7:0] expect_byte [48];

  task automatic expect_clear();
    for (int i = 0; i < 48; i++) begin
      expect_byte[i] = 8'h00;
    end
  endtask

  task automatic expect_number(input int first, input int count, input logic [63:0] value);
    for (int i = 0; i < count; i++) begin
      expect_byte[first + i] = value[8 * (count - 1 - i) +: 8];
    end
  endtask

  task automatic check_header(input string name, input int index);
    if (index >= seen_header.size()) begin
      $display("ERROR: %s: PDU %0d missing", name, index);
      errors++;
      return;
    end
    for (int i = 0; i < 48; i++) begin
      if (seen_header[index][8 * i +: 8] !== expect_byte[i]) begin
        $display("ERROR: %s: BHS byte %0d is %02x, expected %02x", name, i, seen_header[index][8 * i +: 8], expect_byte[i]);
        errors++;
      end
    end
  endtask

  task automatic expect_command(input logic final_pdu, input logic read, input logic write, input logic [2:0] attr,
                                input logic [23:0] len, input logic [63:0] lun, input int tag, input logic [31:0] explen,
                                input logic [31:0] cmdsn, input logic [31:0] expstatsn, input logic [127:0] cdb);
    expect_clear();
    expect_byte[0] = 8'h01;
    expect_byte[1] = {final_pdu, read, write, 2'b00, attr};
    expect_number(5, 3, 64'(len));
    expect_number(8, 8, lun);
    expect_number(16, 4, 64'(tag));
    expect_number(20, 4, 64'(explen));
    expect_number(24, 4, 64'(cmdsn));
    expect_number(28, 4, 64'(expstatsn));
    for (int i = 0; i < 16; i++) begin
      expect_byte[32 + i] = cdb[8 * i +: 8];
    end
  endtask

  task automatic expect_data_out(input logic final_pdu, input logic [23:0] len, input logic [63:0] lun, input int tag,
                                 input logic [31:0] ttt, input logic [31:0] expstatsn, input logic [31:0] data_sn,
                                 input logic [31:0] offset);
    expect_clear();
    expect_byte[0] = 8'h05;
    expect_byte[1] = {final_pdu, 7'd0};
    expect_number(5, 3, 64'(len));
    expect_number(8, 8, lun);
    expect_number(16, 4, 64'(tag));
    expect_number(20, 4, 64'(ttt));
    expect_number(28, 4, 64'(expstatsn));
    expect_number(36, 4, 64'(data_sn));
    expect_number(40, 4, 64'(offset));
  endtask

  task automatic expect_count(input string name, input int got, input int want);
    if (got != want) begin
      $display("ERROR: %s: %0d seen, expected %0d", name, got, want);
      errors++;
    end
  endtask

  task automatic expect_read(input string name, input int index, input logic [63:0] addr, input logic [23:0] len);
    if (index >= seen_rd_len.size()) begin
      $display("ERROR: %s: read %0d missing", name, index);
      errors++;
    end else if (seen_rd_addr[index] !== addr || seen_rd_len[index] !== len) begin
      $display("ERROR: %s: read %0d is %h/%0d, expected %h/%0d", name, index, seen_rd_addr[index],
               seen_rd_len[index], addr, len);
      errors++;
    end
  endtask

  task automatic check_segments(input string name);
    expect_count({name, " segments"}, seen_seg.size(), seen_rd_len.size());
    for (int i = 0; i < seen_seg.size() && i < seen_rd_len.size(); i++) begin
      if (seen_seg[i] !== seen_rd_len[i]) begin
        $display("ERROR: %s: segment %0d is %0d, read length %0d", name, i, seen_seg[i], seen_rd_len[i]);
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  logic [127:0] cdb;
  logic [63:0]  lun;
  int           first_cycle;
  int           last_cycle;
  int           pdus;
  real          mean;

  task automatic run_cases();
    // write command with immediate data and one unsolicited Data-Out
    clear_seen();
    set_conn(3, 1'b1, 1'b0, 1'b0, 1'b1, 24'd512, 24'd1024, 32'h0000_0100, 32'h0000_0180, 32'h0000_7000);
    cdb = 128'h00000000_00000000_00000008_0000102a;
    lun = 64'h0001_0000_0000_0000;
    set_desc(17, 3, cdb, lun, 32'd800, 1'b0, 1'b1, 3'd1, 40);
    sg_entry(40, 64'h0000_0010_0000_0000, 32'd600, 41, 1'b0, 16'h00c1);
    sg_entry(41, 64'h0000_0020_0000_0000, 32'd600, 0, 1'b1, 16'h00c1);
    append(3, 17, 1'b0);
    wait_idle("command");
    expect_count("command PDUs", seen_header.size(), 2);
    expect_command(1'b0, 1'b0, 1'b1, 3'd1, 24'd512, lun, 17, 32'd800, 32'h0000_0100, 32'h0000_7000, cdb);
    check_header("command", 0);
    expect_data_out(1'b1, 24'd288, 64'd0, 17, 32'hffff_ffff, 32'h0000_7000, 0, 512);
    check_header("unsolicited Data-Out", 1);
    expect_count("command reads", seen_rd_len.size(), 3);
    expect_read("command", 0, 64'h0000_0010_0000_0000, 24'd512);
    expect_read("command", 1, 64'h0000_0010_0000_0200, 24'd88);
    expect_read("command", 2, 64'h0000_0020_0000_0000, 24'd200);
    check_segments("command");
    if (seen_conn.size() > 0 && (seen_conn[0] !== 6'd3 || !seen_digests[0])) begin
      $display("ERROR: command PDU connection or digest flags wrong");
      errors++;
    end
    // bytes sent, and the entry where the walk ended (41, starting at byte 600)
    if (desc_mem[17][127:0] !== {32'd0, 32'd41, 32'd600, 32'd800} || !desc_mem[17][DESC_BUILT_BIT]) begin
      $display("ERROR: transfer state after the command is %h", desc_mem[17][127:0]);
      errors++;
    end
    if (conn_mem[3][CONN_COUNT_LSB +: 9] !== 9'd0) begin
      $display("ERROR: command not popped");
      errors++;
    end

    // Data-Out burst from an R2T, split at MaxRecvDataSegmentLength
    clear_seen();
    post_r2t(32'h0000_abcd, 32'd100, 32'd1100, 17);
    wait_idle("R2T");
    expect_count("R2T PDUs", seen_header.size(), 3);
    expect_data_out(1'b0, 24'd512, lun, 17, 32'h0000_abcd, 32'h0000_7000, 0, 100);
    check_header("Data-Out 0", 0);
    expect_data_out(1'b0, 24'd512, lun, 17, 32'h0000_abcd, 32'h0000_7000, 1, 612);
    check_header("Data-Out 1", 1);
    expect_data_out(1'b1, 24'd76, lun, 17, 32'h0000_abcd, 32'h0000_7000, 2, 1124);
    check_header("Data-Out 2", 2);
    expect_count("R2T reads", seen_rd_len.size(), 4);
    expect_read("R2T", 0, 64'h0000_0010_0000_0064, 24'd500);
    expect_read("R2T", 1, 64'h0000_0020_0000_0000, 24'd12);
    expect_read("R2T", 2, 64'h0000_0020_0000_000c, 24'd512);
    expect_read("R2T", 3, 64'h0000_0020_0000_020c, 24'd76);
    check_segments("R2T");
    if (desc_mem[17][31:0] !== 32'd1900) begin
      $display("ERROR: bytes sent %0d, expected 1900", desc_mem[17][31:0]);
      errors++;
    end
    if (r2t_head !== r2t_tail) begin
      $display("ERROR: R2T head %0d, tail %0d", r2t_head, r2t_tail);
      errors++;
    end

    // window closed: two commands wait, a ping answers with the head CmdSN, then the window opens
    clear_seen();
    set_conn(5, 1'b0, 1'b1, 1'b1, 1'b0, 24'd8192, 24'd65536, 32'h0000_0200, 32'h0000_01ff, 32'h0000_0300);
    set_desc(20, 5, cdb, 64'h0002_0000_0000_0000, 32'd4096, 1'b1, 1'b0, 3'd0, 50);
    set_desc(21, 5, cdb, 64'h0002_0000_0000_0000, 32'd4096, 1'b1, 1'b0, 3'd0, 51);
    append(5, 20, 1'b0);
    append(5, 21, 1'b0);
    repeat (60) @(posedge clk);
    expect_count("closed window PDUs", seen_header.size(), 0);
    @(negedge clk);
    nop_valid = 1'b1;
    nop_conn = 6'd5;
    nop_ttt = 32'h1234_5678;
    nop_lun = 64'h0a0b_0c0d_0e0f_1011;
    do begin
      @(posedge clk);
    end while (!nop_ready);
    @(negedge clk);
    nop_valid = 1'b0;
    wait_idle("NOP-Out");
    expect_count("NOP-Out PDUs", seen_header.size(), 1);
    expect_clear();
    expect_byte[0] = 8'h40;
    expect_byte[1] = 8'h80;
    expect_number(8, 8, 64'h0a0b_0c0d_0e0f_1011);
    expect_number(16, 4, 64'hffff_ffff);
    expect_number(20, 4, 64'h1234_5678);
    expect_number(24, 4, 64'h0000_0200);
    expect_number(28, 4, 64'h0000_0300);
    check_header("NOP-Out", 0);
    expect_count("NOP-Out reads", seen_rd_len.size(), 0);
    clear_seen();
    @(negedge clk);
    conn_mem[5][CONN_MAX_CMDSN_LSB +: 32] = 32'h0000_0201;
    win_valid = 1'b1;
    win_conn = 6'd5;
    @(negedge clk);
    win_valid = 1'b0;
    wait_idle("window");
    expect_count("opened window PDUs", seen_header.size(), 2);
    expect_command(1'b1, 1'b1, 1'b0, 3'd0, 24'd0, 64'h0002_0000_0000_0000, 20, 32'd4096, 32'h0000_0200, 32'h0000_0300, cdb);
    check_header("read command 0", 0);
    expect_command(1'b1, 1'b1, 1'b0, 3'd0, 24'd0, 64'h0002_0000_0000_0000, 21, 32'd4096, 32'h0000_0201, 32'h0000_0300, cdb);
    check_header("read command 1", 1);

    // link written late: the POP fails and is retried until the link is there
    clear_seen();
    set_conn(6, 1'b0, 1'b0, 1'b1, 1'b0, 24'd8192, 24'd65536, 32'h0000_0010, 32'h0000_0100, 32'h0000_0001);
    set_desc(30, 6, cdb, lun, 32'd512, 1'b1, 1'b0, 3'd0, 50);
    set_desc(31, 6, cdb, lun, 32'd512, 1'b1, 1'b0, 3'd0, 50);
    conn_enable[5] = 1'b0;
    append(6, 30, 1'b0);
    append(6, 31, 1'b1);
    repeat (80) @(posedge clk);
    @(negedge clk);
    desc_mem[30][DESC_LINK_LSB +: 8] = 8'd31;
    desc_mem[30][DESC_LINK_VALID_BIT] = 1'b1;
    wait_idle("late link");
    expect_count("late link PDUs", seen_header.size(), 2);
    if (seen_header.size() == 2 && (seen_header[0][159:152] !== 8'd30 || seen_header[1][159:152] !== 8'd31)) begin
      $display("ERROR: late link tasks out of order");
      errors++;
    end

    // SG list shorter than the R2T asks for: exception, connection disable, no further PDU
    clear_seen();
    set_desc(33, 6, cdb, lun, 32'd4096, 1'b0, 1'b1, 3'd0, 60);
    desc_mem[33][127:0] = '0;
    desc_mem[33][DESC_BUILT_BIT] = 1'b1;
    sg_entry(60, 64'h0000_0030_0000_0000, 32'd1000, 0, 1'b1, 16'h0777);
    post_r2t(32'h0000_0001, 32'd0, 32'd3000, 33);
    wait_idle("short SG");
    expect_count("short SG PDUs", seen_header.size(), 0);
    expect_count("short SG exceptions", seen_exc.size(), 1);
    expect_count("short SG events", exc_events, 1);
    expect_count("short SG disables", disables, 1);
    if (seen_exc.size() == 1) begin
      if (seen_exc[0] !== {32'd0, 32'd0, 6'd0, 2'b00, EXC_SG_END, 8'd0, 8'd0, CPL_EXCEPTION, 6'd6, 8'd33, 16'h0777}) begin
        $display("ERROR: exception completion %h", seen_exc[0]);
        errors++;
      end
    end
    if (disabled_conn !== 6'd6) begin
      $display("ERROR: disabled connection %0d", disabled_conn);
      errors++;
    end

    // R2T on a disabled connection is dropped
    clear_seen();
    conn_enable[6] = 1'b0;
    post_r2t(32'h0000_0002, 32'd0, 32'd100, 33);
    wait_idle("disabled");
    expect_count("disabled PDUs", seen_header.size(), 0);
    expect_count("disabled reads", seen_rd_len.size(), 0);
    conn_enable[6] = 1'b1;

    // host reads in job order: two R2Ts of different tasks, each read split at SG entries
    clear_seen();
    set_conn(7, 1'b0, 1'b0, 1'b1, 1'b0, 24'd8192, 24'd65536, 32'h0000_0001, 32'h0000_0100, 32'h0000_0044);
    set_desc(40, 7, cdb, lun, 32'd4096, 1'b0, 1'b1, 3'd0, 70);
    set_desc(41, 7, cdb, lun, 32'd4096, 1'b0, 1'b1, 3'd0, 80);
    for (int tag = 40; tag < 42; tag++) begin
      desc_mem[tag][127:0] = '0;
      desc_mem[tag][DESC_BUILT_BIT] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      sg_entry(70 + i, 64'h0000_0040_0000_0000 + 64'(i) * 64'h1_0000, 32'd100, 71 + i, i == 3, 16'h0040);
      sg_entry(80 + i, 64'h0000_0050_0000_0000 + 64'(i) * 64'h1_0000, 32'd100, 81 + i, i == 3, 16'h0041);
    end
    post_r2t(32'h0000_0040, 32'd0, 32'd400, 40);
    post_r2t(32'h0000_0041, 32'd0, 32'd400, 41);
    post_r2t(32'h0000_0042, 32'd50, 32'd300, 40);
    wait_idle("read order");
    expect_count("read order PDUs", seen_header.size(), 3);
    expect_count("read order reads", seen_rd_len.size(), 12);
    for (int i = 0; i < 4; i++) begin
      expect_read("read order", i, 64'h0000_0040_0000_0000 + 64'(i) * 64'h1_0000, 24'd100);
      expect_read("read order", 4 + i, 64'h0000_0050_0000_0000 + 64'(i) * 64'h1_0000, 24'd100);
    end
    expect_read("read order", 8, 64'h0000_0040_0000_0032, 24'd50);
    expect_read("read order", 9, 64'h0000_0040_0001_0000, 24'd100);
    expect_read("read order", 10, 64'h0000_0040_0002_0000, 24'd100);
    expect_read("read order", 11, 64'h0000_0040_0003_0000, 24'd50);
    check_segments("read order");
    expect_data_out(1'b1, 24'd400, lun, 40, 32'h0000_0040, 32'h0000_0044, 0, 0);
    check_header("read order Data-Out 0", 0);
    expect_data_out(1'b1, 24'd400, lun, 41, 32'h0000_0041, 32'h0000_0044, 0, 0);
    check_header("read order Data-Out 1", 1);
    expect_data_out(1'b1, 24'd300, lun, 40, 32'h0000_0042, 32'h0000_0044, 0, 50);
    check_header("read order Data-Out 2", 2);
  endtask

  // An ended task keeps no transmit work: its stored R2Ts are dropped, and its host reads stay listed
  // until their data is back.
  task automatic run_end_cases();
    // R2T stored for a tag that was then freed and given to a task of another connection
    clear_seen();
    set_conn(11, 1'b0, 1'b0, 1'b1, 1'b0, 24'd8192, 24'd65536, 32'h0000_0001, 32'h0000_0100, 32'h0000_0011);
    set_conn(12, 1'b0, 1'b0, 1'b1, 1'b0, 24'd8192, 24'd65536, 32'h0000_0001, 32'h0000_0100, 32'h0000_0012);
    set_desc(110, 12, cdb, lun, 32'd4096, 1'b0, 1'b1, 3'd0, 110);
    set_desc(111, 12, cdb, lun, 32'd4096, 1'b0, 1'b1, 3'd0, 111);
    for (int tag = 110; tag < 112; tag++) begin
      desc_mem[tag][127:0] = '0;
      desc_mem[tag][DESC_BUILT_BIT] = 1'b1;
      sg_entry(tag, 64'h0000_0110_0000_0000 + 64'(tag) * 64'h1_0000, 32'd4096, 0, 1'b1, 16'(tag));
    end
    post_r2t(32'h0000_0011, 32'd0, 32'd512, 110, 11);
    wait_idle("stale R2T of a reused tag");
    expect_count("stale R2T PDUs", seen_header.size(), 0);
    expect_count("stale R2T reads", seen_rd_len.size(), 0);
    expect_count("stale R2T bytes added", int'(desc_mem[110][31:0]), 0);

    // R2T of a task whose status the parser has taken
    clear_seen();
    desc_mem[110][DESC_STATUS_TAKEN_BIT] = 1'b1;
    post_r2t(32'h0000_0012, 32'd0, 32'd512, 110);
    wait_idle("R2T after the status");
    expect_count("R2T after the status PDUs", seen_header.size(), 0);
    desc_mem[110][DESC_STATUS_TAKEN_BIT] = 1'b0;

    // R2T cancelled while it waits in the table, next to one of another task
    clear_seen();
    hold_r2t_reads = 1'b1;
    post_r2t(32'h0000_0013, 32'd0, 32'd512, 110);
    post_r2t(32'h0000_0014, 32'd0, 32'd512, 111);
    repeat (10) @(negedge clk);
    cancel(110);
    hold_r2t_reads = 1'b0;
    wait_idle("R2T cancelled in the table");
    expect_count("cancelled R2T PDUs", seen_header.size(), 1);
    if (seen_header.size() == 1 && seen_header[0][159:152] !== 8'd111) begin
      $display("ERROR: the R2T of the other task was not the one sent");
      errors++;
    end

    // R2T cancelled while its stage waits for the connection row
    clear_seen();
    hold_conn_reads = 1'b1;
    post_r2t(32'h0000_0015, 32'd0, 32'd512, 110);
    repeat (30) @(negedge clk);
    if (!dut.data_full) begin
      $display("ERROR: the R2T did not reach the connection-read stage");
      errors++;
    end
    cancel(110);
    hold_conn_reads = 1'b0;
    wait_idle("R2T cancelled in a stage");
    expect_count("stage-cancelled R2T PDUs", seen_header.size(), 0);

    // host reads stay on the list after the builder has let the job go, until their data is back
    clear_seen();
    hold_returns = 1'b1;
    post_r2t(32'h0000_0016, 32'd0, 32'd512, 111);
    wait_idle("reads of a finished job");
    expect_count("listed-read PDUs", seen_header.size(), 1);
    if (!tag_in_reads(8'd111) || tag_in_flight(8'd111)) begin
      $display("ERROR: host reads of tag 111 not listed, or its job still listed");
      errors++;
    end
    hold_returns = 1'b0;
    repeat (20) @(negedge clk);
    if (tag_in_reads(8'd111)) begin
      $display("ERROR: host reads of tag 111 still listed after their data came back");
      errors++;
    end

    // Two R2Ts of one task over an SG list that ends early. The first job raises its SG-list end, which
    // the completion unit does not take yet, and the second waits behind it to report. That builder is
    // marked late, so the exception need not wait for it, and once its task is cancelled it reports past
    // the done stage: its SG-list end is counted and disables the connection, but raises nothing.
    clear_seen();
    set_conn(13, 1'b0, 1'b0, 1'b1, 1'b0, 24'd8192, 24'd65536, 32'h0000_0001, 32'h0000_0100, 32'h0000_0013);
    set_desc(113, 13, cdb, lun, 32'd4096, 1'b0, 1'b1, 3'd0, 113);
    desc_mem[113][127:0] = '0;
    desc_mem[113][DESC_BUILT_BIT] = 1'b1;
    sg_entry(113, 64'h0000_0113_0000_0000, 32'd100, 0, 1'b1, 16'h0113);
    hold_txexc = 1'b1;
    post_r2t(32'h0000_0021, 32'd0, 32'd300, 113);
    post_r2t(32'h0000_0022, 32'd0, 32'd300, 113);
    repeat (80) @(negedge clk);
    // done state 5 is DONE_RAISE
    if (dut.done_state != 3'd5 || !(|(flight_late & flight_valid)) || exc_events != 1) begin
      $display("ERROR: no raised exception with a late builder behind it (state %0d, %0d events)",
               dut.done_state, exc_events);
      errors++;
    end
    cancel(113);
    repeat (10) @(negedge clk);
    if (!(&dut.builder_idle) || exc_events != 2 || disables != 2) begin
      $display("ERROR: the cancelled report did not pass the held done stage (%0d events)", exc_events);
      errors++;
    end
    hold_txexc = 1'b0;
    wait_idle("late report of an ended task");
    expect_count("late report exceptions", seen_exc.size(), 1);
    expect_count("late report bytes added", int'(desc_mem[113][31:0]), 0);

    // A job that is dropped goes at once, also while a NOP-Out waits for a builder.
    clear_seen();
    hold_pdus = 1'b1;
    for (int tag = 114; tag < 120; tag++) begin
      set_desc(tag, 12, cdb, lun, 32'd512, 1'b1, 1'b0, 3'd0, tag);
      append(12, tag, 1'b0);
    end
    repeat (100) @(negedge clk);
    nop_valid = 1'b1;
    nop_conn = 6'd12;
    nop_ttt = 32'h0000_0777;
    do begin
      @(posedge clk);
    end while (!nop_ready);
    @(negedge clk);
    nop_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (!dut.nop_ready_job || (dut.builder_turn & dut.job_ready) != '0) begin
      $display("ERROR: set-up: the NOP-Out does not wait for a builder");
      errors++;
    end
    conn_enable[13] = 1'b0;
    post_r2t(32'h0000_0023, 32'd0, 32'd100, 113);
    repeat (30) @(negedge clk);
    if (!dut.nop_ready_job || dut.fetch_full || dut.task_full || dut.data_full || r2t_head !== r2t_tail) begin
      $display("ERROR: a job to be dropped waited behind a NOP-Out for a builder");
      errors++;
    end
    hold_pdus = 1'b0;
    wait_idle("drop past a waiting NOP-Out");
    expect_count("drop past a NOP-Out PDUs", seen_header.size(), 7);

    // no task is popped while a sweep holds the intake
    clear_seen();
    @(negedge clk);
    intake_hold = 1'b1;
    set_desc(112, 12, cdb, lun, 32'd512, 1'b1, 1'b0, 3'd0, 112);
    append(12, 112, 1'b0);
    repeat (60) @(negedge clk);
    expect_count("held intake PDUs", seen_header.size(), 0);
    intake_hold = 1'b0;
    wait_idle("intake released");
    expect_count("released intake PDUs", seen_header.size(), 1);
  endtask

  initial begin
    for (int i = 0; i < 256; i++) begin
      desc_mem[i] = '0;
      sg_mem[i] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      conn_mem[i] = '0;
      r2t_mem[i] = '0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    run_cases();
    if (!tx_idle) begin
      $display("ERROR: not idle after the directed cases");
      errors++;
    end
    run_end_cases();

    // the same cases with random stalls on every handshake
    random_ready = 1'b1;
    for (int i = 0; i < 64; i++) begin
      conn_enable[i] = 1'b0;
    end
    run_cases();
    random_ready = 1'b0;
    repeat (4) @(negedge clk);

    // header rate: back-to-back one-PDU Data-Out jobs, 128-byte PDUs, two builders
    clear_seen();
    set_conn(9, 1'b1, 1'b1, 1'b1, 1'b0, 24'd8192, 24'd65536, 32'h0000_0001, 32'h0000_0100, 32'h0000_0009);
    set_desc(90, 9, cdb, lun, 32'd65536, 1'b0, 1'b1, 3'd0, 90);
    desc_mem[90][127:0] = '0;
    desc_mem[90][DESC_BUILT_BIT] = 1'b1;
    sg_entry(90, 64'h0000_0090_0000_0000, 32'd65536, 0, 1'b1, 16'h0090);
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      r2t_mem[r2t_tail[5:0]] = {18'd0, 6'd9, 8'd90, 32'd72, 32'(72 * i), 32'(i)};
      r2t_tail = r2t_tail + 7'd1;
      r2t_post_valid = 1'b1;
      r2t_post_tag = 8'd90;
    end
    @(negedge clk);
    r2t_post_valid = 1'b0;
    wait_idle("data rate");
    pdus = seen_pdu_cycle.size();
    expect_count("data rate PDUs", pdus, 64);
    if (pdus == 64) begin
      mean = real'(seen_pdu_cycle[63] - seen_pdu_cycle[0]) / 63.0;
      $display("FIGURE tx_data_out_header_cycles %0.2f", mean);
      if (mean > 16.0 / real'(BUILDERS)) begin
        $display("ERROR: Data-Out header every %0.2f cycles, above %0.2f", mean, 16.0 / real'(BUILDERS));
        errors++;
      end
      for (int i = 0; i < 64; i++) begin
        if (seen_header[i][8 * 40 +: 32] !== wire32(32'(72 * i))) begin
          $display("ERROR: data rate PDU %0d out of order", i);
          errors++;
        end
      end
    end

    // header rate of new commands, one PDU each (list pops are serialized)
    clear_seen();
    set_conn(10, 1'b1, 1'b1, 1'b1, 1'b1, 24'd8192, 24'd65536, 32'h0000_0001, 32'h0000_1000, 32'h0000_0009);
    for (int i = 0; i < 64; i++) begin
      set_desc(100 + i, 10, cdb, lun, 32'd72, 1'b0, 1'b1, 3'd0, 90);
      append(10, 100 + i, 1'b0);
    end
    wait_idle("command rate");
    pdus = seen_pdu_cycle.size();
    expect_count("command rate PDUs", pdus, 64);
    if (pdus == 64) begin
      mean = real'(seen_pdu_cycle[63] - seen_pdu_cycle[0]) / 63.0;
      $display("FIGURE tx_command_header_cycles %0.2f", mean);
      for (int i = 0; i < 64; i++) begin
        if (seen_header[i][8 * 24 +: 32] !== wire32(32'(i + 1))) begin
          $display("ERROR: command rate PDU %0d has the wrong CmdSN", i);
          errors++;
        end
      end
    end

    // Two 64 KB writes, each with sixteen 4 KB SG entries, served by R2Ts of 1 KB that alternate
    // between them, in 512-byte PDUs of 36 beats each. The stream takes one beat a cycle, so the
    // builders must hand over a PDU every 36 cycles, also at the far end of the lists.
    clear_seen();
    set_conn(11, 1'b1, 1'b1, 1'b1, 1'b0, 24'd512, 24'd65536, 32'h0000_0001, 32'h0000_0100, 32'h0000_0011);
    for (int write = 0; write < 2; write++) begin
      set_desc(110 + write, 11, cdb, lun, 32'd65536, 1'b0, 1'b1, 3'd0, 192 + 16 * write);
      desc_mem[110 + write][127:0] = '0;
      desc_mem[110 + write][DESC_BUILT_BIT] = 1'b1;
      for (int i = 0; i < 16; i++) begin
        sg_entry(192 + 16 * write + i, 64'h0000_00b0_0000_0000 + 64'(write) * 64'h1_0000_0000 + 64'(i * 8192),
                 32'd4096, 193 + 16 * write + i, i == 15, 16'(16'h0b00 + write));
      end
    end
    stream_paced = 1'b1;
    fork
      for (int burst = 0; burst < 64; burst++) begin
        for (int write = 0; write < 2; write++) begin
          while (7'(r2t_tail - r2t_head) >= 7'd60) begin
            @(negedge clk);
          end
          post_r2t(32'(16'h1100 + 2 * burst + write), 32'(1024 * burst), 32'd1024, 110 + write);
        end
      end
      begin
        repeat (20) @(posedge clk);
        wait_idle("interleaved writes");
      end
    join
    stream_paced = 1'b0;
    pdus = seen_pdu_cycle.size();
    expect_count("interleaved write PDUs", pdus, 256);
    expect_count("interleaved write reads", seen_rd_len.size(), 256);
    if (pdus == 256 && seen_rd_len.size() == 256) begin
      for (int i = 0; i < 256; i++) begin
        int write;
        int offset;
        write = (i / 2) % 2;
        offset = 1024 * (i / 4) + 512 * (i % 2);
        expect_read("interleaved writes", i, 64'h0000_00b0_0000_0000 + 64'(write) * 64'h1_0000_0000
                    + 64'((offset / 4096) * 8192 + offset % 4096), 24'd512);
      end
      mean = real'(seen_pdu_cycle[127] - seen_pdu_cycle[0]) / 127.0;
      $display("FIGURE tx_cycles_per_pdu_interleaved_low_offsets %0.2f", mean);
      mean = real'(seen_pdu_cycle[255] - seen_pdu_cycle[128]) / 127.0;
      $display("FIGURE tx_cycles_per_pdu_interleaved_high_offsets %0.2f", mean);
      if (mean > 36.5) begin
        $display("ERROR: interleaved 512-byte Data-Out at 32 KB to 64 KB every %0.2f cycles, above 36", mean);
        errors++;
      end
    end
    check_segments("interleaved writes");

    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("TEST FAILED: time-out");
    $finish;
  end

endmodule

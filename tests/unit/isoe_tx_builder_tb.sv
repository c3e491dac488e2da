// Unit testbench for isoe_tx_builder.
module isoe_tx_builder_tb;

  import isoe_pkg::*;

  localparam logic [1:0] JOB_NOP = 2'd0;
  localparam logic [1:0] JOB_COMMAND = 2'd1;
  localparam logic [1:0] JOB_DATA = 2'd2;
  localparam int DAU_LATENCY = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // job
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [1:0]   job_kind = '0;
  logic [5:0]   job_conn = '0;
  logic         job_hdigest = 1'b0;
  logic         job_ddigest = 1'b0;
  logic [7:0]   job_tag = '0;
  logic [63:0]  job_lun = '0;
  logic [31:0]  job_explen = '0;
  logic [31:0]  job_ttt = '0;
  logic [31:0]  job_cmdsn = '0;
  logic [31:0]  job_expstatsn = '0;
  logic [127:0] job_cdb = '0;
  logic         job_read = 1'b0;
  logic         job_write = 1'b0;
  logic [2:0]   job_attr = '0;
  logic [7:0]   job_first_sg = '0;
  logic [31:0]  job_offset = '0;
  logic [31:0]  job_span = '0;
  logic [23:0]  job_imm_len = '0;
  logic [31:0]  job_burst_len = '0;
  logic [23:0]  job_mrdsl = '0;

  logic         sg_req_valid;
  logic         sg_req_ready = 1'b1;
  logic [7:0]   sg_req_addr;
  logic         sg_rsp_valid = 1'b0;
  logic [127:0] sg_rsp_data = '0;

  logic         rd_valid;
  logic         rd_ready = 1'b1;
  logic [63:0]  rd_addr;
  logic [23:0]  rd_len;
  logic         rd_end;

  logic         pdu_valid;
  logic         pdu_ready = 1'b1;
  logic [383:0] pdu_header;
  logic [5:0]   pdu_conn;
  logic         pdu_hdigest;
  logic         pdu_ddigest;
  logic [23:0]  pdu_data_len;
  logic         pdu_last;
  logic         pdu_empty;

  logic         done_valid;
  logic         done_ready = 1'b1;
  logic         done_exc;
  logic [7:0]   done_tag;
  logic [5:0]   done_conn;
  logic [31:0]  done_bytes;
  logic [15:0]  done_host_id;
  logic [7:0]   done_sg;
  logic [31:0]  done_base;
  logic         done_moved;
  logic [7:0]   pdu_tag;
  logic         pdu_task;
  logic         done_generation;
  logic         idle;

  isoe_tx_builder dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_kind(job_kind),
    .job_conn(job_conn),
    .job_hdigest(job_hdigest),
    .job_ddigest(job_ddigest),
    .job_tag(job_tag),
    .job_generation(1'b1),
    .job_lun(job_lun),
    .job_explen(job_explen),
    .job_ttt(job_ttt),
    .job_cmdsn(job_cmdsn),
    .job_expstatsn(job_expstatsn),
    .job_cdb(job_cdb),
    .job_read(job_read),
    .job_write(job_write),
    .job_attr(job_attr),
    .job_first_sg(job_first_sg),
    .job_offset(job_offset),
    .job_span(job_span),
    .job_imm_len(job_imm_len),
    .job_burst_len(job_burst_len),
    .job_mrdsl(job_mrdsl),
    .sg_req_valid(sg_req_valid),
    .sg_req_ready(sg_req_ready),
    .sg_req_addr(sg_req_addr),
    .sg_rsp_valid(sg_rsp_valid),
    .sg_rsp_data(sg_rsp_data),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_addr(rd_addr),
    .rd_len(rd_len),
    .rd_end(rd_end),
    .pdu_valid(pdu_valid),
    .pdu_ready(pdu_ready),
    .pdu_header(pdu_header),
    .pdu_conn(pdu_conn),
    .pdu_hdigest(pdu_hdigest),
    .pdu_ddigest(pdu_ddigest),
    .pdu_data_len(pdu_data_len),
    .pdu_last(pdu_last),
    .pdu_empty(pdu_empty),
    .pdu_tag(pdu_tag),
    .pdu_task(pdu_task),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_exc(done_exc),
    .done_tag(done_tag),
    .done_generation(done_generation),
    .done_conn(done_conn),
    .done_bytes(done_bytes),
    .done_host_id(done_host_id),
    .done_sg(done_sg),
    .done_base(done_base),
    .done_moved(done_moved),
    .idle(idle)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SG group stand-in, fixed latency and no contention
  logic [127:0] sg_mem [256];
  logic [127:0] sg_pipe [DAU_LATENCY];
  logic         sg_pipe_valid [DAU_LATENCY];

  initial begin
    for (int i = 0; i < DAU_LATENCY; i++) begin
      sg_pipe_valid[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int i = DAU_LATENCY - 1; i > 0; i--) begin
      sg_pipe_valid[i] = sg_pipe_valid[i - 1];
      sg_pipe[i] = sg_pipe[i - 1];
    end
    sg_pipe_valid[0] = sg_req_valid & sg_req_ready;
    sg_pipe[0] = sg_mem[sg_req_addr];
  end

  always @(negedge clk) begin
    sg_rsp_valid <= sg_pipe_valid[DAU_LATENCY - 1];
    sg_rsp_data <= sg_pipe_valid[DAU_LATENCY - 1] ? sg_pipe[DAU_LATENCY - 1] : {4{32'hdead_beef}};
  end

  // recorded traffic
  logic [63:0]  seen_rd_addr [$];
  logic [23:0]  seen_rd_len [$];
  logic         seen_rd_end [$];
  logic [383:0] seen_header [$];
  logic [23:0]  seen_data_len [$];
  logic         seen_last [$];
  logic         seen_empty [$];
  int           seen_take [$];

  always @(posedge clk) begin
    if (!rst && rd_valid && rd_ready) begin
      seen_rd_addr.push_back(rd_addr);
      seen_rd_len.push_back(rd_len);
      seen_rd_end.push_back(rd_end);
    end
    if (!rst && pdu_valid && pdu_ready) begin
      seen_header.push_back(pdu_header);
      seen_data_len.push_back(pdu_data_len);
      seen_last.push_back(pdu_last);
      seen_empty.push_back(pdu_empty);
    end
    if (!rst && job_valid && job_ready) begin
      seen_take.push_back(cycle);
    end
  end

  task automatic clear_seen();
    seen_rd_addr.delete();
    seen_rd_len.delete();
    seen_rd_end.delete();
    seen_header.delete();
    seen_data_len.delete();
    seen_last.delete();
    seen_empty.delete();
    seen_take.delete();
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

  task automatic send_job();
    @(negedge clk);
    job_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!job_ready);
    @(negedge clk);
    job_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    do begin
      @(posedge clk);
      limit++;
    end while ((!idle || job_valid) && limit < 2000);
    if (limit >= 2000) begin
      $display("ERROR: builder never returned to idle");
      errors++;
    end
  endtask

  // expected BHS, built byte by byte from the RFC 7143 layouts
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

  task automatic check_header(input string name, input logic [383:0] header);
    for (int i = 0; i < 48; i++) begin
      if (header[8 * i +: 8] !== expect_byte[i]) begin
        $display("ERROR: %s BHS byte %0d is %02x, expected %02x", name, i, header[8 * i +: 8], expect_byte[i]);
        errors++;
      end
    end
  endtask

  task automatic expect_read(input int index, input logic [63:0] addr, input logic [23:0] len, input logic last);
    if (index >= seen_rd_len.size()) begin
      $display("ERROR: read %0d missing", index);
      errors++;
    end else if (seen_rd_addr[index] !== addr || seen_rd_len[index] !== len || seen_rd_end[index] !== last) begin
      $display("ERROR: read %0d is %h/%0d/%0d, expected %h/%0d/%0d", index, seen_rd_addr[index],
               seen_rd_len[index], seen_rd_end[index], addr, len, last);
      errors++;
    end
  endtask

  task automatic expect_count(input string name, input int got, input int want);
    if (got != want) begin
      $display("ERROR: %s count %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  task automatic data_out_bytes(input logic final_pdu, input logic [23:0] len, input logic [63:0] lun,
                                input logic [7:0] tag, input logic [31:0] ttt, input logic [31:0] expstatsn,
                                input logic [31:0] data_sn, input logic [31:0] offset);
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

  logic [127:0] cdb;
  int period_max;
  logic random_ready = 1'b0;

  // random backpressure on every handshake
  always @(negedge clk) begin
    if (random_ready) begin
      sg_req_ready <= ($urandom % 3) != 0;
      rd_ready <= ($urandom % 3) != 0;
      pdu_ready <= ($urandom % 3) != 0;
      done_ready <= ($urandom % 2) != 0;
    end
  end

  task automatic run_cases();
    // SCSI Command, write with immediate data across two SG entries
    sg_entry(10, 64'h0000_0001_0000_1000, 32'd60, 11, 1'b0, 16'h4321);
    sg_entry(11, 64'h0000_0002_0000_2000, 32'd200, 0, 1'b1, 16'h4321);
    cdb = 128'h0f0e0d0c_0b0a0908_07060504_0302012a;
    job_kind = JOB_COMMAND;
    job_conn = 6'd5;
    job_hdigest = 1'b1;
    job_ddigest = 1'b0;
    job_tag = 8'h37;
    job_lun = 64'h0001_0203_0405_0607;
    job_explen = 32'd100;
    job_ttt = 32'h5555_5555;
    job_cmdsn = 32'h1122_3344;
    job_expstatsn = 32'h5566_7788;
    job_cdb = cdb;
    job_read = 1'b0;
    job_write = 1'b1;
    job_attr = 3'd1;
    job_first_sg = 8'd10;
    job_offset = '0;
    job_imm_len = 24'd100;
    job_burst_len = '0;
    job_mrdsl = 24'd8192;
    clear_seen();
    send_job();
    wait_idle();
    expect_count("command PDU", seen_header.size(), 1);
    expect_count("command read", seen_rd_len.size(), 2);
    expect_read(0, 64'h0000_0001_0000_1000, 24'd60, 1'b0);
    expect_read(1, 64'h0000_0002_0000_2000, 24'd40, 1'b1);
    if (seen_header.size() == 1) begin
      expect_clear();
      expect_byte[0] = 8'h01;
      expect_byte[1] = 8'b1010_0001;
      expect_number(5, 3, 64'd100);
      expect_number(8, 8, 64'h0001_0203_0405_0607);
      expect_number(16, 4, 64'h37);
      expect_number(20, 4, 64'd100);
      expect_number(24, 4, 64'h1122_3344);
      expect_number(28, 4, 64'h5566_7788);
      for (int i = 0; i < 16; i++) begin
        expect_byte[32 + i] = cdb[8 * i +: 8];
      end
      check_header("command", seen_header[0]);
      if (seen_data_len[0] !== 24'd100 || !seen_last[0] || seen_empty[0]) begin
        $display("ERROR: command PDU length or flags wrong");
        errors++;
      end
    end

    // SCSI Command, read without data
    job_read = 1'b1;
    job_write = 1'b0;
    job_imm_len = '0;
    job_explen = 32'd4096;
    clear_seen();
    send_job();
    wait_idle();
    expect_count("read command PDU", seen_header.size(), 1);
    expect_count("read command marker", seen_rd_len.size(), 1);
    if (seen_rd_len.size() == 1 && (seen_rd_len[0] !== 24'd0 || !seen_rd_end[0])) begin
      $display("ERROR: read command marker wrong");
      errors++;
    end
    if (seen_header.size() == 1) begin
      expect_byte[1] = 8'b1100_0001;
      expect_number(5, 3, 64'd0);
      expect_number(20, 4, 64'd4096);
      check_header("read command", seen_header[0]);
    end

    // Data-Out burst from an R2T, split at MaxRecvDataSegmentLength and at SG entries
    sg_entry(20, 64'h0000_0000_1000_0000, 32'd1500, 21, 1'b0, 16'h0abc);
    sg_entry(21, 64'h0000_0000_2000_0000, 32'd1500, 22, 1'b0, 16'h0abc);
    sg_entry(22, 64'h0000_0000_3000_0000, 32'd0, 23, 1'b0, 16'h0abc);
    sg_entry(23, 64'h0000_0000_4000_0000, 32'd1500, 0, 1'b1, 16'h0abc);
    job_kind = JOB_DATA;
    job_tag = 8'h81;
    job_ttt = 32'hcafe_0001;
    job_first_sg = 8'd20;
    job_offset = 32'd1000;
    job_span = 32'd1000;
    job_burst_len = 32'd3000;
    job_mrdsl = 24'd1024;
    clear_seen();
    fork
      send_job();
      begin
        do begin
          @(posedge clk);
        end while (!(done_valid && done_ready));
        if (done_exc || done_sg !== 8'd23 || done_base !== 32'd3000 || !done_moved) begin
          $display("ERROR: Data-Out job ended at SG %0d offset %0d moved %0d", done_sg, done_base, done_moved);
          errors++;
        end
      end
    join
    wait_idle();
    expect_count("Data-Out PDU", seen_header.size(), 3);
    expect_count("Data-Out read", seen_rd_len.size(), 5);
    expect_read(0, 64'h0000_0000_1000_03e8, 24'd500, 1'b0);
    expect_read(1, 64'h0000_0000_2000_0000, 24'd524, 1'b0);
    expect_read(2, 64'h0000_0000_2000_020c, 24'd976, 1'b0);
    expect_read(3, 64'h0000_0000_4000_0000, 24'd48, 1'b0);
    expect_read(4, 64'h0000_0000_4000_0030, 24'd952, 1'b1);
    if (seen_header.size() == 3) begin
      data_out_bytes(1'b0, 24'd1024, job_lun, 8'h81, 32'hcafe_0001, 32'h5566_7788, 0, 1000);
      check_header("Data-Out 0", seen_header[0]);
      data_out_bytes(1'b0, 24'd1024, job_lun, 8'h81, 32'hcafe_0001, 32'h5566_7788, 1, 2024);
      check_header("Data-Out 1", seen_header[1]);
      data_out_bytes(1'b1, 24'd952, job_lun, 8'h81, 32'hcafe_0001, 32'h5566_7788, 2, 3048);
      check_header("Data-Out 2", seen_header[2]);
      if (seen_last[0] || seen_last[1] || !seen_last[2] || seen_data_len[2] !== 24'd952) begin
        $display("ERROR: Data-Out PDU flags wrong");
        errors++;
      end
    end

    // Data-Out burst that starts its walk at a later entry, as the scheduler resumes it
    job_first_sg = 8'd21;
    job_offset = 32'd2000;
    job_span = 32'd500;
    job_burst_len = 32'd900;
    clear_seen();
    fork
      send_job();
      begin
        do begin
          @(posedge clk);
        end while (!(done_valid && done_ready));
        if (done_exc || done_sg !== 8'd21 || done_base !== 32'd1500 || done_moved) begin
          $display("ERROR: resumed job ended at SG %0d offset %0d moved %0d", done_sg, done_base, done_moved);
          errors++;
        end
      end
    join
    wait_idle();
    expect_count("resumed PDU", seen_header.size(), 1);
    expect_count("resumed read", seen_rd_len.size(), 1);
    expect_read(0, 64'h0000_0000_2000_01f4, 24'd900, 1'b1);
    if (seen_header.size() == 1) begin
      data_out_bytes(1'b1, 24'd900, job_lun, 8'h81, 32'hcafe_0001, 32'h5566_7788, 0, 2000);
      check_header("resumed Data-Out", seen_header[0]);
    end

    // SCSI Command with immediate data followed by unsolicited Data-Out
    sg_entry(30, 64'h0000_0000_5000_0000, 32'd4096, 0, 1'b1, 16'h0777);
    job_kind = JOB_COMMAND;
    job_tag = 8'h02;
    job_read = 1'b0;
    job_write = 1'b1;
    job_attr = 3'd0;
    job_explen = 32'd3000;
    job_first_sg = 8'd30;
    job_offset = '0;
    job_imm_len = 24'd512;
    job_burst_len = 32'd1000;
    job_mrdsl = 24'd512;
    clear_seen();
    send_job();
    wait_idle();
    expect_count("unsolicited PDU", seen_header.size(), 3);
    expect_count("unsolicited read", seen_rd_len.size(), 3);
    expect_read(0, 64'h0000_0000_5000_0000, 24'd512, 1'b0);
    expect_read(1, 64'h0000_0000_5000_0200, 24'd512, 1'b0);
    expect_read(2, 64'h0000_0000_5000_0400, 24'd488, 1'b1);
    if (seen_header.size() == 3) begin
      expect_clear();
      expect_byte[0] = 8'h01;
      expect_byte[1] = 8'b0010_0000;
      expect_number(5, 3, 64'd512);
      expect_number(8, 8, 64'h0001_0203_0405_0607);
      expect_number(16, 4, 64'h02);
      expect_number(20, 4, 64'd3000);
      expect_number(24, 4, 64'h1122_3344);
      expect_number(28, 4, 64'h5566_7788);
      for (int i = 0; i < 16; i++) begin
        expect_byte[32 + i] = cdb[8 * i +: 8];
      end
      check_header("command with unsolicited data", seen_header[0]);
      // unsolicited Data-Out has no Target Transfer Tag, so its LUN field is reserved and zero
      data_out_bytes(1'b0, 24'd512, 64'd0, 8'h02, 32'hffff_ffff, 32'h5566_7788, 0, 512);
      check_header("unsolicited Data-Out 0", seen_header[1]);
      data_out_bytes(1'b1, 24'd488, 64'd0, 8'h02, 32'hffff_ffff, 32'h5566_7788, 1, 1024);
      check_header("unsolicited Data-Out 1", seen_header[2]);
    end

    // NOP-Out answering a NOP-In
    job_kind = JOB_NOP;
    job_lun = 64'h0a0b_0c0d_0e0f_1011;
    job_ttt = 32'h7777_0001;
    job_cmdsn = 32'h0000_0100;
    job_expstatsn = 32'h0000_0200;
    job_imm_len = '0;
    job_burst_len = '0;
    clear_seen();
    send_job();
    wait_idle();
    expect_count("NOP-Out PDU", seen_header.size(), 1);
    expect_count("NOP-Out marker", seen_rd_len.size(), 1);
    if (seen_header.size() == 1) begin
      expect_clear();
      expect_byte[0] = 8'h40;
      expect_byte[1] = 8'h80;
      expect_number(8, 8, 64'h0a0b_0c0d_0e0f_1011);
      expect_number(16, 4, 64'hffff_ffff);
      expect_number(20, 4, 64'h7777_0001);
      expect_number(24, 4, 64'h0000_0100);
      expect_number(28, 4, 64'h0000_0200);
      check_header("NOP-Out", seen_header[0]);
    end

    // SG list shorter than the burst: two PDUs go out, then the job ends with an exception
    sg_entry(40, 64'h0000_0000_6000_0000, 32'd1000, 41, 1'b0, 16'h0999);
    sg_entry(41, 64'h0000_0000_7000_0000, 32'd1200, 0, 1'b1, 16'h0999);
    job_kind = JOB_DATA;
    job_tag = 8'h44;
    job_first_sg = 8'd40;
    job_offset = '0;
    job_span = '0;
    job_burst_len = 32'd3000;
    job_mrdsl = 24'd1024;
    clear_seen();
    fork
      send_job();
      begin
        do begin
          @(posedge clk);
        end while (!done_valid);
        if (!done_exc || done_tag !== 8'h44 || done_bytes !== 32'd2048 || done_host_id !== 16'h0999) begin
          $display("ERROR: exception report %0d/%h/%0d/%h", done_exc, done_tag, done_bytes, done_host_id);
          errors++;
        end
      end
    join
    wait_idle();
    expect_count("short SG PDU", seen_header.size(), 3);
    expect_count("short SG read", seen_rd_len.size(), 4);
    expect_read(0, 64'h0000_0000_6000_0000, 24'd1000, 1'b0);
    expect_read(1, 64'h0000_0000_7000_0000, 24'd24, 1'b0);
    expect_read(2, 64'h0000_0000_7000_0018, 24'd1024, 1'b0);
    if (seen_rd_len.size() == 4 && (seen_rd_len[3] !== 24'd0 || !seen_rd_end[3])) begin
      $display("ERROR: short SG read marker wrong");
      errors++;
    end
    if (seen_header.size() == 3 && (!seen_empty[2] || !seen_last[2] || seen_empty[1] || seen_last[1])) begin
      $display("ERROR: short SG end marker wrong");
      errors++;
    end

  endtask


  initial begin
    for (int i = 0; i < 256; i++) begin
      sg_mem[i] = '0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    run_cases();
    random_ready = 1'b1;
    run_cases();
    random_ready = 1'b0;
    @(negedge clk);
    sg_req_ready = 1'b1;
    rd_ready = 1'b1;
    pdu_ready = 1'b1;
    done_ready = 1'b1;

    // job period for one-PDU Data-Out jobs, host and queues always ready
    sg_entry(50, 64'h0000_0000_8000_0000, 32'd65536, 0, 1'b1, 16'h0001);
    job_kind = JOB_DATA;
    job_first_sg = 8'd50;
    job_burst_len = 32'd72;
    job_mrdsl = 24'd8192;
    clear_seen();
    @(negedge clk);
    job_valid = 1'b1;
    for (int n = 0; n < 8; n++) begin
      job_offset = 32'(72 * n);
      job_span = 32'(72 * n);
      do begin
        @(posedge clk);
      end while (!job_ready);
      @(negedge clk);
    end
    job_valid = 1'b0;
    wait_idle();
    expect_count("rate PDU", seen_header.size(), 8);
    period_max = 0;
    for (int n = 1; n < seen_take.size(); n++) begin
      if (seen_take[n] - seen_take[n - 1] > period_max) begin
        period_max = seen_take[n] - seen_take[n - 1];
      end
    end
    $display("FIGURE builder_job_period_cycles %0d", period_max);
    if (period_max > 16) begin
      $display("ERROR: builder job period %0d cycles, above 16", period_max);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS isoe_tx_builder_tb");
    end else begin
      $display("FAIL isoe_tx_builder_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL isoe_tx_builder_tb timed out");
    $finish;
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

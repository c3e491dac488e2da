// Unit bench for isoe_rx_place. Inputs change at the falling edge so they never race the gated clocks.
module isoe_rx_place_tb;
  import isoe_pkg::*;

  logic         clk = 1'b0;
  logic         rst;
  logic         scan_en = 1'b0;

  logic         pc_valid;
  logic         pc_ready;
  logic [1:0]   pc_kind;
  logic [7:0]   pc_tag;
  logic [5:0]   pc_conn;
  logic [7:0]   pc_first_sg;
  logic [7:0]   pc_start_sg;
  logic [31:0]  pc_start_base;
  logic [31:0]  pc_offset;
  logic [23:0]  pc_len;
  logic [7:0]   pc_response;
  logic [7:0]   pc_status;
  logic [7:0]   pc_exc;
  logic         pc_overflow;
  logic         pc_underflow;
  logic [31:0]  pc_residual;
  logic [31:0]  pc_total;
  logic         pc_write;
  logic         pc_generation;
  logic         pd_valid;
  logic         pd_ready;
  logic [127:0] pd_data;
  logic         pd_last;
  logic         pd_error;
  logic         hint_valid = 1'b0;
  logic [7:0]   hint_tag = '0;
  logic [7:0]   hint_start_sg = '0;
  logic [63:0]  conn_enable;
  logic         sg_req_valid;
  logic         sg_req_ready;
  logic [7:0]   sg_req_addr;
  logic         sg_rsp_valid;
  logic [127:0] sg_rsp_data;
  logic         free_sg_valid;
  logic [7:0]   free_sg;
  logic         desc_req_valid;
  logic         desc_req_ready;
  logic [7:0]   desc_req_addr;
  logic [255:0] desc_req_data;
  logic [255:0] desc_req_mask;
  logic         desc_rsp_valid;
  logic         dma_wr_req_valid;
  logic         dma_wr_req_ready;
  logic [63:0]  dma_wr_req_addr;
  logic [23:0]  dma_wr_req_len;
  logic         dma_wr_valid;
  logic         dma_wr_ready;
  logic [127:0] dma_wr_data;
  logic         dma_wr_last;
  logic         cplq_valid;
  logic         pc_granted;
  logic         cplq_ready;
  logic [127:0] cplq_data;
  logic [7:0]   cplq_first_sg;
  logic         cplq_single;
  logic         cplq_write;
  logic         cplq_generation;
  logic [23:0]  listed_tags;
  logic [2:0]   listed_valid;
  logic         sg_end_valid;
  logic [5:0]   sg_end_conn;
  logic         place_idle;

  isoe_rx_place dut (.*);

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
  // stimulus queues

  logic [1:0]   q_kind [$];
  logic [7:0]   q_tag [$];
  logic [5:0]   q_conn [$];
  logic [7:0]   q_first [$];
  logic [31:0]  q_offset [$];
  logic [23:0]  q_len [$];
  logic [7:0]   q_response [$];
  logic [7:0]   q_status [$];
  logic [7:0]   q_exc [$];
  logic [1:0]   q_flags [$];
  logic [31:0]  q_residual [$];
  logic [31:0]  q_total [$];
  int           q_time [$];
  logic [127:0] q_beat [$];
  logic         q_beat_last [$];
  logic         q_beat_error [$];
  int           q_beat_time [$];

  // schedule of a paced run: PDU k's place command from cycle pace_period * k + pace_delay, its data
  // beats from pace_period * k + 3
  logic         pace = 1'b0;
  int           pace_start = 0;
  int           pace_count = 0;
  int           pace_delay = 2;
  int           pace_period = 8;

  // In handover mode a PDU's entry is offered from the second cycle after the previous PDU's last beat
  // was taken and its first beat from the third, and each last beat from the second cycle after the
  // beat before it, as the parser's check and data stages hand them over.
  bit handover = 1'b0;
  int handover_sent = 0;
  int last_taken [$];

  // expected host requests, their bytes, and completions
  logic [63:0]  e_req_addr [$];
  int           e_req_len [$];
  logic [7:0]   e_bytes [$];
  logic [127:0] e_cpl_word [$];
  logic [7:0]   e_cpl_first [$];
  logic         e_cpl_single [$];
  int           e_cpl_beats [$];
  int           e_cpl_reqs [$];
  int           e_beats_total = 0;
  int           e_reqs_total = 0;
  int           e_sg_end = 0;

  logic [127:0] sg_mem [256];
  int           pdu_count = 0;

  function automatic logic [7:0] pattern(input int pdu, input int index);
    return 8'((pdu * 37) + (index * 11) + 5);
  endfunction

  task automatic set_sg(input int index, input logic [63:0] address, input int length, input int next,
                        input logic last, input logic [15:0] host);
    sg_mem[index] = {host, 7'd0, last, 8'(next), 32'(length), address};
  endtask

  // reference walk of the SG list, pieces appended to the expected queues
  task automatic expect_pieces(input int pdu, input int first, input int offset, input int length,
                               output int dropped);
    int index;
    longint base;
    longint entry_end;
    longint position;
    int remain;
    int segment;
    int take;
    index = first;
    base = 0;
    dropped = 0;
    forever begin
      entry_end = base + longint'(sg_mem[index][95:64]);
      if (longint'(offset) < entry_end) begin
        break;
      end
      if (sg_mem[index][104]) begin
        dropped = length;
        return;
      end
      base = entry_end;
      index = int'(sg_mem[index][103:96]);
    end
    position = offset;
    remain = length;
    segment = 0;
    while (remain > 0) begin
      take = int'(((entry_end - position) < longint'(remain)) ? (entry_end - position) : longint'(remain));
      if (take > 0) begin
        e_req_addr.push_back(sg_mem[index][63:0] + 64'(position - base));
        e_req_len.push_back(take);
        for (int i = 0; i < take; i++) begin
          e_bytes.push_back(pattern(pdu, segment + i));
        end
        e_beats_total += (take + 15) / 16;
        e_reqs_total += 1;
        segment += take;
        position += take;
        remain -= take;
      end
      if (remain == 0) begin
        break;
      end
      if (sg_mem[index][104]) begin
        dropped = remain;
        return;
      end
      base = entry_end;
      index = int'(sg_mem[index][103:96]);
      entry_end = base + longint'(sg_mem[index][95:64]);
    end
  endtask

  // queue one PDU and everything the placement unit should do with it
  task automatic send(input logic [1:0] kind, input int tag, input int conn, input int first,
                      input int offset, input int length, input logic [7:0] exc, input logic digest_bad,
                      input int total);
    int pdu;
    int dropped;
    logic placed;
    logic post;
    logic [127:0] word;
    int handover_hold;
    pdu = pdu_count;
    pdu_count++;
    tag_first[tag] = first;
    handover_hold = (handover && handover_sent != 0) ? 32'h7fff_ffff : 0;
    q_time.push_back(pace ? pace_start + pace_period * pace_count + pace_delay : handover_hold);
    q_kind.push_back(kind);
    q_tag.push_back(8'(tag));
    q_conn.push_back(6'(conn));
    q_first.push_back(8'(first));
    q_offset.push_back(32'(offset));
    q_len.push_back(24'(length));
    q_response.push_back(8'(pdu + 1));
    q_status.push_back(8'(pdu + 2));
    q_exc.push_back(exc);
    q_flags.push_back(2'(pdu));
    q_residual.push_back(32'(pdu * 1000));
    q_total.push_back(32'(total));
    for (int beat = 0; beat < (length + 15) / 16; beat++) begin
      logic [127:0] data;
      for (int b = 0; b < 16; b++) begin
        data[8 * b +: 8] = ((16 * beat + b) < length) ? pattern(pdu, 16 * beat + b) : 8'hee;
      end
      q_beat.push_back(data);
      q_beat_last.push_back(beat == ((length + 15) / 16) - 1);
      q_beat_error.push_back(digest_bad && (beat == ((length + 15) / 16) - 1));
      if (pace) begin
        q_beat_time.push_back(pace_start + pace_period * pace_count + 3 + beat);
      end else if (handover && beat == ((length + 15) / 16) - 1) begin
        q_beat_time.push_back(32'h7fff_ffff);
      end else begin
        q_beat_time.push_back((beat == 0) ? handover_hold : 0);
      end
    end
    if (pace) begin
      pace_count++;
    end
    if (handover) begin
      handover_sent++;
    end

    // Every entry is placed and posted, also after its connection has been disabled.
    placed = (kind != 2'd2) && (kind != 2'd3) && (length != 0);
    dropped = 0;
    if (placed) begin
      expect_pieces(pdu, first, offset, length, dropped);
    end
    post = (kind != 2'd0) || (placed && (digest_bad || dropped != 0));
    if (placed && dropped != 0) begin
      e_sg_end++;
    end
    if (post) begin
      word = '0;
      word[15:0] = sg_mem[first][127:112];
      word[23:16] = 8'(tag);
      word[29:24] = 6'(conn);
      word[31:30] = CPL_STATUS;
      word[39:32] = 8'(pdu + 1);
      word[47:40] = 8'(pdu + 2);
      word[57:56] = 2'(pdu);
      word[95:64] = 32'(pdu * 1000);
      word[127:96] = 32'(total);
      if (kind == 2'd3) begin
        word[31:30] = CPL_EXCEPTION;
        word[55:48] = exc;
      end else if (dropped != 0) begin
        word[31:30] = CPL_EXCEPTION;
        word[55:48] = EXC_SG_END;
        word[127:96] = 32'(total - dropped);
      end else if (digest_bad && placed) begin
        word[31:30] = CPL_EXCEPTION;
        word[55:48] = EXC_DATA_DIGEST;
      end
      e_cpl_word.push_back(word);
      e_cpl_first.push_back(8'(first));
      e_cpl_single.push_back(sg_mem[first][104]);
      e_cpl_beats.push_back(e_beats_total);
      e_cpl_reqs.push_back(e_reqs_total);
    end
  endtask

  // -------------------------------------------------------------------------------------------------
  // descriptor stand-in: the receive SG position of each tag, written by placement, answered five
  // cycles after the taking edge. Each write is checked against the task's SG list.

  logic [7:0]   desc_sg [256];
  logic [31:0]  desc_base [256];
  int           tag_first [256];
  int           desc_ready_percent = 70;
  int           desc_due [$];
  int           desc_open [256];
  int           saves = 0;

  function automatic logic [7:0] start_sg(input logic [7:0] tag, input logic [7:0] first);
    return (desc_base[tag] != 32'd0) ? desc_sg[tag] : first;
  endfunction

  always @(negedge clk) begin
    desc_req_ready <= ($urandom_range(99) < desc_ready_percent);
    desc_rsp_valid <= 1'b0;
    if (desc_due.size() != 0 && desc_due[0] <= cycle) begin
      desc_rsp_valid <= 1'b1;
      void'(desc_due.pop_front());
    end
  end

  always @(posedge clk) begin
    if (desc_rsp_valid) begin
      for (int tag = 0; tag < 256; tag++) begin
        if (desc_open[tag] != 0 && desc_open[tag] <= cycle) begin
          desc_open[tag] = 0;
        end
      end
    end
    if (desc_req_valid && desc_req_ready && !rst) begin
      int index;
      longint base;
      logic [7:0] tag;
      logic [7:0] sg;
      logic [31:0] offset;
      tag = desc_req_addr;
      sg = desc_req_data[DESC_RECEIVE_SG_LSB +: 8];
      offset = desc_req_data[DESC_RECEIVE_BASE_LSB +: 32];
      saves++;
      if (desc_req_mask != ((256'hff << DESC_RECEIVE_SG_LSB) | (256'hffff_ffff << DESC_RECEIVE_BASE_LSB))) begin
        fail($sformatf("descriptor write mask %h", desc_req_mask));
      end
      if (tag_first[tag] < 0 || offset == 32'd0) begin
        fail($sformatf("SG position %0d at %0d written for tag %0d", sg, offset, tag));
      end else begin
        index = tag_first[tag];
        base = 0;
        while (index != int'(sg) && !sg_mem[index][104]) begin
          base += longint'(sg_mem[index][95:64]);
          index = int'(sg_mem[index][103:96]);
        end
        if (index != int'(sg) || base != longint'(offset)) begin
          fail($sformatf("SG position %0d at %0d written for tag %0d, whose list does not have it", sg, offset, tag));
        end
      end
      desc_sg[tag] = sg;
      desc_base[tag] = offset;
      desc_due.push_back(cycle + 5);
      desc_open[tag] = cycle + 5;
    end
  end

  // -------------------------------------------------------------------------------------------------
  // parser stand-in

  logic pc_taken;
  logic pd_taken;
  logic taken_last;

  always @(posedge clk) begin
    pc_taken <= pc_valid && pc_ready;
    pd_taken <= pd_valid && pd_ready;
    taken_last <= pd_last;
  end

  bit hinting = 0;
  int hint_index;

  // The parser keeps offering during reset, so the first cycle after reset sees a valid entry.
  // With hinting on, it names the task of the oldest entry not yet offered, as its header stage does.
  always @(negedge clk) begin
    if (pc_taken) begin
      void'(q_kind.pop_front());
      void'(q_tag.pop_front());
      void'(q_conn.pop_front());
      void'(q_first.pop_front());
      void'(q_offset.pop_front());
      void'(q_len.pop_front());
      void'(q_response.pop_front());
      void'(q_status.pop_front());
      void'(q_exc.pop_front());
      void'(q_flags.pop_front());
      void'(q_residual.pop_front());
      void'(q_total.pop_front());
      void'(q_time.pop_front());
    end
    pc_valid <= (q_kind.size() != 0) && (q_time[0] <= cycle);
    hint_index = ((q_kind.size() != 0) && (q_time[0] <= cycle)) ? 1 : 0;
    hint_valid <= hinting && (q_kind.size() > hint_index);
    if (q_kind.size() > hint_index) begin
      hint_tag <= q_tag[hint_index];
      hint_start_sg <= start_sg(q_tag[hint_index], q_first[hint_index]);
    end
    if (q_kind.size() != 0) begin
      pc_kind <= q_kind[0];
      pc_tag <= q_tag[0];
      pc_conn <= q_conn[0];
      pc_first_sg <= q_first[0];
      pc_start_sg <= start_sg(q_tag[0], q_first[0]);
      pc_start_base <= desc_base[q_tag[0]];
      pc_offset <= q_offset[0];
      pc_len <= q_len[0];
      pc_response <= q_response[0];
      pc_status <= q_status[0];
      pc_exc <= q_exc[0];
      pc_overflow <= q_flags[0][0];
      pc_underflow <= q_flags[0][1];
      pc_residual <= q_residual[0];
      pc_total <= q_total[0];
      pc_write <= q_tag[0][1];
      pc_generation <= q_tag[0][0];
    end

    if (pd_taken) begin
      void'(q_beat.pop_front());
      void'(q_beat_last.pop_front());
      void'(q_beat_error.pop_front());
      void'(q_beat_time.pop_front());
    end
    if (pd_taken && handover) begin
      if (taken_last) begin
        last_taken.push_back(cycle);
        if (q_time.size() != 0) begin
          q_time[0] = cycle + 1;
        end
        if (q_beat_time.size() != 0) begin
          q_beat_time[0] = cycle + 2;
        end
      end else if (q_beat.size() != 0 && q_beat_last[0]) begin
        q_beat_time[0] = cycle + 1;
      end
    end
    pd_valid <= (q_beat.size() != 0) && (q_beat_time[0] <= cycle);
    if (q_beat.size() != 0) begin
      pd_data <= q_beat[0];
      pd_last <= q_beat_last[0];
      pd_error <= q_beat_error[0];
    end
  end

  // worst lateness of a data beat against its schedule in a paced run
  int pd_lag = 0;
  int unhinted_lag = 0;

  always @(posedge clk) begin
    if (pd_valid && pd_ready && q_beat_time[0] != 0 && (cycle - q_beat_time[0]) > pd_lag) begin
      pd_lag = cycle - q_beat_time[0];
    end
  end

  // -------------------------------------------------------------------------------------------------
  // SG group stand-in: five cycles from the taking edge to the response, in order

  int sg_pending_addr [$];
  int sg_pending_due [$];
  int sg_ready_percent = 70;
  int sg_reads = 0;

  always @(posedge clk) begin
    if (sg_req_valid && sg_req_ready) begin
      sg_pending_addr.push_back(int'(sg_req_addr));
      sg_pending_due.push_back(cycle + 5);
      sg_reads++;
    end
  end

  always @(negedge clk) begin
    sg_req_ready <= ($urandom_range(99) < sg_ready_percent);
    sg_rsp_valid <= 1'b0;
    if (sg_pending_due.size() != 0 && sg_pending_due[0] <= cycle) begin
      sg_rsp_valid <= 1'b1;
      sg_rsp_data <= sg_mem[sg_pending_addr[0]];
      void'(sg_pending_addr.pop_front());
      void'(sg_pending_due.pop_front());
    end
  end

  // -------------------------------------------------------------------------------------------------
  // host stand-in: random or held ready, requests checked against the reference walk

  int host_ready_percent = 100;
  int host_req_ready_percent = 100;
  int host_beats = 0;
  int host_reqs = 0;
  logic [63:0]  h_req_addr [$];
  int           h_req_len [$];
  logic [127:0] h_beat [$];
  logic         h_beat_last [$];
  int last_beat_cycle = 0;

  always @(negedge clk) begin
    dma_wr_ready <= ($urandom_range(99) < host_ready_percent);
    dma_wr_req_ready <= ($urandom_range(99) < host_req_ready_percent);
  end

  // The top forces both valids low in the cycle where rst rises, so the host takes nothing while rst
  // is high.
  always @(posedge clk) begin
    if (dma_wr_req_valid && dma_wr_req_ready && !rst) begin
      h_req_addr.push_back(dma_wr_req_addr);
      h_req_len.push_back(int'(dma_wr_req_len));
      host_reqs++;
    end
    if (dma_wr_valid && dma_wr_ready && !rst) begin
      h_beat.push_back(dma_wr_data);
      h_beat_last.push_back(dma_wr_last);
      host_beats++;
      last_beat_cycle = cycle;
    end
    while (h_req_len.size() != 0 && h_beat.size() >= (h_req_len[0] + 15) / 16) begin
      int beats;
      beats = (h_req_len[0] + 15) / 16;
      if (e_req_len.size() == 0) begin
        fail($sformatf("unexpected write request addr %h len %0d", h_req_addr[0], h_req_len[0]));
      end else begin
        if (h_req_addr[0] != e_req_addr[0] || h_req_len[0] != e_req_len[0]) begin
          fail($sformatf("write request addr %h len %0d, expected addr %h len %0d",
                         h_req_addr[0], h_req_len[0], e_req_addr[0], e_req_len[0]));
        end
        for (int i = 0; i < h_req_len[0]; i++) begin
          logic [7:0] got;
          logic [7:0] want;
          got = h_beat[i / 16][8 * (i % 16) +: 8];
          want = e_bytes.pop_front();
          if (got != want) begin
            fail($sformatf("request at %h byte %0d is %h, expected %h", h_req_addr[0], i, got, want));
            break;
          end
        end
        void'(e_req_addr.pop_front());
        void'(e_req_len.pop_front());
      end
      for (int beat = 0; beat < beats; beat++) begin
        if (h_beat_last[0] != (beat == beats - 1)) begin
          fail($sformatf("dma_wr_last wrong on beat %0d of %0d", beat, beats));
        end
        void'(h_beat.pop_front());
        void'(h_beat_last.pop_front());
      end
      void'(h_req_addr.pop_front());
      void'(h_req_len.pop_front());
    end
  end

  // -------------------------------------------------------------------------------------------------
  // completion stand-in

  int cpl_ready_percent = 100;
  int cpl_count = 0;
  int sg_end_count = 0;

  always @(negedge clk) begin
    cplq_ready <= ($urandom_range(99) < cpl_ready_percent);
    pc_granted <= ($urandom_range(99) < 80);
  end

  always @(posedge clk) begin
    if (sg_end_valid) begin
      sg_end_count++;
    end
    if (cplq_valid && !pc_granted) begin
      fail($sformatf("completion for tag %0d offered while a parser update waits for its grant", cplq_data[23:16]));
    end
    if (cplq_valid && cplq_ready) begin
      cpl_count++;
      if (desc_open[cplq_data[23:16]] != 0 || (desc_req_valid && desc_req_addr == cplq_data[23:16])) begin
        fail($sformatf("completion for tag %0d before its SG position write was answered", cplq_data[23:16]));
      end
      if (e_cpl_word.size() == 0) begin
        fail($sformatf("unexpected completion %h", cplq_data));
      end else begin
        if (cplq_data != e_cpl_word[0]) begin
          fail($sformatf("completion %h, expected %h", cplq_data, e_cpl_word[0]));
        end
        // the bench gives a task its tag bits 1 and 0 as write flag and generation
        if (cplq_write != cplq_data[17] || cplq_generation != cplq_data[16]) begin
          fail($sformatf("completion write %b generation %b, expected %b %b", cplq_write, cplq_generation,
                         cplq_data[17], cplq_data[16]));
        end
        if (cplq_first_sg != e_cpl_first[0] || cplq_single != e_cpl_single[0]) begin
          fail($sformatf("completion first %0d single %b, expected %0d %b", cplq_first_sg, cplq_single,
                         e_cpl_first[0], e_cpl_single[0]));
        end
        if (host_beats < e_cpl_beats[0] || host_reqs < e_cpl_reqs[0]) begin
          fail($sformatf("completion before its data: host took %0d beats %0d requests, needs %0d %0d",
                         host_beats, host_reqs, e_cpl_beats[0], e_cpl_reqs[0]));
        end
        void'(e_cpl_word.pop_front());
        void'(e_cpl_first.pop_front());
        void'(e_cpl_single.pop_front());
        void'(e_cpl_beats.pop_front());
        void'(e_cpl_reqs.pop_front());
      end
    end
  end

  // A request is listed in the entry the cycle after placement takes it and in the hold while offered.
  logic       entry_expected = 1'b0;
  logic [7:0] entry_expected_tag;

  always @(posedge clk) begin
    if (!rst) begin
      if (entry_expected && !(listed_valid[0] && listed_tags[7:0] == entry_expected_tag)) begin
        fail($sformatf("place entry of tag %0d is not listed", entry_expected_tag));
      end
      if (cplq_valid && !(listed_valid[2] && listed_tags[23:16] == cplq_data[23:16])) begin
        fail($sformatf("completion request of tag %0d is not listed", cplq_data[23:16]));
      end
    end
    entry_expected <= !rst && pc_valid && pc_ready;
    entry_expected_tag <= pc_tag;
  end

  // reset behaviour of every ready and valid output
  bit reset_edge = 1'b0;

  always @(posedge clk) begin
    if (rst && (pc_ready || pd_ready || sg_req_valid || desc_req_valid || cplq_valid || sg_end_valid)) begin
      fail("ready or valid output high during reset");
    end

    // The host write ports come straight from flops that rst clears, and the top forces them low in
    // the cycle where rst rises. They are checked in every cycle after an edge that saw rst high.
    if (reset_edge && (dma_wr_req_valid || dma_wr_valid)) begin
      fail("dma_wr_req_valid or dma_wr_valid high during reset");
    end
    reset_edge = rst;
  end

  // -------------------------------------------------------------------------------------------------
  // helpers

  int drain_limit = 20000;

  task automatic drain(input string phase);
    int start;
    start = cycle;
    while ((q_kind.size() != 0 || q_beat.size() != 0 || e_req_len.size() != 0 || e_cpl_word.size() != 0
            || !place_idle) && (cycle - start) < drain_limit) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (q_kind.size() != 0 || q_beat.size() != 0 || e_req_len.size() != 0 || e_cpl_word.size() != 0
        || !place_idle) begin
      fail($sformatf("%s did not finish: %0d entries %0d beats %0d requests %0d completions left",
                     phase, q_kind.size(), q_beat.size(), e_req_len.size(), e_cpl_word.size()));
    end else begin
      $display("PASS %s (cycle %0d)", phase, cycle);
    end
  endtask

  // Allocation rewrites the descriptor of a reused tag, so its SG position goes back to none.
  task automatic free_list(input int first);
    int index;
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_first[tag] == first) begin
        desc_base[tag] = 32'd0;
        desc_sg[tag] = 8'd0;
      end
    end
    index = first;
    forever begin
      @(negedge clk);
      free_sg_valid <= 1'b1;
      free_sg <= 8'(index);
      @(negedge clk);
      free_sg_valid <= 1'b0;
      if (sg_mem[index][104]) begin
        break;
      end
      index = int'(sg_mem[index][103:96]);
    end
  endtask

  // -------------------------------------------------------------------------------------------------
  // test sequence

  initial begin
    int start;
    int held;
    int total;
    int posted;
    logic [127:0] held_beat;
    logic held_last;
    logic held_error;
    int held_time;
    rst = 1'b1;
    free_sg_valid = 1'b0;
    free_sg = 8'd0;
    conn_enable = '1;
    for (int i = 0; i < 256; i++) begin
      sg_mem[i] = '0;
      desc_sg[i] = 8'd0;
      desc_base[i] = 32'd0;
      tag_first[i] = -1;
      desc_open[i] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // splits at SG entries of odd lengths, then status in the last Data-In
    set_sg(10, 64'h0000_0001_1000_0003, 37, 11, 1'b0, 16'hbeef);
    set_sg(11, 64'h0000_0002_2000_0101, 100, 12, 1'b0, 16'hbeef);
    set_sg(12, 64'h0000_0003_3000_0fff, 3, 13, 1'b0, 16'hbeef);
    set_sg(13, 64'h0000_0004_4000_0005, 0, 14, 1'b0, 16'hbeef);
    set_sg(14, 64'h0000_0005_5000_0009, 5000, 0, 1'b1, 16'hbeef);
    sg_ready_percent = 70;
    for (int offset = 0; offset < 432; offset += 72) begin
      send((offset + 72 < 432) ? 2'd0 : 2'd1, 5, 1, 10, offset, 72, 8'd0, 1'b0, offset + 72);
    end
    drain("splits at odd SG entries, status in Data-In");

    // tag and SG index reuse: the walker's copies of freed entries must not be used
    free_list(10);
    set_sg(10, 64'h0000_0080_0000_0000, 5000, 0, 1'b1, 16'h9999);
    send(2'd1, 5, 1, 10, 200, 72, 8'd0, 1'b0, 72);
    drain("tag and SG index reuse");

    // a segment starting mid-entry on a cold walk, one crossing, one going backwards, then a response
    set_sg(20, 64'h0000_0010_0000_0000, 64, 21, 1'b0, 16'h1234);
    set_sg(21, 64'h0000_0011_ffff_ffd7, 1000, 22, 1'b0, 16'h1234);
    set_sg(22, 64'h0000_0012_0000_000b, 50, 0, 1'b1, 16'h1234);
    send(2'd0, 9, 2, 20, 100, 200, 8'd0, 1'b0, 200);
    send(2'd0, 9, 2, 20, 1000, 114, 8'd0, 1'b0, 314);
    send(2'd0, 9, 2, 20, 10, 20, 8'd0, 1'b0, 334);
    send(2'd2, 9, 2, 20, 0, 0, 8'd0, 1'b0, 334);
    host_ready_percent = 60;
    host_req_ready_percent = 50;
    cpl_ready_percent = 50;
    drain("segment starting mid-entry, restart from the first entry");

    // interleaved tasks with random backpressure everywhere
    set_sg(30, 64'h0000_0020_0000_0001, 150, 31, 1'b0, 16'h0a0a);
    set_sg(31, 64'h0000_0021_0000_0002, 150, 0, 1'b1, 16'h0a0a);
    set_sg(40, 64'h0000_0030_0000_000f, 300, 0, 1'b1, 16'h0b0b);
    send(2'd0, 30, 3, 30, 0, 100, 8'd0, 1'b0, 100);
    send(2'd0, 40, 4, 40, 0, 100, 8'd0, 1'b0, 100);
    send(2'd0, 30, 3, 30, 100, 100, 8'd0, 1'b0, 200);
    send(2'd1, 40, 4, 40, 100, 200, 8'd0, 1'b0, 300);
    send(2'd1, 30, 3, 30, 200, 100, 8'd0, 1'b0, 300);
    drain("interleaved tasks");

    // write backpressure across a read's last Data-In and its SCSI Response
    host_ready_percent = 100;
    host_req_ready_percent = 100;
    cpl_ready_percent = 100;
    set_sg(50, 64'h0000_0040_0000_0005, 4096, 0, 1'b1, 16'h5150);
    send(2'd0, 50, 5, 50, 0, 72, 8'd0, 1'b0, 72);
    drain("first Data-In of the held read");
    host_ready_percent = 0;
    send(2'd0, 50, 5, 50, 72, 72, 8'd0, 1'b0, 144);
    send(2'd2, 50, 5, 50, 0, 0, 8'd0, 1'b0, 144);
    held = 0;
    repeat (60) begin
      @(posedge clk);
      if (cplq_valid) begin
        held++;
      end
    end
    if (held != 0 || e_cpl_word.size() != 1) begin
      fail("status offered while its data was held at the host");
    end
    host_ready_percent = 30;
    drain("status waits for the held write data");
    host_ready_percent = 100;

    // SG list ending early, inside a PDU and before a PDU
    set_sg(60, 64'h0000_0050_0000_0003, 60, 61, 1'b0, 16'h6000);
    set_sg(61, 64'h0000_0051_0000_0001, 40, 0, 1'b1, 16'h6000);
    send(2'd1, 60, 6, 60, 0, 150, 8'd0, 1'b0, 150);
    send(2'd0, 61, 7, 60, 120, 10, 8'd0, 1'b0, 130);
    drain("SG walk ends early");
    if (sg_end_count != e_sg_end) begin
      fail($sformatf("%0d SG end reports, expected %0d", sg_end_count, e_sg_end));
    end

    // data digest errors: data only and data with status
    set_sg(70, 64'h0000_0060_0000_0000, 1000, 0, 1'b1, 16'h7000);
    send(2'd0, 70, 8, 70, 0, 40, 8'd0, 1'b0, 40);
    send(2'd0, 70, 8, 70, 40, 40, 8'd0, 1'b1, 80);
    send(2'd1, 70, 8, 70, 80, 33, 8'd0, 1'b1, 113);
    drain("data digest errors");

    // The parser holds the last beat of a placed Data-In until its data digest has been checked, here
    // for a Data-In with S whose digest comes late and is bad. The first four beats go to the host, but
    // nothing is posted before the last beat, which turns the status into an exception with code 2.
    set_sg(72, 64'h0000_0062_0000_0000, 1000, 0, 1'b1, 16'h7200);
    send(2'd1, 72, 8, 72, 0, 76, 8'd0, 1'b1, 76);
    held_beat = q_beat.pop_back();
    held_last = q_beat_last.pop_back();
    held_error = q_beat_error.pop_back();
    held_time = q_beat_time.pop_back();
    posted = cpl_count;
    repeat (100) @(negedge clk);
    if (cplq_valid || cpl_count != posted || host_beats != e_beats_total - 1) begin
      fail("a completion was offered before the last data beat, or the earlier beats did not go ahead");
    end
    q_beat.push_back(held_beat);
    q_beat_last.push_back(held_last);
    q_beat_error.push_back(held_error);
    q_beat_time.push_back(held_time);
    drain("status held until the data digest of its own PDU");

    // connection disabled after its entries were made, exceptions of its tasks, sense data on a
    // response
    conn_enable[9] = 1'b0;
    set_sg(80, 64'h0000_0070_0000_0000, 1000, 0, 1'b1, 16'h8000);
    set_sg(81, 64'h0000_0071_0000_0000, 1000, 0, 1'b1, 16'h8100);
    send(2'd0, 80, 9, 80, 0, 64, 8'd0, 1'b0, 64);
    send(2'd1, 80, 9, 80, 64, 64, 8'd0, 1'b0, 128);
    send(2'd3, 81, 9, 81, 0, 0, EXC_STATSN, 1'b0, 0);
    send(2'd3, 80, 9, 80, 0, 48, EXC_DATASN, 1'b0, 128);
    send(2'd2, 70, 8, 70, 0, 18, 8'd0, 1'b0, 113);
    drain("disabled connection and exceptions");
    if (host_beats != e_beats_total) begin
      fail("data of a connection disabled after its entries was not written in full");
    end

    // sustained rate: 64 back-to-back Data-In segments of 72 bytes, host always ready
    sg_ready_percent = 100;
    set_sg(90, 64'h0000_0090_0000_0000, 65536, 0, 1'b1, 16'h9090);
    start = cycle;
    total = 0;
    for (int pdu = 0; pdu < 64; pdu++) begin
      total += 72;
      send((pdu == 63) ? 2'd1 : 2'd0, 90, 10, 90, pdu * 72, 72, 8'd0, 1'b0, total);
    end
    drain("sustained Data-In");
    $display("FIGURE place_cycles_per_72_byte_segment %0.2f", real'(last_beat_cycle - start) / 64.0);

    // line rate, one 128-byte PDU in 8 cycles: one task crossing an SG entry every 5 PDUs, then
    // 64 reads of one PDU each with their commands early and late against the data, the late ones
    // again with the next task named ahead
    for (int i = 0; i < 20; i++) begin
      set_sg(100 + i, 64'h0000_00a0_0000_0000 + 64'(i * 4096 + 3), 350, 101 + i, i == 19, 16'ha0a0);
    end
    for (int i = 0; i < 64; i++) begin
      set_sg(128 + i, 64'h0000_00b0_0000_0000 + 64'(i * 4096 + i), 72, 0, 1'b1, 16'(16'hb000 + i));
    end
    for (int run = 0; run < 4; run++) begin
      string name;
      @(negedge clk);
      pace = 1'b1;
      pace_start = cycle;
      pace_count = 0;
      pace_delay = (run >= 2) ? 9 : 2;
      hinting = run == 3;
      pd_lag = 0;
      total = 0;
      for (int pdu = 0; pdu < 64; pdu++) begin
        total += 72;
        if (run == 0) begin
          send((pdu == 63) ? 2'd1 : 2'd0, 91, 11, 100, pdu * 72, 72, 8'd0, 1'b0, total);
        end else begin
          send(2'd1, 128 + pdu, 11, 128 + pdu, 0, 72, 8'd0, 1'b0, 72);
        end
      end
      pace = 1'b0;
      name = (run == 0) ? "crossings" : ((run == 1) ? "single_pdu_reads"
           : ((run == 2) ? "single_pdu_reads_late_command" : "single_pdu_reads_late_command_hinted"));
      drain($sformatf("line rate, %s", name));
      hinting = 0;
      if (run == 2) begin
        unhinted_lag = pd_lag;
      end
      if (run == 3 && pd_lag >= unhinted_lag) begin
        fail($sformatf("data lag %0d cycles with the next task named ahead, %0d without", pd_lag, unhinted_lag));
      end
      $display("FIGURE place_cycles_per_pdu_%s %0.2f", name, real'(last_beat_cycle - pace_start) / 64.0);
      $display("FIGURE place_worst_data_lag_cycles_%s %0d", name, pd_lag);
    end

    // Two 64 KB reads, each with sixteen 4 KB SG entries, whose 512-byte Data-In PDUs interleave. On
    // the stream such a PDU with both digests is 36 beats, so placement must finish one every 36
    // cycles, also at the far end of the lists.
    for (int i = 0; i < 16; i++) begin
      set_sg(192 + i, 64'h0000_00d0_0000_0000 + 64'(i * 8192), 4096, 193 + i, i == 15, 16'hd0d0);
      set_sg(208 + i, 64'h0000_00e0_0000_0010 + 64'(i * 8192), 4096, 209 + i, i == 15, 16'he0e0);
    end
    begin
      int reads_before;
      int high_start;
      int high_reads;
      real high_period;
      @(negedge clk);
      pace = 1'b1;
      pace_start = cycle;
      pace_count = 0;
      pace_period = 36;
      pace_delay = 2;
      pd_lag = 0;
      reads_before = sg_reads;
      high_start = 0;
      high_reads = 0;
      for (int pdu = 0; pdu < 128; pdu++) begin
        for (int read = 0; read < 2; read++) begin
          send((pdu == 127) ? 2'd1 : 2'd0, 200 + read, 13 + read, (read == 0) ? 192 : 208, pdu * 512, 512, 8'd0,
               1'b0, (pdu + 1) * 512);
        end
      end
      pace = 1'b0;
      pace_period = 8;
      drain_limit = 100000;
      fork
        begin
          // from the first Data-In at 32 KB that placement takes
          do begin
            @(posedge clk);
          end while (!(pc_valid && pc_ready && pc_offset >= 32'd32768));
          high_start = cycle;
          high_reads = sg_reads;
        end
        drain("line rate, interleaved 64 KB reads with 4 KB SG entries");
      join
      drain_limit = 20000;
      high_reads = sg_reads - high_reads;
      high_period = real'(last_beat_cycle - high_start) / 128.0;
      $display("FIGURE place_cycles_per_pdu_interleaved_high_offsets %0.2f", high_period);
      $display("FIGURE place_worst_data_lag_cycles_interleaved %0d", pd_lag);
      $display("FIGURE place_sg_reads_per_pdu_interleaved %0.2f", real'(sg_reads - reads_before) / 256.0);
      $display("FIGURE place_sg_reads_per_pdu_interleaved_high_offsets %0.2f", real'(high_reads) / 128.0);
      if (high_period > 36.5 || pd_lag > 36) begin
        fail($sformatf("interleaved 512-byte Data-In at 32 KB to 64 KB take %0.2f cycles each, data up to %0d cycles late",
                       high_period, pd_lag));
      end
    end

    // The same at 128-byte PDUs (72 bytes of data), one every 8 cycles: two reads of 64 PDUs over
    // sixteen 288-byte SG entries each, so that every PDU changes task and every fourth crosses an entry.
    for (int i = 0; i < 16; i++) begin
      set_sg(224 + i, 64'h0000_00f0_0000_0000 + 64'(i * 1024), 288, 225 + i, i == 15, 16'hf0f0);
      set_sg(240 + i, 64'h0000_00f8_0000_0008 + 64'(i * 1024), 288, 241 + i, i == 15, 16'hf8f8);
    end
    @(negedge clk);
    pace = 1'b1;
    pace_start = cycle;
    pace_count = 0;
    pace_delay = 2;
    hinting = 1;
    pd_lag = 0;
    for (int pdu = 0; pdu < 64; pdu++) begin
      for (int read = 0; read < 2; read++) begin
        send((pdu == 63) ? 2'd1 : 2'd0, 210 + read, 15 + read, (read == 0) ? 224 : 240, pdu * 72, 72, 8'd0, 1'b0,
             (pdu + 1) * 72);
      end
    end
    pace = 1'b0;
    drain("line rate, interleaved 128-byte PDUs over 288-byte SG entries");
    hinting = 0;
    $display("FIGURE place_cycles_per_pdu_interleaved_small %0.2f", real'(last_beat_cycle - pace_start) / 128.0);
    $display("FIGURE place_worst_data_lag_cycles_interleaved_small %0d", pd_lag);
    if (real'(last_beat_cycle - pace_start) / 128.0 > 8.25) begin
      fail($sformatf("interleaved 128-byte Data-In take %0.2f cycles each", real'(last_beat_cycle - pace_start) / 128.0));
    end

    // The 512-byte reads again, handed over as the parser does it. A PDU's place entry leaves the
    // check stage only after the previous PDU's data result, so the entry comes two cycles after the
    // last beat of the previous PDU and the first beat one cycle later, and the last beat of each PDU
    // waits one cycle for its digest. On the wire the PDU is 36 beats, so placement must take each
    // one within 36 cycles on this loop, at every change of task and every entry boundary. The lists
    // are written anew, with buffers off 16-byte alignment and the two tasks' entries interleaved.
    free_list(192);
    free_list(208);
    for (int i = 0; i < 16; i++) begin
      set_sg(192 + 2 * i, 64'h0000_00d4_0000_0003 + 64'(i * 8192), 4096, 194 + 2 * i, i == 15, 16'hd4d4);
      set_sg(193 + 2 * i, 64'h0000_00e4_0000_001d + 64'(i * 8192), 4096, 195 + 2 * i, i == 15, 16'he4e4);
    end
    begin
      real loop_mean;
      int loop_worst;
      @(negedge clk);
      handover = 1'b1;
      hinting = 1;
      last_taken.delete();
      for (int pdu = 0; pdu < 128; pdu++) begin
        for (int read = 0; read < 2; read++) begin
          send((pdu == 127) ? 2'd1 : 2'd0, 220 + read, 17 + read, 192 + read, pdu * 512, 512, 8'd0, 1'b0,
               (pdu + 1) * 512);
        end
      end
      drain_limit = 100000;
      drain("parser handover, interleaved 64 KB reads with 4 KB SG entries");
      drain_limit = 20000;
      handover = 1'b0;
      hinting = 0;

      // from the first Data-In at 32 KB, the cycles from each PDU's last beat to the next one's
      loop_worst = 0;
      for (int pdu = 128; pdu < 256; pdu++) begin
        if (last_taken[pdu] - last_taken[pdu - 1] > loop_worst) begin
          loop_worst = last_taken[pdu] - last_taken[pdu - 1];
        end
      end
      loop_mean = real'(last_taken[255] - last_taken[127]) / 128.0;
      $display("FIGURE place_cycles_per_pdu_interleaved_handover %0.2f", loop_mean);
      $display("FIGURE place_worst_cycles_per_pdu_interleaved_handover %0d", loop_worst);
      if (loop_worst > 36) begin
        fail($sformatf("interleaved 512-byte Data-In handed over as by the parser take %0.2f cycles each, up to %0d",
                       loop_mean, loop_worst));
      end
    end

    // reset in mid-traffic, then a transfer in the first cycle after it
    host_ready_percent = 50;
    set_sg(120, 64'h0000_00c0_0000_0000, 5000, 0, 1'b1, 16'hc0c0);
    for (int pdu = 0; pdu < 8; pdu++) begin
      send(2'd0, 120, 12, 120, pdu * 200, 200, 8'd0, 1'b0, 200 * (pdu + 1));
    end
    repeat (30) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    q_kind.delete();
    q_tag.delete();
    q_conn.delete();
    q_first.delete();
    q_offset.delete();
    q_len.delete();
    q_response.delete();
    q_status.delete();
    q_exc.delete();
    q_flags.delete();
    q_residual.delete();
    q_total.delete();
    q_time.delete();
    q_beat.delete();
    q_beat_last.delete();
    q_beat_error.delete();
    q_beat_time.delete();
    e_req_addr.delete();
    e_req_len.delete();
    e_bytes.delete();
    e_cpl_word.delete();
    e_cpl_first.delete();
    e_cpl_single.delete();
    e_cpl_beats.delete();
    e_cpl_reqs.delete();
    h_req_addr.delete();
    h_req_len.delete();
    h_beat.delete();
    h_beat_last.delete();
    sg_pending_addr.delete();
    sg_pending_due.delete();
    desc_due.delete();
    for (int tag = 0; tag < 256; tag++) begin
      desc_open[tag] = 0;
    end
    host_beats = 0;
    host_reqs = 0;
    e_beats_total = 0;
    e_reqs_total = 0;
    if (!place_idle) begin
      fail("not idle after reset");
    end
    send(2'd1, 120, 12, 120, 8, 100, 8'd0, 1'b0, 100);
    rst = 1'b0;
    drain("reset in mid-traffic, entry in the first cycle after reset");

    $display("SG reads %0d, SG position writes %0d", sg_reads, saves);
    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("TEST FAILED: time-out");
    $finish;
  end

endmodule

// Unit testbench for isoe_rx_parser with a behavioral stand-in for the D, C and R groups of the DAU.
// Inputs are driven at the falling edge and outputs sampled at the rising edge.
module isoe_rx_parser_tb;
  import isoe_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // DUT ports
  logic         tcp_rx_tvalid = 1'b0;
  logic         tcp_rx_tready;
  logic [127:0] tcp_rx_tdata = '0;
  logic [15:0]  tcp_rx_tkeep = '0;
  logic         tcp_rx_tlast = 1'b0;
  logic [5:0]   tcp_rx_tid = '0;
  logic [63:0]  conn_enable = '0;
  logic [255:0] tag_allocated = '0;
  logic         intake_hold = 1'b0;

  logic         d_req_valid;
  logic         d_req_ready = 1'b0;
  logic [3:0]   d_req_op;
  logic [7:0]   d_req_addr;
  logic [2:0]   d_req_word;
  logic [255:0] d_req_data;
  logic [255:0] d_req_mask;
  logic         d_rsp_valid = 1'b0;
  logic [255:0] d_rsp_data = '0;

  logic         c_req_valid;
  logic         c_req_ready = 1'b0;
  logic [3:0]   c_req_op;
  logic [5:0]   c_req_addr;
  logic [2:0]   c_req_word;
  logic [255:0] c_req_data;
  logic [255:0] c_req_mask;
  logic         c_rsp_valid = 1'b0;
  logic [255:0] c_rsp_data = '0;

  logic         r_req_valid;
  logic         r_req_ready = 1'b0;
  logic [3:0]   r_req_op;
  logic [5:0]   r_req_addr;
  logic [127:0] r_req_data;
  logic [127:0] r_req_mask;

  logic         pc_valid;
  logic         pc_ready = 1'b1;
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
  logic         pc_held;
  logic         pc_granted;

  logic         pd_valid;
  logic         pd_ready = 1'b1;
  logic [127:0] pd_data;
  logic         pd_last;
  logic         pd_error;
  logic         hint_valid;
  logic [7:0]   hint_tag;
  logic [7:0]   hint_start_sg;

  logic         win_valid;
  logic [5:0]   win_conn;
  logic         r2t_post_valid;
  logic [7:0]   r2t_post_tag;
  logic [6:0]   r2t_tail;
  logic [6:0]   r2t_head = '0;
  logic         nop_valid;
  logic         nop_ready = 1'b1;
  logic [5:0]   nop_conn;
  logic [31:0]  nop_ttt;
  logic [63:0]  nop_lun;
  logic         conn_disable_valid;
  logic [5:0]   conn_disable_conn;
  logic         exc_event_valid;
  logic [7:0]   exc_event_code;
  logic         rx_idle;

  isoe_rx_parser dut (.*);

  // -------------------------------------------------------------------------------------------------
  // DAU stand-in: one port register per client, grant at the edge after the take (later under contention),
  // the operation applied at the grant, and the response sampled at the fifth edge after the take.

  logic [255:0] dmem [256];
  logic [255:0] cmem [64];
  logic [127:0] rmem [64];
  int           contention = 0;

  typedef struct {
    int           due;
    logic [255:0] row;
  } response_t;

  typedef struct {
    logic         valid;
    int           grant;
    logic [3:0]   op;
    logic [7:0]   addr;
    logic [2:0]   word;
    logic [255:0] data;
    logic [255:0] mask;
  } port_t;

  port_t     d_port;
  port_t     c_port;
  port_t     r_port;
  response_t d_rsp_q [$];
  response_t c_rsp_q [$];
  int        d_takes = 0;
  int        c_takes = 0;
  int        r_takes = 0;

  function automatic logic serial_less(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return (difference != 0) && !difference[31];
  endfunction

  function automatic logic [255:0] apply(input port_t p, input logic [255:0] row);
    logic [255:0] result;
    logic [31:0] value;
    result = row;
    value = row[32*p.word +: 32];
    case (p.op)
      DAU_WRITE, DAU_MERGE: result = (row & ~p.mask) | (p.data & p.mask);
      DAU_ADD: result[32*p.word +: 32] = value + p.data[31:0];
      DAU_MAXSN: if (serial_less(value, p.data[31:0])) result[32*p.word +: 32] = p.data[31:0];
      default: ;
    endcase
    return result;
  endfunction

  // Round-robin grants wait at most one cycle for each other client of the group.
  function automatic int grant_delay(input int longest);
    if (contention == 0)
      return 1;
    return 1 + (($urandom_range(0, 99) < contention) ? $urandom_range(1, longest) : 0);
  endfunction

  always @(posedge clk) begin
    response_t response;

    // grants
    if (d_port.valid && d_port.grant <= cycle) begin
      response.due = cycle + 4;
      response.row = dmem[d_port.addr];
      dmem[d_port.addr] = apply(d_port, dmem[d_port.addr]);
      d_rsp_q.push_back(response);
      d_port.valid = 1'b0;
    end
    if (c_port.valid && c_port.grant <= cycle) begin
      response.due = cycle + 4;
      response.row = cmem[c_port.addr[5:0]];
      cmem[c_port.addr[5:0]] = apply(c_port, cmem[c_port.addr[5:0]]);
      c_rsp_q.push_back(response);
      c_port.valid = 1'b0;
    end
    if (r_port.valid && r_port.grant <= cycle) begin
      rmem[r_port.addr[5:0]] = (rmem[r_port.addr[5:0]] & ~r_port.mask[127:0])
                             | (r_port.data[127:0] & r_port.mask[127:0]);
      r_port.valid = 1'b0;
    end

    // takes
    if (!rst && d_req_valid && d_req_ready) begin
      d_port = '{1'b1, cycle + grant_delay(D_CLIENTS - 1), d_req_op, d_req_addr, d_req_word, d_req_data, d_req_mask};
      d_takes++;
    end
    if (!rst && c_req_valid && c_req_ready) begin
      c_port = '{1'b1, cycle + grant_delay(C_CLIENTS - 1), c_req_op, {2'b0, c_req_addr}, c_req_word, c_req_data,
                 c_req_mask};
      c_takes++;
    end
    if (!rst && r_req_valid && r_req_ready) begin
      if (r_req_op != DAU_WRITE)
        fail("R2T request is not a write");
      r_port = '{1'b1, cycle + grant_delay(R_CLIENTS - 1), r_req_op, {2'b0, r_req_addr}, 3'd0, {128'd0, r_req_data},
                 {128'd0, r_req_mask}};
      r_takes++;
    end
  end

  always @(negedge clk) begin
    d_req_ready = !d_port.valid;
    c_req_ready = !c_port.valid;
    r_req_ready = !r_port.valid;
    d_rsp_valid = 1'b0;
    c_rsp_valid = 1'b0;
    if (d_rsp_q.size() != 0 && d_rsp_q[0].due <= cycle) begin
      d_rsp_valid = 1'b1;
      d_rsp_data = d_rsp_q.pop_front().row;
    end
    if (c_rsp_q.size() != 0 && c_rsp_q[0].due <= cycle) begin
      c_rsp_valid = 1'b1;
      c_rsp_data = c_rsp_q.pop_front().row;
    end
  end

  // The top forces tcp_rx_tready low in the cycle where rst rises, so the unit's own flop is checked
  // in every cycle after an edge that saw rst high.
  bit reset_edge = 1'b0;

  always @(posedge clk) begin
    if (reset_edge && tcp_rx_tready)
      fail("tcp_rx_tready high during reset");
    reset_edge = rst;
  end

  // connection enable, as the register block handles a disable pulse
  always @(posedge clk) begin
    if (conn_disable_valid)
      conn_enable[conn_disable_conn] <= 1'b0;
  end

  // -------------------------------------------------------------------------------------------------
  // rows

  task automatic set_conn(input int conn, input bit hdigest, input bit ddigest, input logic [31:0] expcmdsn,
                          input logic [31:0] maxcmdsn, input logic [31:0] expstatsn);
    logic [255:0] row;
    row = '0;
    row[CONN_HDIGEST_BIT] = hdigest;
    row[CONN_DDIGEST_BIT] = ddigest;
    row[CONN_EXP_CMDSN_LSB +: 32] = expcmdsn;
    row[CONN_MAX_CMDSN_LSB +: 32] = maxcmdsn;
    row[CONN_EXP_STATSN_LSB +: 32] = expstatsn;
    cmem[conn] = row;
    conn_enable[conn] = 1'b1;
  endtask

  task automatic set_task(input int tag, input int conn, input bit read, input logic [31:0] explen,
                          input logic [7:0] first_sg);
    logic [255:0] row;
    row = '0;
    row[DESC_LUN_LSB +: 64] = 64'h0001_0000_0000_0000;
    row[DESC_EXPLEN_LSB +: 32] = explen;
    row[DESC_CONN_LSB +: 6] = 6'(conn);
    row[DESC_READ_BIT] = read;
    row[DESC_WRITE_BIT] = !read;
    row[DESC_FIRST_SG_LSB +: 8] = first_sg;
    row[DESC_BUILT_BIT] = 1'b1;
    dmem[tag] = row;
    tag_allocated[tag] = 1'b1;
  endtask

  // -------------------------------------------------------------------------------------------------
  // PDUs

  function automatic logic [31:0] crc32c(input byte unsigned bytes [$]);
    logic [31:0] value;
    value = 32'hffff_ffff;
    foreach (bytes[i]) begin
      value = value ^ 32'(bytes[i]);
      repeat (8)
        value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
    end
    return ~value;
  endfunction

  typedef struct {
    logic [5:0]  opcode;
    logic [7:0]  flags;
    logic [7:0]  response;
    logic [7:0]  status;
    logic [7:0]  ahs;
    logic [63:0] lun;
    logic [31:0] itt;
    logic [31:0] ttt;
    logic [31:0] statsn;
    logic [31:0] expcmdsn;
    logic [31:0] maxcmdsn;
    logic [31:0] sn;
    logic [31:0] offset;
    logic [31:0] word44;
  } header_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [5:0]   conn;
  } beat_t;

  beat_t beats [$];

  typedef byte unsigned byte_queue_t [$];

  function automatic void put32(ref byte unsigned bytes [$], input int index, input logic [31:0] value);
    for (int k = 0; k < 4; k++)
      bytes[index + k] = value[31 - 8*k -: 8];
  endfunction

  task automatic send_pdu(input int conn, input header_t h, input byte unsigned data [$], input bit hdigest,
                          input bit ddigest, input bit bad_hdigest = 0, input bit bad_ddigest = 0,
                          input int kept = 0);
    byte unsigned packet [$];
    byte unsigned span [$];
    logic [31:0] digest;
    int padded;
    int count;

    for (int k = 0; k < 48; k++)
      packet.push_back(8'd0);
    packet[0] = {2'b00, h.opcode};
    packet[1] = h.flags;
    packet[2] = h.response;
    packet[3] = h.status;
    packet[4] = h.ahs;
    packet[5] = 8'(data.size() >> 16);
    packet[6] = 8'(data.size() >> 8);
    packet[7] = 8'(data.size());
    put32(packet, 8, h.lun[63:32]);
    put32(packet, 12, h.lun[31:0]);
    put32(packet, 16, h.itt);
    put32(packet, 20, h.ttt);
    put32(packet, 24, h.statsn);
    put32(packet, 28, h.expcmdsn);
    put32(packet, 32, h.maxcmdsn);
    put32(packet, 36, h.sn);
    put32(packet, 40, h.offset);
    put32(packet, 44, h.word44);

    if (hdigest) begin
      digest = crc32c(packet);
      if (bad_hdigest)
        digest = digest ^ 32'h0000_0100;
      for (int k = 0; k < 4; k++)
        packet.push_back(digest[8*k +: 8]);
    end

    padded = (data.size() + 3) / 4 * 4;
    for (int k = 0; k < padded; k++) begin
      span.push_back((k < data.size()) ? data[k] : 8'd0);
      packet.push_back(span[k]);
    end
    if (ddigest && data.size() != 0) begin
      digest = crc32c(span);
      if (bad_ddigest)
        digest = digest ^ 32'h0001_0000;
      for (int k = 0; k < 4; k++)
        packet.push_back(digest[8*k +: 8]);
    end

    // A packet cut to fewer bytes keeps the rest of its last beat's data with tkeep low.
    count = (packet.size() + 15) / 16;
    if (kept != 0)
      count = (kept + 15) / 16;
    for (int b = 0; b < count; b++) begin
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      for (int k = 0; k < 16; k++) begin
        if (16*b + k < packet.size()) begin
          beat.data[8*k +: 8] = packet[16*b + k];
          beat.keep[k] = (kept == 0) || (16*b + k < kept);
        end
      end
      beat.last = b == count - 1;
      beat.conn = 6'(conn);
      beats.push_back(beat);
    end
  endtask

  // stream driver
  int   gap = 0;
  int   beats_sent = 0;
  int   header_cycle [$];
  logic in_packet = 1'b0;

  always @(posedge clk) begin
    if (!rst && tcp_rx_tvalid && tcp_rx_tready) begin
      if (tcp_rx_tlast)
        digest_held <= 1'b0;
      if (!in_packet)
        header_cycle.push_back(cycle);
      in_packet <= !tcp_rx_tlast;
      void'(beats.pop_front());
      beats_sent++;
    end
  end

  // random backpressure during the stress run
  always @(negedge clk) begin
    if (stress) begin
      pc_ready = $urandom_range(0, 99) >= 20;
      pd_ready = $urandom_range(0, 99) >= 20;
      nop_ready = $urandom_range(0, 99) >= 20;
    end
  end

  always @(negedge clk) begin
    tcp_rx_tvalid = 1'b0;
    if (!rst && beats.size() != 0 && (gap == 0 || $urandom_range(0, 99) >= gap)) begin
      tcp_rx_tvalid = 1'b1;
      tcp_rx_tdata = beats[0].data;
      tcp_rx_tkeep = beats[0].keep;
      tcp_rx_tlast = beats[0].last;
      tcp_rx_tid = beats[0].conn;
    end
  end

  // The place register stays listed with its tag from the commit until placement takes it.
  logic       held_before = 1'b0;
  logic [7:0] held_tag;

  always @(posedge clk) begin
    if (!rst) begin
      if (pc_valid && !pc_held) begin
        fail("pc_valid without pc_held");
      end
      if (held_before && (!pc_held || pc_tag != held_tag)) begin
        fail($sformatf("place register of tag %0d left its list before it was taken", held_tag));
      end
    end
    held_before <= !rst && pc_held && !(pc_valid && pc_ready);
    held_tag <= pc_tag;
  end

  // -------------------------------------------------------------------------------------------------
  // expected outputs

  typedef struct {
    logic [1:0]  kind;
    logic [7:0]  tag;
    logic [5:0]  conn;
    logic [7:0]  first_sg;
    logic [7:0]  start_sg;
    logic [31:0] start_base;
    logic [31:0] offset;
    logic [23:0] len;
    logic [7:0]  response;
    logic [7:0]  status;
    logic [7:0]  exc;
    logic        overflow;
    logic        underflow;
    logic [31:0] residual;
    logic [31:0] total;
  } entry_t;

  entry_t       expect_entry [$];
  int           expect_data [$];
  bit           expect_error [$];
  logic [7:0]   expect_event [$];
  logic [5:0]   expect_disable [$];
  logic [95:0]  expect_nop [$];
  logic [127:0] expect_r2t [$];
  int           pd_beat = 0;
  bit           digest_held = 0;
  bit           stress = 0;
  int           last_max = 9;
  int           win_count = 0;

  // A data entry can leave while its descriptor update still waits in the DAU port, but the update
  // has been applied (a later PDU of the task may have added more) once pc_granted is high.
  logic [7:0]  ungranted_tag [$];
  logic [31:0] ungranted_total [$];

  always @(posedge clk) begin
    if (!rst && pc_granted) begin
      foreach (ungranted_tag[i])
        if (dmem[ungranted_tag[i]][DESC_RECEIVED_LSB +: 32] < ungranted_total[i])
          fail($sformatf("pc_granted high before the descriptor update of tag %0d", ungranted_tag[i]));
      ungranted_tag.delete();
      ungranted_total.delete();
    end
    if (!rst && pc_valid && pc_ready) begin
      entry_t e;
      if (expect_entry.size() == 0) begin
        fail($sformatf("unexpected place entry kind %0d tag %0d exc %0d", pc_kind, pc_tag, pc_exc));
      end else begin
        e = expect_entry.pop_front();
        if (pc_kind == 2'd0 || pc_kind == 2'd1) begin
          ungranted_tag.push_back(pc_tag);
          ungranted_total.push_back(pc_total);
        end
        if (pc_start_sg !== e.start_sg || pc_start_base !== e.start_base)
          fail($sformatf("place entry of tag %0d starts at SG %0d offset %0d, expected SG %0d offset %0d", pc_tag,
                         pc_start_sg, pc_start_base, e.start_sg, e.start_base));
        if (pc_kind !== e.kind || pc_tag !== e.tag || pc_conn !== e.conn || pc_first_sg !== e.first_sg
            || pc_offset !== e.offset || pc_len !== e.len || pc_response !== e.response || pc_status !== e.status
            || pc_exc !== e.exc || pc_overflow !== e.overflow || pc_underflow !== e.underflow
            || pc_residual !== e.residual || pc_total !== e.total)
          fail($sformatf({"place entry %0d/%0d/%0d/%0h/%0d/%0d/%0h/%0h/%0d/%0b%0b/%0d/%0d, ",
                          "expected %0d/%0d/%0d/%0h/%0d/%0d/%0h/%0h/%0d/%0b%0b/%0d/%0d"},
                         pc_kind, pc_tag, pc_conn, pc_first_sg, pc_offset, pc_len, pc_response, pc_status, pc_exc,
                         pc_overflow, pc_underflow, pc_residual, pc_total, e.kind, e.tag, e.conn, e.first_sg, e.offset,
                         e.len, e.response, e.status, e.exc, e.overflow, e.underflow, e.residual, e.total));
      end
    end

    if (!rst && pd_valid && pd_ready) begin
      for (int k = 0; k < 16; k++) begin
        if (expect_data.size() == 0) begin
          fail("unexpected place data");
          break;
        end
        if (expect_data[0] >= 0 && pd_data[8*k +: 8] !== 8'(expect_data[0]))
          fail($sformatf("place data beat %0d byte %0d is %h, expected %h", pd_beat, k, pd_data[8*k +: 8],
                         expect_data[0]));
        void'(expect_data.pop_front());
      end
      pd_beat++;
      if (pd_last && digest_held)
        fail("last data beat offered before the data digest beat was taken");
      if (pd_last) begin
        if (expect_error.size() == 0)
          fail("place data last beat not expected");
        else if (pd_error !== expect_error.pop_front())
          fail($sformatf("pd_error %0b not expected", pd_error));
        pd_beat = 0;
      end
    end

    if (!rst && exc_event_valid) begin
      if (expect_event.size() == 0 || exc_event_code !== expect_event[0])
        fail($sformatf("exception event code %0d not expected", exc_event_code));
      if (expect_event.size() != 0)
        void'(expect_event.pop_front());
    end

    if (!rst && conn_disable_valid) begin
      if (expect_disable.size() == 0 || conn_disable_conn !== expect_disable[0])
        fail($sformatf("disable of connection %0d not expected", conn_disable_conn));
      if (expect_disable.size() != 0)
        void'(expect_disable.pop_front());
    end

    if (!rst && nop_valid && nop_ready) begin
      if (expect_nop.size() == 0 || {nop_ttt, nop_lun} !== expect_nop[0])
        fail($sformatf("NOP-Out request ttt %h lun %h not expected", nop_ttt, nop_lun));
      if (expect_nop.size() != 0)
        void'(expect_nop.pop_front());
    end

    if (!rst && win_valid)
      win_count++;

    // the tail has already moved past the slot when the post is seen, and the task's R2T count was
    // updated before
    if (!rst && r2t_post_valid) begin
      if (dmem[rmem[r2t_tail[5:0] - 6'd1][R2T_TAG_LSB +: 8]][DESC_R2T_COUNT_LSB +: 8] == 8'd0)
        fail("R2T posted before its descriptor update");
      if (expect_r2t.size() == 0 || rmem[r2t_tail[5:0] - 6'd1] !== expect_r2t[0])
        fail($sformatf("R2T slot %0d holds %h", r2t_tail - 7'd1, rmem[r2t_tail[5:0] - 6'd1]));
      if (r2t_post_tag !== rmem[r2t_tail[5:0] - 6'd1][R2T_TAG_LSB +: 8])
        fail($sformatf("R2T post names tag %0d", r2t_post_tag));
      if (expect_r2t.size() != 0)
        void'(expect_r2t.pop_front());
    end
  end

  // data segment in place order, padded to whole beats
  task automatic expect_place_data(input byte unsigned data [$], input bit error = 0);
    int count;
    count = (data.size() + 15) / 16 * 16;
    for (int k = 0; k < count; k++)
      expect_data.push_back((k < data.size()) ? int'(data[k]) : -1);
    expect_error.push_back(error);
  endtask

  function automatic entry_t entry(input logic [1:0] kind, input int tag, input int conn, input logic [7:0] first_sg);
    entry_t e;
    e = '{default: '0};
    e.kind = kind;
    e.tag = 8'(tag);
    e.conn = 6'(conn);
    e.first_sg = first_sg;
    e.start_sg = first_sg;
    return e;
  endfunction

  function automatic header_t header(input logic [5:0] opcode, input logic [31:0] itt);
    header_t h;
    h = '{default: '0};
    h.opcode = opcode;
    h.itt = itt;
    h.ttt = 32'hffff_ffff;
    return h;
  endfunction

  function automatic byte_queue_t random_data(input int length);
    byte_queue_t data;
    for (int k = 0; k < length; k++)
      data.push_back(8'($urandom));
    return data;
  endfunction

  task automatic drain(input int limit = 2000);
    int start;
    start = cycle;
    while ((beats.size() != 0 || expect_entry.size() != 0 || expect_data.size() != 0 || expect_nop.size() != 0
            || expect_event.size() != 0 || expect_r2t.size() != 0 || !rx_idle) && cycle - start < limit)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    if (cycle - start >= limit)
      fail("outputs did not drain");
  endtask

  task automatic check_word(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected)
      fail($sformatf("%s is %0d, expected %0d", name, value, expected));
  endtask

  // -------------------------------------------------------------------------------------------------
  // tests


  localparam int READ_TAG = 7;
  localparam int WRITE_TAG = 9;
  localparam int PLAIN_TAG = 12;
  localparam int DIGEST_TAG = 14;
  localparam int EXTRA_TAG = 15;
  localparam int FAST_CONN = 3;
  localparam int PLAIN_CONN = 5;
  localparam int DIGEST_CONN = 6;
  localparam int PDUS = 64;

  // 64 Data-In PDUs of 72 bytes with both digests, back to back, the last with status
  task automatic burst(input int tag, input logic [31:0] statsn);
    header_t     h;
    entry_t      e;
    byte_queue_t data;
    real         spacing;

    for (int i = 0; i < PDUS; i++) begin
      h = header(OP_DATA_IN, tag);
      h.expcmdsn = 10;
      h.maxcmdsn = 20;
      h.sn = i;
      h.offset = i * 72;
      if (i == PDUS - 1) begin
        h.flags = 8'h81;
        h.statsn = statsn;
        h.status = 8'h00;
      end
      data = random_data(72);
      send_pdu(FAST_CONN, h, data, 1, 1);
      e = entry((i == PDUS - 1) ? 2'd1 : 2'd0, tag, FAST_CONN, 8'h21);
      e.offset = i * 72;
      e.len = 72;
      e.total = (i + 1) * 72;
      expect_entry.push_back(e);
      expect_place_data(data);
    end
    drain();
    spacing = real'(header_cycle[PDUS - 1] - header_cycle[0]) / real'(PDUS - 1);
    $display("rx header spacing %0.2f cycles over %0d Data-In PDUs, grant delays on %0d%% of requests",
             spacing, PDUS, contention);
    if (spacing > 8.0)
      fail("back-to-back Data-In did not run at one beat a cycle");
    check_word("bytes received", dmem[tag][DESC_RECEIVED_LSB +: 32], PDUS * 72);
    check_word("next DataSN", dmem[tag][DESC_DATASN_LSB +: 32], PDUS);
    check_word("ExpStatSN", cmem[FAST_CONN][CONN_EXP_STATSN_LSB +: 32], statsn + 1);
    header_cycle.delete();
  endtask


  initial begin
    header_t     h;
    entry_t      e;
    byte_queue_t data;
    beat_t       held;
    int          taken;

    for (int k = 0; k < 256; k++)
      dmem[k] = '0;
    for (int k = 0; k < 64; k++) begin
      cmem[k] = '0;
      rmem[k] = '0;
    end
    d_port.valid = 1'b0;
    c_port.valid = 1'b0;
    r_port.valid = 1'b0;

    set_conn(FAST_CONN, 1, 1, 32'd10, 32'd20, 32'd100);
    set_conn(PLAIN_CONN, 0, 0, 32'd40, 32'd50, 32'd200);
    set_conn(DIGEST_CONN, 0, 1, 32'd1, 32'd9, 32'd7);
    set_task(READ_TAG, FAST_CONN, 1, PDUS * 72, 8'h21);
    set_task(WRITE_TAG, FAST_CONN, 0, 4096, 8'h30);
    set_task(PLAIN_TAG, PLAIN_CONN, 1, 1000, 8'h40);
    set_task(DIGEST_TAG, DIGEST_CONN, 1, 300, 8'h50);

    repeat (4)
      @(negedge clk);
    rst = 1'b0;
    repeat (3)
      @(negedge clk);

    // back-to-back 128-byte Data-In at one beat a cycle, the last with status, first with a free DAU and
    // then with grants delayed by other clients
    burst(READ_TAG, 100);
    contention = 30;
    set_task(READ_TAG, FAST_CONN, 1, PDUS * 72, 8'h21);
    burst(READ_TAG, 101);
    contention = 0;

    // R2T for the write task, then its SCSI Response, which reports the bytes sent
    dmem[WRITE_TAG][DESC_SENT_LSB +: 32] = 32'd4096;
    contention = 60;
    h = header(OP_R2T, WRITE_TAG);
    h.ttt = 32'h0000_0055;
    h.statsn = 102;
    h.expcmdsn = 10;
    h.maxcmdsn = 20;
    h.sn = 0;
    h.offset = 0;
    h.word44 = 4096;
    send_pdu(FAST_CONN, h, random_data(0), 1, 1);
    expect_r2t.push_back({18'd0, 6'(FAST_CONN), 8'(WRITE_TAG), 32'd4096, 32'd0, 32'h55});

    h = header(OP_SCSI_RSP, WRITE_TAG);
    h.flags = 8'h80;
    h.response = 8'h00;
    h.status = 8'h02;
    h.statsn = 102;
    h.expcmdsn = 11;
    h.maxcmdsn = 21;
    send_pdu(FAST_CONN, h, random_data(0), 1, 1);
    e = entry(2'd2, WRITE_TAG, FAST_CONN, 8'h30);
    e.status = 8'h02;
    e.total = 4096;
    expect_entry.push_back(e);
    drain();
    contention = 0;
    check_word("next R2TSN", 32'(dmem[WRITE_TAG][DESC_R2TSN_LSB +: 16]), 1);
    check_word("outstanding R2Ts", 32'(dmem[WRITE_TAG][DESC_R2T_COUNT_LSB +: 8]), 1);
    check_word("ExpStatSN", cmem[FAST_CONN][CONN_EXP_STATSN_LSB +: 32], 103);
    check_word("ExpCmdSN", cmem[FAST_CONN][CONN_EXP_CMDSN_LSB +: 32], 11);
    check_word("MaxCmdSN", cmem[FAST_CONN][CONN_MAX_CMDSN_LSB +: 32], 21);
    if (r2t_tail !== 7'd1)
      fail("R2T tail did not advance");
    if (win_count == 0)
      fail("no window pulse after MaxCmdSN moved");

    // NOP-In ping, then a NOP-In that only moves the window
    win_count = 0;
    h = header(OP_NOP_IN, 32'hffff_ffff);
    h.ttt = 32'h0000_1234;
    h.lun = 64'h0002_0000_0000_0000;
    h.statsn = 103;
    h.expcmdsn = 11;
    h.maxcmdsn = 25;
    send_pdu(FAST_CONN, h, random_data(0), 1, 1);
    expect_nop.push_back({32'h0000_1234, 64'h0002_0000_0000_0000});
    h = header(OP_NOP_IN, 32'hffff_ffff);
    h.statsn = 103;
    h.expcmdsn = 12;
    h.maxcmdsn = 26;
    send_pdu(FAST_CONN, h, random_data(0), 1, 1);
    drain();
    check_word("MaxCmdSN", cmem[FAST_CONN][CONN_MAX_CMDSN_LSB +: 32], 26);
    check_word("ExpStatSN", cmem[FAST_CONN][CONN_EXP_STATSN_LSB +: 32], 103);
    if (win_count == 0)
      fail("no window pulse after a NOP-In");

    // no digests, odd lengths, with status in the second Data-In and backpressure
    pd_ready = 1'b0;
    for (int i = 0; i < 2; i++) begin
      h = header(OP_DATA_IN, PLAIN_TAG);
      h.expcmdsn = 40;
      h.maxcmdsn = 50;
      h.sn = i;
      h.offset = i * 101;
      if (i == 1) begin
        h.flags = 8'h83;
        h.statsn = 200;
        h.status = 8'h00;
        h.word44 = 1000 - 202;
      end
      data = random_data(101);
      send_pdu(PLAIN_CONN, h, data, 0, 0);
      e = entry((i == 1) ? 2'd1 : 2'd0, PLAIN_TAG, PLAIN_CONN, 8'h40);
      e.offset = i * 101;
      e.len = 101;
      e.total = (i + 1) * 101;
      if (i == 1) begin
        e.underflow = 1'b1;
        e.residual = 1000 - 202;
      end
      expect_entry.push_back(e);
      expect_place_data(data);
    end
    repeat (40)
      @(negedge clk);
    pd_ready = 1'b1;
    drain();
    check_word("ExpStatSN", cmem[PLAIN_CONN][CONN_EXP_STATSN_LSB +: 32], 201);

    // data digest error on a Data-In
    h = header(OP_DATA_IN, DIGEST_TAG);
    h.expcmdsn = 1;
    h.maxcmdsn = 9;
    h.sn = 0;
    data = random_data(40);
    send_pdu(DIGEST_CONN, h, data, 0, 1, 0, 1);
    e = entry(2'd0, DIGEST_TAG, DIGEST_CONN, 8'h50);
    e.len = 40;
    e.total = 40;
    expect_entry.push_back(e);
    expect_place_data(data, 1);
    expect_event.push_back(EXC_DATA_DIGEST);
    expect_disable.push_back(6'(DIGEST_CONN));
    drain();

    // header digest error, then a PDU of the disabled connection
    h = header(OP_DATA_IN, READ_TAG);
    h.sn = PDUS;
    send_pdu(FAST_CONN, h, random_data(72), 1, 1, 1, 0);
    expect_event.push_back(EXC_HEADER_DIGEST);
    expect_disable.push_back(6'(FAST_CONN));
    h = header(OP_NOP_IN, 32'hffff_ffff);
    h.ttt = 32'h0000_7777;
    send_pdu(FAST_CONN, h, random_data(0), 1, 1);
    expect_event.push_back(EXC_CONN_DISABLED);
    drain();

    // NOP-In of 49 to 51 bytes on a connection with header digests: the digest is missing, even when
    // the bytes past tkeep hold the right one
    for (int kept = 49; kept <= 51; kept++) begin
      set_conn(FAST_CONN, 1, 1, 32'd1, 32'd9, 32'd0);
      h = header(OP_NOP_IN, 32'hffff_ffff);
      h.ttt = 32'hffff_ffff;
      h.statsn = 0;
      send_pdu(FAST_CONN, h, random_data(0), 1, 1, 0, 0, kept);
      expect_event.push_back(EXC_HEADER_DIGEST);
      expect_disable.push_back(6'(FAST_CONN));
      drain();
    end

    // a bad Data-In for a task whose status was taken names no live task, so it ends nothing
    set_conn(PLAIN_CONN, 0, 0, 32'd40, 32'd50, 32'd201);
    h = header(OP_DATA_IN, PLAIN_TAG);
    h.sn = 5;
    h.offset = 202;
    send_pdu(PLAIN_CONN, h, random_data(16), 0, 0);
    expect_event.push_back(EXC_ITT);
    expect_disable.push_back(6'(PLAIN_CONN));
    drain();

    // DataSN error, then unknown opcodes with and without a live task
    set_conn(PLAIN_CONN, 0, 0, 32'd40, 32'd50, 32'd201);
    set_task(PLAIN_TAG, PLAIN_CONN, 1, 1000, 8'h40);
    h = header(OP_DATA_IN, PLAIN_TAG);
    h.sn = 5;
    send_pdu(PLAIN_CONN, h, random_data(16), 0, 0);
    e = entry(2'd3, PLAIN_TAG, PLAIN_CONN, 8'h40);
    e.exc = EXC_DATASN;
    expect_entry.push_back(e);
    expect_event.push_back(EXC_DATASN);
    expect_disable.push_back(6'(PLAIN_CONN));
    drain();

    // A read task's place entries start at the SG position kept in its descriptor. Words 1 and 2 of a
    // write task hold the builders' position, and the Data-In checks take them as zero, so a Data-In
    // for a write task with DataSN 0 at offset 0 fails the range check (code 9) and not code 7.
    set_conn(PLAIN_CONN, 0, 0, 32'd40, 32'd50, 32'd201);
    set_task(PLAIN_TAG, PLAIN_CONN, 1, 32'h4000, 8'h40);
    dmem[PLAIN_TAG][DESC_RECEIVED_LSB +: 32] = 32'h2400;
    dmem[PLAIN_TAG][DESC_DATASN_LSB +: 32] = 32'd5;
    dmem[PLAIN_TAG][DESC_RECEIVE_BASE_LSB +: 32] = 32'h2000;
    dmem[PLAIN_TAG][DESC_RECEIVE_SG_LSB +: 8] = 8'h47;
    h = header(OP_DATA_IN, PLAIN_TAG);
    h.sn = 5;
    h.offset = 32'h2400;
    data = random_data(64);
    send_pdu(PLAIN_CONN, h, data, 0, 0);
    e = entry(2'd0, PLAIN_TAG, PLAIN_CONN, 8'h40);
    e.start_sg = 8'h47;
    e.start_base = 32'h2000;
    e.offset = 32'h2400;
    e.len = 64;
    e.total = 32'h2440;
    expect_entry.push_back(e);
    expect_place_data(data);
    drain();
    set_task(WRITE_TAG, PLAIN_CONN, 0, 4096, 8'h30);
    dmem[WRITE_TAG][DESC_TRANSMIT_BASE_LSB +: 32] = 32'h1000;
    dmem[WRITE_TAG][DESC_TRANSMIT_SG_LSB +: 8] = 8'h33;
    h = header(OP_DATA_IN, WRITE_TAG);
    send_pdu(PLAIN_CONN, h, random_data(16), 0, 0);
    e = entry(2'd3, WRITE_TAG, PLAIN_CONN, 8'h30);
    e.exc = EXC_RANGE;
    expect_entry.push_back(e);
    expect_event.push_back(EXC_RANGE);
    expect_disable.push_back(6'(PLAIN_CONN));
    drain();

    set_conn(DIGEST_CONN, 0, 0, 32'd1, 32'd9, 32'd7);
    h = header(6'h3c, 32'hffff_ffff);
    send_pdu(DIGEST_CONN, h, random_data(20), 0, 0);
    expect_event.push_back(EXC_OPCODE);
    expect_disable.push_back(6'(DIGEST_CONN));
    drain();
    set_conn(DIGEST_CONN, 0, 0, 32'd1, 32'd9, 32'd7);
    set_task(DIGEST_TAG, DIGEST_CONN, 1, 300, 8'h50);
    h = header(6'h3c, DIGEST_TAG);
    send_pdu(DIGEST_CONN, h, random_data(20), 0, 0);
    e = entry(2'd3, DIGEST_TAG, DIGEST_CONN, 8'h50);
    e.exc = EXC_OPCODE;
    expect_entry.push_back(e);
    expect_event.push_back(EXC_OPCODE);
    expect_disable.push_back(6'(DIGEST_CONN));
    drain();

    // mixed Data-In and SCSI Responses of three tasks on two connections, under DAU contention, gaps
    // and backpressure
    set_conn(PLAIN_CONN, 0, 0, 32'd40, 32'd50, 32'd300);
    set_conn(DIGEST_CONN, 1, 1, 32'd1, 32'd9, 32'd7);
    set_task(PLAIN_TAG, PLAIN_CONN, 1, 200 * 100, 8'h40);
    set_task(EXTRA_TAG, PLAIN_CONN, 1, 200 * 100, 8'h60);
    set_task(DIGEST_TAG, DIGEST_CONN, 1, 200 * 100, 8'h50);
    contention = 30;
    gap = 10;
    stress = 1;
    begin
      int sent [3];
      int sn [3];
      logic [31:0] statsn [2];
      int tags [3];
      int response_tag;
      logic [7:0] firsts [3];
      firsts = '{8'h40, 8'h60, 8'h50};
      sent = '{0, 0, 0};
      sn = '{0, 0, 0};
      statsn = '{32'd300, 32'd7};
      tags = '{PLAIN_TAG, EXTRA_TAG, DIGEST_TAG};
      response_tag = 64;
      for (int i = 0; i < 160; i++) begin
        int which;
        int length;
        int conn;
        bit digests;
        which = $urandom_range(0, 2);
        conn = (which == 2) ? DIGEST_CONN : PLAIN_CONN;
        digests = which == 2;
        length = $urandom_range(1, 200);
        if ($urandom_range(0, 9) == 0) begin
          // a SCSI Response ends its task, so it goes to a task of its own
          set_task(response_tag, conn, 0, 100, 8'h90);
          h = header(OP_SCSI_RSP, response_tag);
          h.flags = 8'h80;
          h.status = 8'h00;
          h.statsn = statsn[digests];
          h.expcmdsn = digests ? 1 : 40;
          h.maxcmdsn = digests ? 9 + i : 50;
          statsn[digests]++;
          send_pdu(conn, h, random_data(0), digests, digests);
          e = entry(2'd2, response_tag, conn, 8'h90);
          expect_entry.push_back(e);
          response_tag++;
        end else begin
          h = header(OP_DATA_IN, tags[which]);
          h.expcmdsn = digests ? 1 : 40;
          h.maxcmdsn = digests ? 9 + i : 50;
          h.sn = sn[which];
          h.offset = sent[which];
          data = random_data(length);
          send_pdu(conn, h, data, digests, digests);
          e = entry(2'd0, tags[which], conn, firsts[which]);
          e.offset = sent[which];
          e.len = 24'(length);
          sent[which] += length;
          sn[which]++;
          e.total = sent[which];
          expect_entry.push_back(e);
          expect_place_data(data);
        end
        if (digests)
          last_max = 9 + i;
      end
      drain(8000);
      check_word("next DataSN", dmem[PLAIN_TAG][DESC_DATASN_LSB +: 32], sn[0]);
      check_word("next DataSN", dmem[EXTRA_TAG][DESC_DATASN_LSB +: 32], sn[1]);
      check_word("next DataSN", dmem[DIGEST_TAG][DESC_DATASN_LSB +: 32], sn[2]);
      check_word("bytes received", dmem[EXTRA_TAG][DESC_RECEIVED_LSB +: 32], sent[1]);
      check_word("ExpStatSN", cmem[PLAIN_CONN][CONN_EXP_STATSN_LSB +: 32], statsn[0]);
      check_word("ExpStatSN", cmem[DIGEST_CONN][CONN_EXP_STATSN_LSB +: 32], statsn[1]);
      check_word("MaxCmdSN", cmem[DIGEST_CONN][CONN_MAX_CMDSN_LSB +: 32], last_max);
    end
    stress = 0;
    contention = 0;
    gap = 0;
    pc_ready = 1'b1;
    pd_ready = 1'b1;
    nop_ready = 1'b1;

    // short Data-In of two tasks taking turns on one connection, so that a descriptor read of one task
    // meets the update of its previous PDU still waiting for a grant
    set_conn(19, 0, 0, 32'd1, 32'd9, 32'd40);
    set_task(28, 19, 1, 64 * 8, 8'h6a);
    set_task(29, 19, 1, 64 * 8, 8'h6b);
    contention = 60;
    for (int i = 0; i < 64; i++) begin
      int task_tag;
      task_tag = 28 + (i % 2);
      h = header(OP_DATA_IN, task_tag);
      h.sn = i / 2;
      h.offset = (i / 2) * 8;
      data = random_data(8);
      send_pdu(19, h, data, 0, 0);
      e = entry(2'd0, task_tag, 19, (i % 2 != 0) ? 8'h6b : 8'h6a);
      e.offset = (i / 2) * 8;
      e.len = 8;
      e.total = (i / 2 + 1) * 8;
      expect_entry.push_back(e);
      expect_place_data(data);
    end
    drain();
    contention = 0;
    check_word("next DataSN", dmem[28][DESC_DATASN_LSB +: 32], 32);
    check_word("next DataSN", dmem[29][DESC_DATASN_LSB +: 32], 32);

    // the same for connection rows: SCSI Responses of two connections taking turns
    set_conn(17, 0, 0, 32'd1, 32'd9, 32'd500);
    set_conn(18, 0, 0, 32'd1, 32'd9, 32'd600);
    contention = 60;
    for (int i = 0; i < 64; i++) begin
      set_task(100 + i, 17 + (i % 2), 0, 64, (i % 2 != 0) ? 8'h69 : 8'h68);
      h = header(OP_SCSI_RSP, 100 + i);
      h.flags = 8'h80;
      h.statsn = ((i % 2 != 0) ? 600 : 500) + i / 2;
      send_pdu(17 + (i % 2), h, random_data(0), 0, 0);
      e = entry(2'd2, 100 + i, 17 + (i % 2), (i % 2 != 0) ? 8'h69 : 8'h68);
      expect_entry.push_back(e);
    end
    drain();
    contention = 0;
    check_word("ExpStatSN", cmem[17][CONN_EXP_STATSN_LSB +: 32], 532);
    check_word("ExpStatSN", cmem[18][CONN_EXP_STATSN_LSB +: 32], 632);

    // header errors: AHS of a live task, Reject, unknown ITT, runt packet
    set_conn(20, 0, 0, 32'd1, 32'd9, 32'd50);
    set_conn(21, 1, 0, 32'd1, 32'd9, 32'd50);
    set_conn(22, 0, 0, 32'd1, 32'd9, 32'd50);
    set_conn(23, 0, 0, 32'd1, 32'd9, 32'd50);
    set_task(30, 20, 1, 1000, 8'h70);
    h = header(OP_DATA_IN, 30);
    h.ahs = 8'd1;
    send_pdu(20, h, random_data(8), 0, 0);
    e = entry(2'd3, 30, 20, 8'h70);
    e.exc = EXC_AHS;
    expect_entry.push_back(e);
    expect_event.push_back(EXC_AHS);
    expect_disable.push_back(6'd20);
    h = header(OP_REJECT, 32'hffff_ffff);
    h.statsn = 50;
    send_pdu(21, h, random_data(48), 1, 0);
    expect_event.push_back(EXC_REJECT_PDU);
    expect_disable.push_back(6'd21);
    h = header(OP_SCSI_RSP, 31);
    h.statsn = 50;
    send_pdu(22, h, random_data(0), 0, 0);
    expect_event.push_back(EXC_ITT);
    expect_disable.push_back(6'd22);
    beats.push_back('{128'h1234, 16'hffff, 1'b0, 6'd23});
    beats.push_back('{128'h5678, 16'h00ff, 1'b1, 6'd23});
    expect_event.push_back(EXC_HEADER_DIGEST);
    expect_disable.push_back(6'd23);
    drain();

    // StatSN error on a SCSI Response, then a bad data digest on the sense data of another
    set_conn(24, 0, 1, 32'd1, 32'd9, 32'd50);
    set_conn(25, 0, 1, 32'd1, 32'd9, 32'd60);
    set_task(32, 24, 0, 1000, 8'h72);
    set_task(33, 25, 0, 1000, 8'h73);
    h = header(OP_SCSI_RSP, 32);
    h.statsn = 51;
    send_pdu(24, h, random_data(0), 0, 1);
    e = entry(2'd3, 32, 24, 8'h72);
    e.exc = EXC_STATSN;
    expect_entry.push_back(e);
    expect_event.push_back(EXC_STATSN);
    expect_disable.push_back(6'd24);
    h = header(OP_SCSI_RSP, 33);
    h.statsn = 60;
    h.status = 8'h02;
    send_pdu(25, h, random_data(18), 0, 1, 0, 1);
    e = entry(2'd3, 33, 25, 8'h73);
    e.exc = EXC_DATA_DIGEST;
    expect_entry.push_back(e);
    expect_event.push_back(EXC_DATA_DIGEST);
    expect_disable.push_back(6'd25);
    drain();

    // R2T beyond the expected length, then an R2TSN out of sequence
    set_conn(26, 0, 0, 32'd1, 32'd9, 32'd70);
    set_conn(27, 0, 0, 32'd1, 32'd9, 32'd70);
    set_task(34, 26, 0, 1000, 8'h74);
    set_task(35, 27, 0, 1000, 8'h75);
    h = header(OP_R2T, 34);
    h.statsn = 70;
    h.offset = 900;
    h.word44 = 200;
    send_pdu(26, h, random_data(0), 0, 0);
    e = entry(2'd3, 34, 26, 8'h74);
    e.exc = EXC_RANGE;
    expect_entry.push_back(e);
    expect_event.push_back(EXC_RANGE);
    expect_disable.push_back(6'd26);
    h = header(OP_R2T, 35);
    h.statsn = 70;
    h.sn = 3;
    h.word44 = 200;
    send_pdu(27, h, random_data(0), 0, 0);
    e = entry(2'd3, 35, 27, 8'h75);
    e.exc = EXC_R2TSN;
    expect_entry.push_back(e);
    expect_event.push_back(EXC_R2TSN);
    expect_disable.push_back(6'd27);
    drain();

    // Data-In beyond the expected length
    set_conn(32, 0, 0, 32'd1, 32'd9, 32'd70);
    set_task(42, 32, 1, 100, 8'h7a);
    h = header(OP_DATA_IN, 42);
    send_pdu(32, h, random_data(120), 0, 0);
    e = entry(2'd3, 42, 32, 8'h7a);
    e.exc = EXC_RANGE;
    expect_entry.push_back(e);
    expect_event.push_back(EXC_RANGE);
    expect_disable.push_back(6'd32);
    drain();

    // R2T table full: the R2T waits until the scheduler frees a slot
    set_conn(28, 0, 0, 32'd1, 32'd9, 32'd80);
    set_task(36, 28, 0, 1000, 8'h76);
    r2t_head = r2t_tail - 7'd64;
    h = header(OP_R2T, 36);
    h.ttt = 32'h0000_0066;
    h.statsn = 80;
    h.word44 = 512;
    send_pdu(28, h, random_data(0), 0, 0);
    expect_r2t.push_back({18'd0, 6'd28, 8'd36, 32'd512, 32'd0, 32'h66});
    repeat (60)
      @(negedge clk);
    if (expect_r2t.size() != 1)
      fail("R2T posted into a full table");
    r2t_head = r2t_head + 7'd1;
    drain();

    // MaxCmdSN below ExpCmdSN - 1 is ignored, and a ping waits for the scheduler
    set_conn(29, 0, 0, 32'd100, 32'd110, 32'd90);
    win_count = 0;
    nop_ready = 1'b0;
    h = header(OP_NOP_IN, 32'hffff_ffff);
    h.ttt = 32'h0000_0042;
    h.statsn = 90;
    h.expcmdsn = 200;
    h.maxcmdsn = 150;
    send_pdu(29, h, random_data(0), 0, 0);
    expect_nop.push_back({32'h0000_0042, 64'd0});
    repeat (60)
      @(negedge clk);
    nop_ready = 1'b1;
    drain();
    check_word("ExpCmdSN", cmem[29][CONN_EXP_CMDSN_LSB +: 32], 100);
    check_word("MaxCmdSN", cmem[29][CONN_MAX_CMDSN_LSB +: 32], 110);
    if (win_count != 0)
      fail("window pulse from ignored sequence numbers");

    // the same tag for a new task after the old one ended starts from a fresh row
    set_conn(30, 1, 1, 32'd1, 32'd9, 32'd10);
    set_task(40, 30, 1, 64, 8'h77);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        repeat (30)
          @(negedge clk);
        set_task(40, 30, 1, 64, 8'h78);
      end
      h = header(OP_DATA_IN, 40);
      h.flags = 8'h81;
      h.statsn = 10 + pass;
      data = random_data(64);
      send_pdu(30, h, data, 1, 1);
      e = entry(2'd1, 40, 30, (pass != 0) ? 8'h78 : 8'h77);
      e.len = 64;
      e.total = 64;
      expect_entry.push_back(e);
      expect_place_data(data);
    end
    drain();

    // a Data-In right behind the SCSI Response of its task cannot end the task again
    set_conn(33, 0, 0, 32'd1, 32'd9, 32'd90);
    set_task(43, 33, 1, 100, 8'h7b);
    h = header(OP_SCSI_RSP, 43);
    h.statsn = 90;
    send_pdu(33, h, random_data(0), 0, 0);
    e = entry(2'd2, 43, 33, 8'h7b);
    expect_entry.push_back(e);
    h = header(OP_DATA_IN, 43);
    send_pdu(33, h, random_data(16), 0, 0);
    expect_event.push_back(EXC_ITT);
    expect_disable.push_back(6'd33);
    drain();
    if (!dmem[43][253])
      fail("status taken bit not set in the descriptor");

    // Both digests on: a Data-In with S whose 76 bytes end at byte 128 of the packet, so its data digest
    // comes alone in the last beat. The TOE holds that beat back, and the digest is bad. The data flows
    // up to its last beat, which waits for the digest and then carries the error.
    set_conn(34, 1, 1, 32'd1, 32'd9, 32'd110);
    set_task(44, 34, 1, 76, 8'h7c);
    h = header(OP_DATA_IN, 44);
    h.flags = 8'h81;
    h.statsn = 110;
    data = random_data(76);
    send_pdu(34, h, data, 1, 1, 0, 1);
    held = beats.pop_back();
    if (beats.size() != 8 || held.keep != 16'h000f)
      fail("the data digest is not alone in the last beat");
    e = entry(2'd1, 44, 34, 8'h7c);
    e.len = 76;
    e.total = 76;
    expect_entry.push_back(e);
    expect_place_data(data, 1);
    expect_event.push_back(EXC_DATA_DIGEST);
    expect_disable.push_back(6'd34);
    digest_held = 1'b1;
    while (beats.size() != 0)
      @(posedge clk);
    repeat (100)
      @(posedge clk);
    if (expect_data.size() != 16 || expect_entry.size() != 0)
      fail("data before the last beat, or the status entry, did not go ahead of the digest");
    beats.push_back(held);
    drain();

    // An earlier Data-In of a task fails its data digest, which again comes late, and a Data-In with S of
    // the same task follows. The connection is disabled before the status is checked, so the status is
    // dropped and never taken.
    set_conn(35, 1, 1, 32'd1, 32'd9, 32'd120);
    set_task(45, 35, 1, 300, 8'h7d);
    h = header(OP_DATA_IN, 45);
    data = random_data(76);
    send_pdu(35, h, data, 1, 1, 0, 1);
    held = beats.pop_back();
    e = entry(2'd0, 45, 35, 8'h7d);
    e.len = 76;
    e.total = 76;
    expect_entry.push_back(e);
    expect_place_data(data, 1);
    expect_event.push_back(EXC_DATA_DIGEST);
    expect_disable.push_back(6'd35);
    expect_event.push_back(EXC_CONN_DISABLED);
    digest_held = 1'b1;
    while (beats.size() != 0)
      @(posedge clk);
    repeat (60)
      @(posedge clk);
    beats.push_back(held);
    h = header(OP_DATA_IN, 45);
    h.flags = 8'h81;
    h.statsn = 120;
    h.sn = 1;
    h.offset = 76;
    send_pdu(35, h, random_data(76), 1, 1);
    drain();
    check_word("ExpStatSN after a dropped status", cmem[35][CONN_EXP_STATSN_LSB +: 32], 120);
    if (dmem[45][DESC_STATUS_TAKEN_BIT])
      fail("status taken behind a failed data digest");

    // A waiting sweep holds the intake: no packet starts until it is released.
    set_conn(36, 0, 0, 32'd1, 32'd9, 32'd130);
    set_task(46, 36, 1, 64, 8'h7e);
    @(negedge clk);
    intake_hold = 1'b1;
    taken = beats_sent;
    h = header(OP_SCSI_RSP, 46);
    h.statsn = 130;
    send_pdu(36, h, random_data(0), 0, 0);
    expect_entry.push_back(entry(2'd2, 46, 36, 8'h7e));
    repeat (50)
      @(posedge clk);
    if (expect_entry.size() != 1 || beats_sent - taken > 2)
      fail("a packet was taken in while the intake was held");
    @(negedge clk);
    intake_hold = 1'b0;
    drain();

    // core reset in the middle of a packet, and a PDU offered in the first cycle after it
    set_conn(31, 1, 1, 32'd1, 32'd9, 32'd20);
    set_task(41, 31, 1, 4096, 8'h79);
    for (int i = 0; i < 4; i++) begin
      h = header(OP_DATA_IN, 41);
      h.sn = i;
      h.offset = i * 72;
      data = random_data(72);
      send_pdu(31, h, data, 1, 1);
      e = entry(2'd0, 41, 31, 8'h79);
      e.offset = i * 72;
      e.len = 72;
      e.total = (i + 1) * 72;
      expect_entry.push_back(e);
      expect_place_data(data);
    end
    repeat (19)
      @(negedge clk);
    rst = 1'b1;
    beats.delete();
    expect_entry.delete();
    expect_data.delete();
    expect_error.delete();
    pd_beat = 0;
    d_port.valid = 1'b0;
    c_port.valid = 1'b0;
    r_port.valid = 1'b0;
    d_rsp_q.delete();
    c_rsp_q.delete();
    conn_enable = '0;
    repeat (3)
      @(negedge clk);
    set_conn(31, 1, 1, 32'd1, 32'd9, 32'd20);
    set_task(41, 31, 1, 4096, 8'h79);
    h = header(OP_DATA_IN, 41);
    h.sn = 0;
    h.flags = 8'h81;
    h.statsn = 20;
    data = random_data(72);
    send_pdu(31, h, data, 1, 1);
    e = entry(2'd1, 41, 31, 8'h79);
    e.len = 72;
    e.total = 72;
    expect_entry.push_back(e);
    expect_place_data(data);
    rst = 1'b0;
    drain();

    if (expect_disable.size() != 0)
      fail("a connection disable is missing");
    $display("%0d beats, %0d D, %0d C and %0d R requests", beats_sent, d_takes, c_takes, r_takes);
    if (errors == 0)
      $display("PASS isoe_rx_parser_tb");
    else
      $display("FAIL isoe_rx_parser_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL isoe_rx_parser_tb: time-out");
    $finish;
  end

endmodule

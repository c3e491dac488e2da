// Transaction-level reference model of isoe and the bench's CRC32C
package isoe_model;

  typedef byte unsigned bytes_t[$];

  localparam bit [31:0] RESERVED_TAG = 32'hFFFF_FFFF;

  // iSCSI opcodes
  localparam byte unsigned OP_NOP_OUT = 8'h00;
  localparam byte unsigned OP_SCSI_CMD = 8'h01;
  localparam byte unsigned OP_DATA_OUT = 8'h05;
  localparam byte unsigned OP_NOP_IN = 8'h20;
  localparam byte unsigned OP_SCSI_RSP = 8'h21;
  localparam byte unsigned OP_DATA_IN = 8'h25;
  localparam byte unsigned OP_R2T = 8'h31;
  localparam byte unsigned OP_REJECT = 8'h3f;
  localparam byte unsigned IMMEDIATE = 8'h40;

  // completion kinds
  localparam int KIND_STATUS = 0;
  localparam int KIND_EXCEPTION = 1;
  localparam int KIND_REJECTED = 2;
  localparam int KIND_ABORTED = 3;

  // exception codes
  localparam int EXC_HEADER_DIGEST = 1;
  localparam int EXC_DATA_DIGEST = 2;
  localparam int EXC_OPCODE = 3;
  localparam int EXC_AHS = 4;
  localparam int EXC_ITT = 5;
  localparam int EXC_STATSN = 6;
  localparam int EXC_DATASN = 7;
  localparam int EXC_R2TSN = 8;
  localparam int EXC_RANGE = 9;
  localparam int EXC_SG_END = 10;
  localparam int EXC_REJECT_PDU = 11;
  localparam int EXC_CONN_DISABLED = 12;
  localparam int EXC_BAD_COMMAND = 13;

  // packet length faults, which the engine reports as data digest errors
  localparam int INJECT_LONG = 100;
  localparam int INJECT_CUT_BYTE = 101;
  localparam int INJECT_CUT_BEAT = 102;
  localparam int INJECT_SENSE_DIGEST = 103;

  // error counter sources
  localparam int SOURCE_RX = 0;
  localparam int SOURCE_TX = 1;
  localparam int SOURCE_CMD = 2;

  // where an expected completion comes from; placement keeps PDU order, the others may overtake it
  localparam int FROM_PLACEMENT = 0;
  localparam int FROM_TRANSMIT = 1;
  localparam int FROM_COMMAND = 2;
  localparam int FROM_SWEEP = 3;

  longint unsigned cycle = 0;
  bit failed = 1'b0;
  int verbose = 0;
  string phase_name = "";

  // a failure names the phase of the run that it fell in
  function automatic void fail(string reason);
    string where;
    where = (phase_name == "") ? "" : {"phase ", phase_name, ": "};
    if (!failed) begin
      failed = 1'b1;
      $display("%0d: ERROR %s%s", cycle, where, reason);
      $display("BENCH FAIL %s%s", where, reason);
    end
    $finish;
  endfunction

  // A miss leaves the engine and the models in step, so it is only recorded and fails the run at
  // its end. The phases behind it still run and report.
  int miss_count = 0;
  string first_miss = "";
  string miss_phases = "";
  string last_miss_phase = "";

  function automatic void miss(string reason);
    miss_count++;
    if (miss_count == 1) first_miss = {"phase ", phase_name, ": ", reason};
    if (miss_count == 1 || phase_name != last_miss_phase) begin
      $display("%0d: MISS phase %s: %s", cycle, phase_name, reason);
      miss_phases = (miss_phases == "") ? phase_name : {miss_phases, ", ", phase_name};
      last_miss_phase = phase_name;
    end
  endfunction

  function automatic void note(string text);
    if (verbose != 0) $display("%0d: %s", cycle, text);
  endfunction

  // serial number arithmetic (RFC 1982, 32 bits)
  function automatic bit serial_le(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference;
    difference = b - a;
    return !difference[31];
  endfunction

  function automatic bit [31:0] serial_max(bit [31:0] a, bit [31:0] b);
    return serial_le(a, b) ? b : a;
  endfunction

  // bit-serial CRC32C, reflected polynomial 0x82F63B78
  function automatic bit [31:0] crc32c_byte(bit [31:0] state, byte unsigned value);
    state ^= {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (state[0]) state = (state >> 1) ^ 32'h82F6_3B78;
      else state = state >> 1;
    end
    return state;
  endfunction

  function automatic bit [31:0] crc32c(ref bytes_t data, input int first, input int count);
    bit [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) state = crc32c_byte(state, data[i]);
    return ~state;
  endfunction

  // RFC 3720 appendix B.4, plus the usual "123456789" check value
  function automatic void crc32c_self_test();
    bytes_t data;
    bit [31:0] got;
    byte unsigned command_pdu[48] = '{
      8'h01, 8'hc0, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
      8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
      8'h14, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h04, 8'h00,
      8'h00, 8'h00, 8'h00, 8'h14, 8'h00, 8'h00, 8'h00, 8'h18,
      8'h28, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
      8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

    data.delete();
    for (int i = 0; i < 32; i++) data.push_back(8'h00);
    got = crc32c(data, 0, 32);
    if (got != 32'h8A91_36AA) fail($sformatf("CRC32C self test, 32 zero bytes give %08x", got));

    data.delete();
    for (int i = 0; i < 32; i++) data.push_back(8'hff);
    got = crc32c(data, 0, 32);
    if (got != 32'h62A8_AB43) fail($sformatf("CRC32C self test, 32 bytes of ff give %08x", got));

    data.delete();
    for (int i = 0; i < 32; i++) data.push_back(byte'(i));
    got = crc32c(data, 0, 32);
    if (got != 32'h46DD_794E) fail($sformatf("CRC32C self test, incrementing bytes give %08x", got));

    data.delete();
    for (int i = 0; i < 32; i++) data.push_back(byte'(31 - i));
    got = crc32c(data, 0, 32);
    if (got != 32'h113F_DB5C) fail($sformatf("CRC32C self test, decrementing bytes give %08x", got));

    data.delete();
    for (int i = 0; i < 48; i++) data.push_back(command_pdu[i]);
    got = crc32c(data, 0, 48);
    if (got != 32'hD996_3A56) fail($sformatf("CRC32C self test, READ(10) command PDU gives %08x", got));

    data.delete();
    for (int i = 0; i < 9; i++) data.push_back(byte'(8'h31 + i));
    got = crc32c(data, 0, 9);
    if (got != 32'hE306_9283) fail($sformatf("CRC32C self test, 123456789 gives %08x", got));
  endfunction

  // big-endian fields of a basic header segment
  function automatic bit [31:0] get32(ref byte unsigned header[48], input int offset);
    return {header[offset], header[offset + 1], header[offset + 2], header[offset + 3]};
  endfunction

  function automatic void put32(ref byte unsigned header[48], input int offset, input bit [31:0] value);
    header[offset] = value[31:24];
    header[offset + 1] = value[23:16];
    header[offset + 2] = value[15:8];
    header[offset + 3] = value[7:0];
  endfunction

  function automatic void put24(ref byte unsigned header[48], input int offset, input bit [23:0] value);
    header[offset] = value[23:16];
    header[offset + 1] = value[15:8];
    header[offset + 2] = value[7:0];
  endfunction

  function automatic void put64(ref byte unsigned header[48], input int offset, input bit [63:0] value);
    put32(header, offset, value[63:32]);
    put32(header, offset + 4, value[31:0]);
  endfunction

  function automatic int min3(int a, int b, int c);
    int result;
    result = a;
    if (b < result) result = b;
    if (c < result) result = c;
    return result;
  endfunction

  // bench random source, independent of $urandom so that a seed repeats a run
  class isoe_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // sparse host memory, where unwritten bytes read a pattern of their address
  class isoe_host_memory;
    byte unsigned cells[longint unsigned];

    function byte unsigned read(longint unsigned address);
      if (cells.exists(address)) return cells[address];
      return byte'(address[7:0] ^ address[15:8] ^ 8'h5a);
    endfunction

    function void write(longint unsigned address, byte unsigned value);
      cells[address] = value;
    endfunction
  endclass

  // one PDU as the target sends it or as the engine sent it
  class isoe_pdu;
    byte unsigned header[48];
    bytes_t ahs;
    bytes_t data;
    int conn;
    int error;
    bit header_digest_bad;
    bit data_digest_bad;
    int trim;
    int pause_last;
    bit after_error;

    function new();
      for (int i = 0; i < 48; i++) header[i] = 8'h00;
      conn = 0;
      error = 0;
      header_digest_bad = 1'b0;
      data_digest_bad = 1'b0;
      trim = 0;
      pause_last = 0;
      after_error = 1'b0;
    endfunction

    function byte unsigned opcode();
      return header[0] & 8'h3f;
    endfunction

    function bit [31:0] field(int offset);
      return get32(header, offset);
    endfunction

    function void set(int offset, bit [31:0] value);
      put32(header, offset, value);
    endfunction

    function int segment_length();
      return {header[5], header[6], header[7]};
    endfunction

    // packet bytes: header, header digest, data, pad, data digest
    function bytes_t packet_bytes(bit header_digest, bit data_digest);
      bytes_t packet;
      bit [31:0] crc;
      int data_start;

      for (int i = 0; i < 48; i++) packet.push_back(header[i]);
      foreach (ahs[i]) packet.push_back(ahs[i]);
      if (header_digest) begin
        crc = crc32c(packet, 0, packet.size());
        if (header_digest_bad) crc ^= 32'h0000_0100;
        for (int i = 0; i < 4; i++) packet.push_back(crc[8 * i +: 8]);
      end
      data_start = packet.size();
      foreach (data[i]) packet.push_back(data[i]);
      while ((packet.size() - data_start) % 4 != 0) packet.push_back(8'h00);
      if (data_digest && data.size() != 0) begin
        crc = crc32c(packet, data_start, packet.size() - data_start);
        if (data_digest_bad) crc ^= 32'h0001_0000;
        for (int i = 0; i < 4; i++) packet.push_back(crc[8 * i +: 8]);
      end

      // a positive trim cuts bytes off the end, a negative one appends zero bytes
      for (int i = 0; i < trim && packet.size() > 1; i++) void'(packet.pop_back());
      for (int i = 0; i < -trim; i++) packet.push_back(8'h00);
      return packet;
    endfunction
  endclass

  typedef class isoe_task;

  // negotiated values and the engine's sequence state for one connection
  class isoe_connection;
    int id;
    bit header_digest;
    bit data_digest;
    bit initial_r2t;
    bit immediate_data;
    int mrdsl;
    int max_burst;
    int first_burst;
    bit [31:0] first_cmdsn;
    bit [31:0] first_exp_cmdsn;
    bit [31:0] first_max_cmdsn;
    bit [31:0] first_statsn;

    bit enabled;
    bit dead;
    bit owes_sweep;
    int login;
    bit [31:0] next_cmdsn;
    bit [31:0] sent_cmdsn;
    bit [31:0] exp_cmdsn_seen;
    bit [31:0] max_cmdsn_seen;
    bit [31:0] exp_statsn;
    bit [31:0] statsn_floor;
    isoe_task pending[$];
    bit [31:0] nop_ttt[$];
    bit [63:0] nop_lun[$];
    bit [31:0] nop_cmdsn_low[$];
    bit [31:0] nop_statsn_floor[$];

    function new(int conn_id);
      id = conn_id;
      header_digest = 1'b1;
      data_digest = 1'b1;
      initial_r2t = 1'b1;
      immediate_data = 1'b0;
      mrdsl = 8192;
      max_burst = 262144;
      first_burst = 65536;
      first_cmdsn = 32'd1;
      first_exp_cmdsn = 32'd1;
      first_max_cmdsn = 32'd64;
      first_statsn = 32'd1;
      enabled = 1'b0;
      dead = 1'b0;
      owes_sweep = 1'b0;
      login = 0;
    endfunction

    // connection row as written through the window
    function bit [255:0] row();
      bit [255:0] value;
      value = '0;
      value[0] = header_digest;
      value[1] = data_digest;
      value[2] = initial_r2t;
      value[3] = immediate_data;
      value[31:8] = mrdsl[23:0];
      value[55:32] = max_burst[23:0];
      value[87:64] = first_burst[23:0];
      value[127:96] = first_cmdsn;
      value[159:128] = first_exp_cmdsn;
      value[191:160] = first_max_cmdsn;
      value[223:192] = first_statsn;
      return value;
    endfunction
  endclass

  // one Data-Out sequence still to be sent (unsolicited, or one per R2T)
  class isoe_sequence;
    bit [31:0] ttt;
    int next_offset;
    int end_offset;
    bit [31:0] datasn;
    bit [31:0] statsn_floor;
  endclass

  // one host command and everything the engine still owes for it
  class isoe_task;
    int host_id;
    int conn;
    bit read;
    bit write;
    bit [2:0] attr;
    bit [63:0] lun;
    byte unsigned cdb[16];
    int edtl;
    longint unsigned sg_address[$];
    int sg_length[$];
    bit sg_extra_beat;
    int host_gap;
    int beat_gap;
    int absent_entry;
    int tag_hint;

    int tag;
    int login;
    bit completed;
    bit accepted;
    bit rejected;
    bit [31:0] cmdsn;
    bit command_sent;
    int immediate_length;
    int unsolicited_end;
    isoe_sequence sequences[$];
    int bytes_sent;
    int bytes_received;
    int bytes_written;
    int received_sums[$];
    int received_floor;
    int writes_open;
    bit [31:0] next_datasn;
    bit [31:0] next_r2tsn;
    bit [31:0] statsn_floor;
    bit [31:0] status_statsn;
    bit [127:0] cpl_value[$];
    bit [127:0] cpl_mask[$];
    int cpl_kind[$];
    int cpl_source[$];
    bit cpl_allowed;
    bit cpl_offered;
    bit exception_mandatory;
    bit tx_sg_end;
    bit status_seen;
    int bytes_at_status;
    int ended_kind;

    function new();
      host_id = 0;
      conn = 0;
      read = 1'b0;
      write = 1'b0;
      attr = 3'd0;
      lun = 64'd0;
      edtl = 0;
      sg_extra_beat = 1'b0;
      host_gap = 0;
      beat_gap = 0;
      absent_entry = -1;
      tag_hint = -1;
      restart();
      for (int i = 0; i < 16; i++) cdb[i] = 8'h00;
    endfunction

    // what the engine owes for the task, cleared again when the host offers it anew
    function void restart();
      tag = -1;
      login = 0;
      completed = 1'b0;
      accepted = 1'b0;
      rejected = 1'b0;
      cmdsn = 32'd0;
      command_sent = 1'b0;
      immediate_length = 0;
      unsolicited_end = 0;
      bytes_sent = 0;
      bytes_received = 0;
      bytes_written = 0;
      received_sums.delete();
      received_floor = 0;
      writes_open = 0;
      next_datasn = 32'd0;
      next_r2tsn = 32'd0;
      cpl_allowed = 1'b0;
      cpl_offered = 1'b0;
      exception_mandatory = 1'b0;
      tx_sg_end = 1'b0;
      status_seen = 1'b0;
      bytes_at_status = 0;
      ended_kind = -1;
      statsn_floor = 32'd0;
      status_statsn = 32'd0;
      sequences.delete();
      cpl_value.delete();
      cpl_mask.delete();
      cpl_kind.delete();
      cpl_source.delete();
    endfunction

    function int sg_total();
      int total;
      total = 0;
      foreach (sg_length[i]) total += sg_length[i];
      return total;
    endfunction

    function int sg_beats();
      return (sg_length.size() + 1) / 2 + (sg_extra_beat ? 1 : 0);
    endfunction

    // command beats as the host queue presents them
    function bit [255:0] beat(int index);
      bit [255:0] value;
      value = '0;
      if (index == 0) begin
        for (int i = 0; i < 16; i++) value[8 * i +: 8] = cdb[i];
        value[191:128] = lun;
        value[223:192] = edtl;
        value[229:224] = conn[5:0];
        value[232] = read;
        value[233] = write;
        value[236:234] = attr;
        value[255:240] = host_id[15:0];
      end else begin
        for (int half = 0; half < 2; half++) begin
          int entry;
          entry = 2 * (index - 1) + half;
          if (entry < sg_length.size()) begin
            value[128 * half +: 64] = sg_address[entry];
            value[128 * half + 64 +: 32] = sg_length[entry];
            value[128 * half + 96] = entry != absent_entry;
          end
        end
      end
      return value;
    endfunction

    // host pieces of the buffer range [offset, offset + length), split at SG entries
    function bit pieces(int offset, int length, ref longint unsigned addresses[$], ref int lengths[$]);
      int base;
      base = 0;
      addresses.delete();
      lengths.delete();
      foreach (sg_length[i]) begin
        if (length > 0 && offset < base + sg_length[i]) begin
          int skip;
          int take;
          skip = offset - base;
          take = sg_length[i] - skip;
          if (take > length) take = length;
          addresses.push_back(sg_address[i] + longint'(skip));
          lengths.push_back(take);
          offset += take;
          length -= take;
        end
        base += sg_length[i];
      end
      return length == 0;
    endfunction

    function bit holds(longint unsigned address);
      foreach (sg_length[i])
        if (address >= sg_address[i] && address < sg_address[i] + longint'(sg_length[i])) return 1'b1;
      return 1'b0;
    endfunction

    function string name();
      return $sformatf("task host_id %0d (tag %0d, conn %0d)", host_id, tag, conn);
    endfunction
  endclass

  class isoe_expected_write;
    longint unsigned address;
    int length;
    bytes_t data;
    bit unknown[$];
    isoe_task owner;
    int received_through;
    bit optional_write;
    bit requested;
    int beats_done;
  endclass

  class isoe_read_request;
    longint unsigned address;
    int length;
    isoe_task owner;
  endclass

  // the scoreboard
  class isoe_model;
    isoe_host_memory memory;
    isoe_connection conns[64];
    isoe_task by_host[int];
    isoe_task by_tag[int];
    isoe_task ended[int];
    bit [127:0] posted[int];
    isoe_read_request reads[$];
    isoe_read_request reads_out[$];
    isoe_expected_write writes[$];
    longint unsigned addresses_scratch[$];
    int lengths_scratch[$];
    int placement_order[$];
    int err_count[3];
    int err_code[3];
    longint unsigned command_pdus;
    longint unsigned data_out_pdus;
    longint unsigned nop_out_pdus;
    longint unsigned completions;
    longint unsigned write_beats;
    longint unsigned late_data_out_pdus;

    isoe_task finished[$];

    function new(isoe_host_memory host_memory);
      memory = host_memory;
      for (int i = 0; i < 64; i++) conns[i] = new(i);
      for (int i = 0; i < 3; i++) begin
        err_count[i] = 0;
        err_code[i] = 0;
      end
      command_pdus = 0;
      data_out_pdus = 0;
      nop_out_pdus = 0;
      completions = 0;
      write_beats = 0;
      late_data_out_pdus = 0;
    endfunction

    // configuration seen by the engine

    function void enable(int conn);
      isoe_connection c;
      c = conns[conn];
      if (c.enabled || c.owes_sweep) fail($sformatf("bench enables conn %0d, which is enabled or owes a sweep", conn));
      c.enabled = 1'b1;
      c.dead = 1'b0;
      c.login++;
      c.next_cmdsn = c.first_cmdsn;
      c.sent_cmdsn = c.first_cmdsn;
      c.exp_cmdsn_seen = c.first_exp_cmdsn;
      c.max_cmdsn_seen = c.first_max_cmdsn;
      c.exp_statsn = c.first_statsn;
      c.statsn_floor = c.first_statsn;
      c.pending.delete();
      c.nop_ttt.delete();
      c.nop_lun.delete();
      c.nop_cmdsn_low.delete();
      c.nop_statsn_floor.delete();
    endfunction

    // every fall of an enable bit, by software or by the engine, owes a sweep
    function void disable_conn(int conn);
      conns[conn].enabled = 1'b0;
      conns[conn].dead = 1'b1;
      conns[conn].owes_sweep = 1'b1;
    endfunction

    function void count_error(int source, int code);
      if (err_count[source] < 16'hffff) err_count[source]++;
      err_code[source] = code;
    endfunction

    function void clear_errors(int source);
      err_count[source] = 0;
      err_code[source] = 0;
    endfunction

    // a core reset forgets every task; the partners flushed what was open
    function void core_reset();
      by_host.delete();
      by_tag.delete();
      ended.delete();
      posted.delete();
      reads.delete();
      reads_out.delete();
      writes.delete();
      placement_order.delete();
      finished.delete();
      for (int i = 0; i < 64; i++) begin
        conns[i].enabled = 1'b0;
        conns[i].dead = 1'b0;
        conns[i].owes_sweep = 1'b0;
        conns[i].pending.delete();
        conns[i].nop_ttt.delete();
        conns[i].nop_lun.delete();
        conns[i].nop_cmdsn_low.delete();
        conns[i].nop_statsn_floor.delete();
      end
      for (int i = 0; i < 3; i++) clear_errors(i);
    endfunction

    // expected completions

    function bit [127:0] cpl_word(isoe_task t, int kind, int response, int status, int exception,
                                  bit overflow, bit underflow, bit [31:0] residual, bit [31:0] bytes);
      bit [127:0] word;
      word = '0;
      word[15:0] = t.host_id[15:0];
      word[23:16] = (t.tag < 0) ? 8'd0 : t.tag[7:0];
      word[29:24] = t.conn[5:0];
      word[31:30] = kind[1:0];
      word[39:32] = response[7:0];
      word[47:40] = status[7:0];
      word[55:48] = exception[7:0];
      word[56] = overflow;
      word[57] = underflow;
      word[95:64] = residual;
      word[127:96] = bytes;
      return word;
    endfunction

    // id, tag, connection, kind and code; the rest of an error completion is not specified
    function bit [127:0] error_mask(bit tag_known);
      bit [127:0] mask;
      mask = '0;
      mask[15:0] = '1;
      mask[23:16] = tag_known ? 8'hff : 8'h00;
      mask[31:24] = '1;
      mask[55:48] = '1;
      return mask;
    endfunction

    function void expect_completion(isoe_task t, bit [127:0] value, bit [127:0] mask, int kind, int source);
      t.cpl_value.push_back(value);
      t.cpl_mask.push_back(mask);
      t.cpl_kind.push_back(kind);
      t.cpl_source.push_back(source);
    endfunction

    // A mandatory exception replaces what was expected before. When both paths end one write task,
    // the transmit side's SG-list end and the receive side's exception are both allowed.
    function void expect_exception(isoe_task t, int code, bit mandatory, int source);
      if (mandatory) begin
        for (int i = t.cpl_value.size() - 1; i >= 0; i--)
          if (!(t.tx_sg_end && t.cpl_source[i] == FROM_TRANSMIT)) begin
            t.cpl_value.delete(i);
            t.cpl_mask.delete(i);
            t.cpl_kind.delete(i);
            t.cpl_source.delete(i);
          end
        t.exception_mandatory = 1'b1;
        if (source == FROM_PLACEMENT) placement_order.push_back(t.host_id);
      end
      expect_completion(t, cpl_word(t, KIND_EXCEPTION, 0, 0, code, 0, 0, 0, 0), error_mask(t.tag >= 0), KIND_EXCEPTION,
                        source);
    endfunction

    // host command port

    function void command_accepted(isoe_task t);
      isoe_connection c;
      bit bad;
      c = conns[t.conn];
      if (by_host.exists(t.host_id)) fail($sformatf("bench reused live host id %0d", t.host_id));
      by_host[t.host_id] = t;
      t.accepted = 1'b1;
      t.login = c.login;
      bad = (t.read && t.write) || (!t.read && !t.write && t.edtl != 0) || t.sg_length.size() > 16 || t.sg_extra_beat ||
            t.absent_entry >= 0;
      if (bad || !c.enabled) begin
        int code;
        code = bad ? EXC_BAD_COMMAND : EXC_CONN_DISABLED;
        t.rejected = 1'b1;
        t.cpl_allowed = 1'b1;
        expect_completion(t, cpl_word(t, KIND_REJECTED, 0, 0, code, 0, 0, 0, 0), error_mask(1'b1), KIND_REJECTED,
                          FROM_COMMAND);
        count_error(SOURCE_CMD, code);
        note($sformatf("command host_id %0d rejected, code %0d", t.host_id, code));
        return;
      end
      t.cmdsn = c.next_cmdsn;
      t.statsn_floor = c.statsn_floor;
      c.next_cmdsn++;
      c.pending.push_back(t);
      t.immediate_length = 0;
      t.unsolicited_end = 0;
      if (t.write && c.immediate_data) t.immediate_length = min3(t.edtl, c.first_burst, c.mrdsl);
      t.unsolicited_end = t.immediate_length;
      if (t.write && !c.initial_r2t) t.unsolicited_end = (t.edtl < c.first_burst) ? t.edtl : c.first_burst;
      if (t.unsolicited_end > t.immediate_length) begin
        isoe_sequence s;
        s = new();
        s.ttt = RESERVED_TAG;
        s.next_offset = t.immediate_length;
        s.end_offset = t.unsolicited_end;
        s.datasn = 0;
        s.statsn_floor = t.statsn_floor;
        t.sequences.push_back(s);
      end
      if (t.write && t.sg_total() < t.edtl) begin
        // the SG walk runs out: the transmit side ends the task
        t.cpl_allowed = 1'b1;
        t.tx_sg_end = 1'b1;
        expect_exception(t, EXC_SG_END, 1'b1, FROM_TRANSMIT);
        count_error(SOURCE_TX, EXC_SG_END);
      end
      note($sformatf("command host_id %0d accepted on conn %0d, CmdSN %0d", t.host_id, t.conn, t.cmdsn));
    endfunction

    // host reads

    // Every read is for a live task whose completion has not been offered yet.
    function void read_request(longint unsigned address, int length);
      isoe_read_request r;
      if (length < 1 || length > 24'hffffff) fail($sformatf("host read of length %0d", length));
      r = new();
      r.address = address;
      r.length = length;
      r.owner = null;
      foreach (by_host[id]) if (r.owner == null && by_host[id].holds(address)) r.owner = by_host[id];
      if (r.owner == null) begin
        foreach (finished[i])
          if (finished[i].holds(address)) begin
            fail($sformatf("host read of %h, %0d bytes, for %s after its completion", address, length,
                           finished[i].name()));
            return;
          end
        fail($sformatf("host read of %h, %0d bytes, for no live task", address, length));
        return;
      end
      if (r.owner.cpl_offered)
        fail($sformatf("host read of %h, %0d bytes, for %s after its completion was offered", address, length,
                       r.owner.name()));
      reads.push_back(r);
      reads_out.push_back(r);
    endfunction

    // the last data beat of the oldest read was taken
    function void read_returned();
      if (reads_out.size() == 0) fail("host read data with no read outstanding");
      else void'(reads_out.pop_front());
    endfunction

    // the reads behind the data of one transmitted PDU, in request order
    function void check_reads(isoe_task t, int offset, int length, string what);
      longint unsigned addresses[$];
      int lengths[$];
      void'(t.pieces(offset, length, addresses, lengths));
      foreach (addresses[i]) begin
        isoe_read_request r;
        if (reads.size() == 0) begin
          fail($sformatf("%s sent without host read %0d of %0d (address %h, %0d bytes)", what, i + 1,
                         addresses.size(), addresses[i], lengths[i]));
          return;
        end
        r = reads.pop_front();
        if (r.address != addresses[i] || r.length != lengths[i])
          fail($sformatf("%s: host read address %h length %0d, expected %h length %0d", what, r.address,
                         r.length, addresses[i], lengths[i]));
      end
    endfunction

    function void check_data(isoe_task t, isoe_pdu p, input int offset, input string what);
      longint unsigned addresses[$];
      int lengths[$];
      int position;
      void'(t.pieces(offset, p.data.size(), addresses, lengths));
      position = 0;
      foreach (addresses[i]) begin
        for (int k = 0; k < lengths[i]; k++) begin
          byte unsigned expected;
          expected = memory.read(addresses[i] + longint'(k));
          if (p.data[position] != expected)
            fail($sformatf("%s data byte %0d is %02x, expected %02x (host address %h)", what, position,
                           p.data[position], expected, addresses[i] + longint'(k)));
          position++;
        end
      end
    endfunction

    function void compare_header(isoe_pdu p, ref byte unsigned expected[48], input bit [47:0] care,
                                 input string what);
      for (int i = 0; i < 48; i++) begin
        if (care[i] && p.header[i] != expected[i])
          fail($sformatf("%s header byte %0d is %02x, expected %02x", what, i, p.header[i], expected[i]));
      end
    endfunction

    // A job that started after a status completion was taken reads the ExpStatSN that the status
    // advanced, because the parser updates the row before the status reaches placement.
    function void check_expstatsn(isoe_connection c, isoe_pdu p, input bit [31:0] floor, input string what);
      bit [31:0] value;
      value = p.field(28);
      if (!serial_le(floor, value) || !serial_le(value, c.exp_statsn))
        fail($sformatf("%s ExpStatSN %0d outside %0d..%0d", what, value, floor, c.exp_statsn));
    endfunction

    // transmit stream: one whole packet from the TOE monitor
    function isoe_pdu tx_packet(ref bytes_t packet, input int conn);
      isoe_connection c;
      isoe_pdu p;
      int length;
      int position;
      int padded;
      bit [31:0] crc;
      bit [31:0] got;
      bit [31:0] itt;

      c = conns[conn];
      p = new();
      p.conn = conn;
      if (packet.size() < 48) fail($sformatf("transmit packet of %0d bytes on conn %0d", packet.size(), conn));
      for (int i = 0; i < 48; i++) p.header[i] = packet[i];
      length = p.segment_length();
      padded = (length + 3) / 4 * 4;
      if (packet.size() != 48 + (c.header_digest ? 4 : 0) + padded + ((c.data_digest && length != 0) ? 4 : 0))
        fail($sformatf("transmit packet on conn %0d, opcode %02x: %0d bytes for a data segment of %0d",
                       conn, p.opcode(), packet.size(), length));
      position = 48;
      if (c.header_digest) begin
        crc = crc32c(packet, 0, 48);
        got = {packet[51], packet[50], packet[49], packet[48]};
        if (got != crc) fail($sformatf("transmit header digest %08x, expected %08x", got, crc));
        position = 52;
      end
      for (int i = 0; i < length; i++) p.data.push_back(packet[position + i]);
      for (int i = length; i < padded; i++)
        if (packet[position + i] != 8'h00) fail("transmit pad byte not zero");
      if (c.data_digest && length != 0) begin
        crc = crc32c(packet, position, padded);
        got = {packet[position + padded + 3], packet[position + padded + 2], packet[position + padded + 1],
               packet[position + padded]};
        if (got != crc) fail($sformatf("transmit data digest %08x, expected %08x", got, crc));
      end
      if (!c.enabled && !c.dead)
        fail($sformatf("PDU opcode %02x sent on conn %0d, which is not enabled", p.opcode(), conn));

      // once a task's completion is posted, its ITT comes back only in the SCSI Command of a new task
      itt = p.field(16);
      if (itt <= 255 && posted.exists(int'(itt))) begin
        if (p.header[0] == OP_SCSI_CMD) posted.delete(int'(itt));
        else miss($sformatf("opcode %02x PDU with ITT %0d left on conn %0d after completion %h of its task was posted",
                            p.header[0], itt, conn, posted[int'(itt)]));
      end

      case (p.header[0])
        OP_SCSI_CMD: tx_command(c, p);
        OP_DATA_OUT: tx_data_out(c, p);
        IMMEDIATE | OP_NOP_OUT: tx_nop_out(c, p);
        default: fail($sformatf("unexpected transmit opcode byte %02x on conn %0d", p.header[0], conn));
      endcase
      return p;
    endfunction

    function void tx_command(isoe_connection c, isoe_pdu p);
      isoe_task t;
      byte unsigned expected[48];
      bit [31:0] itt;
      string what;

      if (c.pending.size() == 0) begin
        fail($sformatf("SCSI Command on conn %0d with no command pending (ITT %h, CmdSN %0d)", c.id,
                       p.field(16), p.field(24)));
        return;
      end
      t = c.pending[0];
      what = $sformatf("SCSI Command for %s CmdSN %0d", t.name(), t.cmdsn);
      itt = p.field(16);
      if (itt > 255) fail($sformatf("%s: ITT %h is not a task tag", what, itt));
      if (by_tag.exists(int'(itt)))
        fail($sformatf("%s: ITT %0d is still in use by %s", what, itt, by_tag[int'(itt)].name()));
      if (t.tag_hint >= 0 && itt != t.tag_hint)
        fail($sformatf("%s: ITT %0d, but the pending list holds tag %0d", what, itt, t.tag_hint));
      if (!serial_le(t.cmdsn, c.max_cmdsn_seen))
        fail($sformatf("%s sent outside the window, MaxCmdSN %0d", what, c.max_cmdsn_seen));

      for (int i = 0; i < 48; i++) expected[i] = 8'h00;
      expected[0] = OP_SCSI_CMD;
      expected[1] = {(t.unsolicited_end == t.immediate_length), t.read, t.write, 2'b00, t.attr};
      put24(expected, 5, t.immediate_length[23:0]);
      put64(expected, 8, t.lun);
      put32(expected, 16, itt);
      put32(expected, 20, t.edtl);
      put32(expected, 24, t.cmdsn);
      for (int i = 0; i < 16; i++) expected[32 + i] = t.cdb[i];
      compare_header(p, expected, 48'hffff_0fff_ffff, what);
      check_expstatsn(c, p, t.statsn_floor, what);

      t.tag = int'(itt);
      t.command_sent = 1'b1;
      ended.delete(t.tag);
      by_tag[t.tag] = t;
      void'(c.pending.pop_front());
      c.sent_cmdsn = t.cmdsn + 1;
      command_pdus++;
      foreach (t.cpl_value[i]) if (t.cpl_mask[i][23:16] == 8'h00) begin
        t.cpl_value[i][23:16] = t.tag[7:0];
        t.cpl_mask[i][23:16] = 8'hff;
      end
      if (t.immediate_length != 0) begin
        check_reads(t, 0, t.immediate_length, what);
        check_data(t, p, 0, what);
        t.bytes_sent += t.immediate_length;
      end
      note($sformatf("sent %s", what));
    endfunction

    function void tx_data_out(isoe_connection c, isoe_pdu p);
      isoe_task t;
      isoe_sequence s;
      byte unsigned expected[48];
      bit [31:0] itt;
      bit [31:0] ttt;
      bit [47:0] care;
      bit [63:0] lun;
      int length;
      string what;

      itt = p.field(16);
      ttt = p.field(20);
      // A Data-Out that follows its task's completion is a miss (see tx_packet), and its data is still
      // checked against the ended task.
      if (itt <= 255 && by_tag.exists(int'(itt))) t = by_tag[int'(itt)];
      else if (itt <= 255 && ended.exists(int'(itt))) begin
        t = ended[int'(itt)];
        late_data_out_pdus++;
      end else begin
        fail($sformatf("Data-Out on conn %0d for ITT %h, which is no live task", c.id, itt));
        return;
      end
      what = $sformatf("Data-Out for %s TTT %h offset %0d", t.name(), ttt, p.field(40));
      if (t.conn != c.id) fail($sformatf("%s sent on conn %0d", what, c.id));
      if (t.login != c.login)
        fail($sformatf("%s from login %0d sent after conn %0d was enabled again", what, t.login, c.id));
      if (t.sequences.size() == 0) begin
        fail($sformatf("%s with no data solicited", what));
        return;
      end
      s = t.sequences[0];
      if (s.ttt != ttt) fail($sformatf("%s, expected TTT %h first", what, s.ttt));
      length = s.end_offset - s.next_offset;
      if (length > c.mrdsl) length = c.mrdsl;
      if (s.next_offset + length > t.sg_total())
        fail($sformatf("%s beyond the end of the SG list", what));

      for (int i = 0; i < 48; i++) expected[i] = 8'h00;
      expected[0] = OP_DATA_OUT;
      expected[1] = (s.next_offset + length == s.end_offset) ? 8'h80 : 8'h00;
      put24(expected, 5, length[23:0]);
      put32(expected, 16, itt);
      put32(expected, 20, s.ttt);
      put32(expected, 36, s.datasn);
      put32(expected, 40, s.next_offset);
      care = 48'hffff_0fff_00ff;
      compare_header(p, expected, care, what);

      // Unsolicited data names no TTT, so its LUN field is reserved and must be zero (RFC 7143, SCSI
      // Data-Out). A wrong LUN leaves the models in step, so it is a miss.
      lun = (s.ttt == RESERVED_TAG) ? 64'd0 : t.lun;
      if ({p.field(8), p.field(12)} != lun)
        miss($sformatf("%s carries LUN %h, expected %h", what, {p.field(8), p.field(12)}, lun));
      check_expstatsn(c, p, s.statsn_floor, what);
      check_reads(t, s.next_offset, length, what);
      check_data(t, p, s.next_offset, what);

      s.next_offset += length;
      s.datasn++;
      t.bytes_sent += length;
      data_out_pdus++;
      if (s.next_offset == s.end_offset) void'(t.sequences.pop_front());
    endfunction

    function void tx_nop_out(isoe_connection c, isoe_pdu p);
      byte unsigned expected[48];
      bit [31:0] cmdsn;
      string what;

      what = $sformatf("NOP-Out on conn %0d", c.id);
      if (c.nop_ttt.size() == 0) begin
        fail($sformatf("%s with no NOP-In that asked for it", what));
        return;
      end
      for (int i = 0; i < 48; i++) expected[i] = 8'h00;
      expected[0] = IMMEDIATE | OP_NOP_OUT;
      expected[1] = 8'h80;
      put64(expected, 8, c.nop_lun[0]);
      put32(expected, 16, RESERVED_TAG);
      put32(expected, 20, c.nop_ttt[0]);
      compare_header(p, expected, 48'hffff_00ff_ffff, what);
      cmdsn = p.field(24);
      if (!serial_le(c.nop_cmdsn_low[0], cmdsn) || !serial_le(cmdsn, c.next_cmdsn))
        fail($sformatf("%s CmdSN %0d outside %0d..%0d", what, cmdsn, c.nop_cmdsn_low[0], c.next_cmdsn));
      check_expstatsn(c, p, c.nop_statsn_floor[0], what);
      if (p.data.size() != 0) fail($sformatf("%s carries %0d data bytes", what, p.data.size()));
      void'(c.nop_statsn_floor.pop_front());
      void'(c.nop_ttt.pop_front());
      void'(c.nop_lun.pop_front());
      void'(c.nop_cmdsn_low.pop_front());
      nop_out_pdus++;
    endfunction

    // receive stream: a target PDU whose first beat was just accepted

    // Data-In that the engine may count in the task's bytes received, as running sums in arrival
    // order. The engine counts them in that order and stops at a disable, so an aborted task reports
    // one of these sums, and at least the sum of the last Data-In whose data reached the host.
    function void count_received(isoe_task t, int length);
      t.received_sums.push_back(((t.received_sums.size() != 0) ? t.received_sums[$] : 0) + length);
    endfunction

    // Bytes from data position "known" on were cut from the packet, so their value is not checked.
    function void predict_writes(isoe_task t, isoe_pdu p, input bit optional_write, input int known = -1);
      longint unsigned addresses[$];
      int lengths[$];
      int position;
      int offset;
      int received_through;
      if (known < 0) known = p.data.size();
      received_through = (t.received_sums.size() != 0) ? t.received_sums[$] : 0;
      offset = p.field(40);
      if (!t.pieces(offset, p.data.size(), addresses, lengths))
        fail($sformatf("bench sent Data-In past the SG list of %s", t.name()));
      position = 0;
      foreach (addresses[i]) begin
        isoe_expected_write w;
        w = new();
        w.address = addresses[i];
        w.length = lengths[i];
        for (int k = 0; k < lengths[i]; k++) begin
          w.data.push_back(p.data[position + k]);
          w.unknown.push_back(position + k >= known);
        end
        w.owner = t;
        w.received_through = received_through;
        w.optional_write = optional_write;
        w.requested = 1'b0;
        w.beats_done = 0;
        writes.push_back(w);
        if (!optional_write) t.writes_open++;
        position += lengths[i];
      end
    endfunction

    function void rx_started(isoe_pdu p);
      isoe_connection c;
      isoe_task t;
      bit [31:0] itt;

      c = conns[p.conn];
      if (!c.enabled) begin
        if (p.error == EXC_CONN_DISABLED) count_error(SOURCE_RX, EXC_CONN_DISABLED);
        return;
      end

      // The bench marks a PDU with code 12 when an earlier error has already disabled the
      // connection by the time the PDU leaves the check stage. It writes nothing and counts once.
      if (p.error == EXC_CONN_DISABLED) begin
        count_error(SOURCE_RX, EXC_CONN_DISABLED);
        return;
      end
      itt = p.field(16);
      t = null;
      if (itt <= 255 && by_tag.exists(int'(itt))) t = by_tag[int'(itt)];
      if (p.opcode() != OP_REJECT && serial_le(p.field(28) - 1, p.field(32))) begin
        c.exp_cmdsn_seen = serial_max(c.exp_cmdsn_seen, p.field(28));
        c.max_cmdsn_seen = serial_max(c.max_cmdsn_seen, p.field(32));
      end

      if (p.error != 0) begin
        rx_error(c, t, p);
        return;
      end

      // The engine may drop a PDU behind an error or still check it before the disable lands, so its
      // data may be written but its status never counts.
      if (p.after_error) begin
        if (t != null && p.opcode() == OP_DATA_IN && t.pieces(p.field(40), p.data.size(), addresses_scratch, lengths_scratch)) begin
          count_received(t, p.data.size());
          predict_writes(t, p, 1'b1);
        end
        return;
      end

      case (p.opcode())
        OP_DATA_IN: begin
          longint unsigned addresses[$];
          int lengths[$];
          if (t == null) begin
            fail("bench sent Data-In for no live task");
            return;
          end
          if (!t.pieces(p.field(40), p.data.size(), addresses, lengths)) begin
            // the SG list ends before this PDU, which starts on an entry boundary
            count_error(SOURCE_RX, EXC_SG_END);
            expect_exception(t, EXC_SG_END, 1'b1, FROM_PLACEMENT);
            t.cpl_allowed = 1'b1;
            c.dead = 1'b1;
            c.owes_sweep = 1'b1;
            return;
          end
          count_received(t, p.data.size());
          predict_writes(t, p, 1'b0);
          t.bytes_received += p.data.size();
          t.next_datasn++;
          if (p.header[1][0]) status_pdu(c, t, p);
        end
        OP_SCSI_RSP: begin
          if (t == null) begin
            fail("bench sent a SCSI Response for no live task");
            return;
          end
          status_pdu(c, t, p);
        end
        OP_R2T: begin
          isoe_sequence s;
          if (t == null) begin
            fail("bench sent an R2T for no live task");
            return;
          end
          s = new();
          s.ttt = p.field(20);
          s.next_offset = p.field(40);
          s.end_offset = p.field(40) + p.field(44);
          s.datasn = 0;
          s.statsn_floor = c.statsn_floor;
          t.sequences.push_back(s);
          t.next_r2tsn++;
        end
        OP_NOP_IN: begin
          if (p.field(20) != RESERVED_TAG) begin
            c.nop_ttt.push_back(p.field(20));
            c.nop_lun.push_back({p.field(8), p.field(12)});
            c.nop_cmdsn_low.push_back(c.sent_cmdsn);
            c.nop_statsn_floor.push_back(c.statsn_floor);
          end
        end
        default: fail($sformatf("bench sent opcode %02x without an error mark", p.opcode()));
      endcase
    endfunction

    function void status_pdu(isoe_connection c, isoe_task t, isoe_pdu p);
      bit [7:0] flags;
      int response;
      bit [31:0] bytes;
      bit [127:0] mask;
      flags = p.header[1];
      response = (p.opcode() == OP_SCSI_RSP) ? p.header[2] : 0;
      bytes = t.read ? t.bytes_received : 0;
      // Data-Out of a write can still leave after its status arrives, so the bytes sent are checked
      // when the completion is offered (completion_offered).
      mask = '1;
      if (t.write) mask[127:96] = '0;
      t.cpl_value.delete();
      t.cpl_mask.delete();
      t.cpl_kind.delete();
      t.cpl_source.delete();
      expect_completion(t, cpl_word(t, KIND_STATUS, response, p.header[3], 0, flags[2], flags[1], p.field(44), bytes),
                        mask, KIND_STATUS, FROM_PLACEMENT);
      t.status_seen = 1'b1;
      t.bytes_at_status = t.bytes_sent;
      t.status_statsn = p.field(24);
      placement_order.push_back(t.host_id);
      c.exp_statsn++;
    endfunction

    function void rx_error(isoe_connection c, isoe_task t, isoe_pdu p);
      note($sformatf("injected error %0d on conn %0d, opcode %02x", p.error, c.id, p.header[0]));
      count_error(SOURCE_RX, p.error);
      c.dead = 1'b1;
      c.owes_sweep = 1'b1;
      // a Reject names the task in the header that it carries
      if (p.error == EXC_REJECT_PDU && p.data.size() >= 20) begin
        bit [31:0] rejected_itt;
        rejected_itt = {p.data[16], p.data[17], p.data[18], p.data[19]};
        if (rejected_itt <= 255 && by_tag.exists(int'(rejected_itt))) t = by_tag[int'(rejected_itt)];
      end
      if (t == null) return;
      case (p.error)
        EXC_HEADER_DIGEST, EXC_REJECT_PDU: begin
          // Neither a header that failed its digest nor a Reject names the task in a trusted field,
          // so the engine may leave the task to the sweep.
          expect_exception(t, p.error, 1'b0, FROM_PLACEMENT);
          t.cpl_allowed = 1'b1;
        end
        EXC_DATA_DIGEST: begin
          // only a Data-In segment goes to the host, sense data does not
          if (p.opcode() == OP_DATA_IN) begin
            count_received(t, p.data.size());
            predict_writes(t, p, 1'b0, p.trim > 0 ? p.data.size() - p.trim : p.data.size());
            t.bytes_received += p.data.size();
          end
          expect_exception(t, p.error, 1'b1, FROM_PLACEMENT);
        end
        EXC_DATASN: begin
          predict_writes(t, p, 1'b1);
          expect_exception(t, p.error, 1'b1, FROM_PLACEMENT);
          t.cpl_allowed = 1'b1;
        end
        default: begin
          expect_exception(t, p.error, 1'b1, FROM_PLACEMENT);
          t.cpl_allowed = 1'b1;
        end
      endcase
    endfunction

    // the PDU's last beat was accepted, so its digests are known
    function void rx_finished(isoe_pdu p);
      isoe_task t;
      bit [31:0] itt;
      itt = p.field(16);
      if (!conns[p.conn].enabled && !conns[p.conn].dead) return;
      if (itt <= 255 && by_tag.exists(int'(itt))) begin
        t = by_tag[int'(itt)];
        if (t.status_seen || p.error == EXC_DATA_DIGEST) t.cpl_allowed = 1'b1;
      end
    endfunction

    // host writes

    // The request and the data beats of a host write are separate streams, each in request order,
    // so a beat may be taken before its request.
    function void write_request(longint unsigned address, int length);
      isoe_expected_write w;
      int index;
      index = 0;
      while (index < writes.size() && writes[index].requested) index++;
      while (index < writes.size() && writes[index].optional_write && writes[index].beats_done == 0 &&
             (writes[index].address != address || writes[index].length != length))
        writes.delete(index);
      if (index >= writes.size()) begin
        fail($sformatf("host write to %h of %0d bytes not predicted", address, length));
        return;
      end
      w = writes[index];
      if (w.address != address || w.length != length)
        fail($sformatf("host write to %h of %0d bytes, expected %h of %0d bytes for %s", address, length,
                       w.address, w.length, w.owner.name()));
      w.requested = 1'b1;
      if (w.received_through > w.owner.received_floor) w.owner.received_floor = w.received_through;
      write_retire();
    endfunction

    function void write_beat(bit [127:0] data, bit last);
      isoe_expected_write w;
      int index;
      int beats;
      index = 0;
      while (index < writes.size() && writes[index].beats_done == (writes[index].length + 15) / 16) index++;
      if (index >= writes.size()) begin
        fail("host write data beat with no write predicted");
        return;
      end
      w = writes[index];
      beats = (w.length + 15) / 16;
      for (int i = 0; i < 16; i++) begin
        int position;
        position = 16 * w.beats_done + i;
        if (position < w.length && w.unknown[position]) w.data[position] = data[8 * i +: 8];
        else if (position < w.length && data[8 * i +: 8] != w.data[position])
          fail($sformatf("host write to %h byte %0d is %02x, expected %02x for %s", w.address, position,
                         data[8 * i +: 8], w.data[position], w.owner.name()));
      end
      w.beats_done++;
      write_beats++;
      if (w.received_through > w.owner.received_floor) w.owner.received_floor = w.received_through;
      if (last != (w.beats_done == beats))
        fail($sformatf("host write to %h of %0d bytes: last flag %0d on beat %0d", w.address, w.length, last,
                       w.beats_done));
      write_retire();
    endfunction

    // a write is done once its request and all its beats were taken
    function void write_retire();
      while (writes.size() != 0 && writes[0].requested && writes[0].beats_done == (writes[0].length + 15) / 16) begin
        isoe_expected_write w;
        w = writes.pop_front();
        for (int i = 0; i < w.length; i++) memory.write(w.address + longint'(i), w.data[i]);
        w.owner.bytes_written += w.length;
        if (!w.optional_write) w.owner.writes_open--;
      end
    endfunction

    // completions

    // A completion is first offered on cpl_ before it is taken. By then every host read of a write
    // task has returned its last beat, and no new read may follow.
    function void completion_offered(bit [127:0] word);
      isoe_task t;
      if (word[31:30] != KIND_REJECTED) posted[int'(word[23:16])] = word;
      if (!by_host.exists(int'(word[15:0]))) return;
      t = by_host[int'(word[15:0])];
      t.cpl_offered = 1'b1;
      if (t.write && t.status_seen && word[31:30] == KIND_STATUS && word[127:96] != t.bytes_sent)
        miss($sformatf("status completion %h of %s carries %0d bytes sent, but %0d bytes of its data left on tcp_tx_",
                       word, t.name(), word[127:96], t.bytes_sent));
      foreach (reads_out[i])
        if (reads_out[i].owner == t) begin
          fail($sformatf("completion %h offered for %s with its host read of %h, %0d bytes, not returned", word,
                         t.name(), reads_out[i].address, reads_out[i].length));
          break;
        end
    endfunction

    // An aborted completion has no residual, flags, status or response, and it carries the bytes
    // received or sent once the SCSI Command has left. The sweep waits for the transmit side to be
    // idle, so every Data-Out of the task has left and been added by then. A read must carry exactly
    // the bytes written to the host, because a Data-In dropped for a disabled connection adds nothing
    // even when it was taken before the disable.
    function void check_aborted(isoe_task t, bit [127:0] word);
      bit [31:0] bytes;
      bit allowed;
      string sums;
      bytes = word[127:96];
      if (word[95:56] != '0 || word[47:32] != '0)
        fail($sformatf("aborted completion %h of %s has residual, flag, status or response bits set", word, t.name()));
      if (!t.command_sent || !(t.read || t.write)) allowed = bytes == 0;
      else if (t.write) allowed = bytes == t.bytes_sent;
      else begin
        allowed = bytes == 0 && t.received_floor == 0;
        foreach (t.received_sums[i]) allowed |= bytes == t.received_sums[i] && bytes >= t.received_floor;
        allowed &= bytes == t.bytes_written;
      end
      if (allowed) return;
      sums = "";
      foreach (t.received_sums[i]) sums = {sums, $sformatf(" %0d", t.received_sums[i])};
      fail($sformatf("aborted completion %h of %s carries %0d bytes; sent %0d, received sums%s from %0d, written to the host %0d",
                     word, t.name(), bytes, t.bytes_sent, sums, t.received_floor, t.bytes_written));
    endfunction

    function void completion(bit [127:0] word);
      isoe_task t;
      int host_id;
      int kind;
      int match;
      int position;
      host_id = word[15:0];
      kind = word[31:30];
      completions++;
      if (!by_host.exists(host_id)) begin
        for (int i = finished.size() - 1; i >= 0; i--)
          if (finished[i].host_id == host_id) begin
            fail($sformatf("completion %h for %s, which has already ended", word, finished[i].name()));
            return;
          end
        fail($sformatf("completion %h for host_id %0d, which has no live command", word, host_id));
        return;
      end
      t = by_host[host_id];
      if (kind == KIND_ABORTED && word[29:24] != t.conn)
        fail($sformatf("the sweep of conn %0d aborted live task host_id %0d of conn %0d on tag %0d: completion %h",
                       word[29:24], t.host_id, t.conn, word[23:16], word));
      match = -1;
      foreach (t.cpl_value[i])
        if (match < 0 && ((word ^ t.cpl_value[i]) & t.cpl_mask[i]) == 0) match = i;
      if (match < 0 && t.cpl_value.size() == 0) begin
        fail($sformatf("completion %h for %s, which is owed none yet", word, t.name()));
        return;
      end
      if (match < 0) begin
        string options;
        options = "";
        foreach (t.cpl_value[i]) options = {options, $sformatf(" %h/%h", t.cpl_value[i], t.cpl_mask[i])};
        fail($sformatf("completion %h for %s, expected one of:%s", word, t.name(), options));
        return;
      end
      if (t.cpl_kind[match] == KIND_ABORTED) check_aborted(t, word);
      if (t.cpl_kind[match] != KIND_ABORTED && !t.cpl_allowed)
        fail($sformatf("completion %h for %s before its PDU was received", word, t.name()));
      if (t.writes_open != 0)
        fail($sformatf("completion %h for %s with %0d host writes still open", word, t.name(), t.writes_open));

      // Placement posts in PDU order. An earlier entry may only be missing when its connection was
      // disabled, because placement then discards it and the sweep ends its task.
      position = -1;
      foreach (placement_order[i]) if (position < 0 && placement_order[i] == host_id) position = i;
      if (position >= 0 && t.cpl_source[match] == FROM_PLACEMENT)
        for (int i = 0; i < position; i++) begin
          isoe_task earlier;
          earlier = by_host.exists(placement_order[i]) ? by_host[placement_order[i]] : null;
          if (earlier != null && conns[earlier.conn].enabled && !conns[earlier.conn].dead) begin
            fail($sformatf("completion %h for %s overtook the placement completion of %s", word, t.name(),
                           earlier.name()));
            break;
          end
        end
      if (position >= 0) placement_order.delete(position);
      if (kind == KIND_STATUS) conns[t.conn].statsn_floor = serial_max(conns[t.conn].statsn_floor, t.status_statsn + 1);

      // an aborted task whose command was never sent shows its tag here for the first time
      if (t.tag < 0 && kind != KIND_REJECTED && by_tag.exists(int'(word[23:16])))
        fail($sformatf("completion %h gives %s the tag of live %s", word, t.name(), by_tag[int'(word[23:16])].name()));
      retire(t);
      t.completed = 1'b1;
      t.ended_kind = kind;
      finished.push_back(t);
      if ((kind == KIND_STATUS || kind == KIND_EXCEPTION) && t.tag >= 0) ended[t.tag] = t;
      note($sformatf("completion %h", word));
    endfunction

    function void retire(isoe_task t);
      isoe_connection c;
      c = conns[t.conn];
      by_host.delete(t.host_id);
      if (t.tag >= 0 && by_tag.exists(t.tag) && by_tag[t.tag] == t) by_tag.delete(t.tag);
      for (int i = c.pending.size() - 1; i >= 0; i--) if (c.pending[i] == t) c.pending.delete(i);
      for (int i = writes.size() - 1; i >= 0; i--) if (writes[i].owner == t) begin
        if (!writes[i].optional_write) fail($sformatf("%s completed before host write to %h", t.name(), writes[i].address));
        if (!writes[i].requested && writes[i].beats_done == 0) writes.delete(i);
      end
    endfunction

    // sweep of a disabled connection
    function void sweep_started(int conn);
      foreach (by_host[id]) begin
        isoe_task t;
        t = by_host[id];
        if (t.conn == conn && !t.rejected && !t.exception_mandatory) begin
          expect_completion(t, cpl_word(t, KIND_ABORTED, 0, 0, EXC_CONN_DISABLED, 0, 0, 0, 0), error_mask(t.tag >= 0),
                            KIND_ABORTED, FROM_SWEEP);
          // writes of a dropped PDU are no longer owed
          foreach (writes[i]) if (writes[i].owner == t && !writes[i].optional_write) begin
            writes[i].optional_write = 1'b1;
            t.writes_open--;
          end
        end
      end
    endfunction

    function void sweep_done(int conn);
      isoe_connection c;
      c = conns[conn];
      foreach (by_host[id])
        if (by_host[id].conn == conn && !by_host[id].rejected)
          fail($sformatf("sweep of conn %0d ended with %s still live", conn, by_host[id].name()));
      c.owes_sweep = 1'b0;
      c.pending.delete();
      c.nop_ttt.delete();
      c.nop_lun.delete();
      c.nop_cmdsn_low.delete();
      c.nop_statsn_floor.delete();
    endfunction

    // nothing owed on any port
    function bit idle();
      if (by_host.size() != 0 || reads.size() != 0 || reads_out.size() != 0) return 1'b0;
      foreach (writes[i]) if (!writes[i].optional_write || writes[i].requested || writes[i].beats_done != 0) return 1'b0;
      for (int i = 0; i < 64; i++) if (conns[i].enabled && conns[i].nop_ttt.size() != 0) return 1'b0;
      return 1'b1;
    endfunction

    function string owed();
      string text;
      text = $sformatf("%0d live tasks, %0d unused host reads, %0d host writes owed", by_host.size(), reads.size(),
                       writes.size());
      foreach (by_host[id]) begin
        isoe_task t;
        t = by_host[id];
        text = {text, $sformatf("; %s sent %0d seq %0d status %0d open %0d", t.name(), t.command_sent,
                                t.sequences.size(), t.status_seen, t.writes_open)};
        if (text.len() > 600) break;
      end
      for (int i = 0; i < 64; i++)
        if (conns[i].enabled && conns[i].nop_ttt.size() != 0)
          text = {text, $sformatf("; %0d NOP-Out owed on conn %0d", conns[i].nop_ttt.size(), i)};
      return text;
    endfunction
  endclass

endpackage

// iSCSI target model that answers the engine from the TOE side
package isoe_target_pkg;
  import isoe_model::*;

  class isoe_target_task;
    int conn;
    bit [31:0] itt;
    bit read;
    bit write;
    bit [63:0] lun;
    int edtl;
    int received;
    int data_outs;
    int solicit_next;
    int skipped;
    bit [31:0] r2tsn;
    bit done;
  endclass

  class isoe_target_conn;
    bit open;
    bit silent;
    bit hold_window;
    int window;
    bit [31:0] statsn;
    bit [31:0] exp_cmdsn;
    bit [31:0] max_cmdsn;
    int r2t_burst;
    bit r2t_all_at_once;
    int data_in_min;
    int data_in_max;
    int status_in_data_percent;
    int residual_percent;
    int sense_percent;
    int inject_code;
    int inject_skip;
    bit keep_open_on_error;
    bit errored;
    int status_after;
    int solicit_from;

    function new();
      open = 1'b0;
      silent = 1'b0;
      hold_window = 1'b0;
      window = 64;
      r2t_burst = 1 << 24;
      r2t_all_at_once = 1'b1;
      data_in_min = 8192;
      data_in_max = 8192;
      status_in_data_percent = 0;
      residual_percent = 0;
      sense_percent = 0;
      inject_code = 0;
      inject_skip = 0;
      keep_open_on_error = 1'b0;
      errored = 1'b0;
      status_after = 0;
      solicit_from = 0;
    endfunction
  endclass

  class isoe_target;
    isoe_model model;
    isoe_random random;
    isoe_target_conn conns[64];
    isoe_target_task tasks[int];
    isoe_pdu out[$];
    isoe_pdu held[$];
    isoe_pdu r2ts[bit [31:0]];
    bit hold;
    bit [31:0] next_ttt;
    int commands_seen;

    function new(isoe_model scoreboard, isoe_random source);
      model = scoreboard;
      random = source;
      for (int i = 0; i < 64; i++) conns[i] = new();
      hold = 1'b0;
      next_ttt = 32'h0001_0000;
      commands_seen = 0;
    endfunction

    // login state of one connection, from the values the engine was given
    function void login(int conn);
      isoe_target_conn c;
      c = conns[conn];
      c.open = 1'b1;
      c.statsn = model.conns[conn].first_statsn;
      c.exp_cmdsn = model.conns[conn].first_exp_cmdsn;
      c.max_cmdsn = model.conns[conn].first_max_cmdsn;
      c.window = int'(c.max_cmdsn - c.exp_cmdsn) + 1;
      c.inject_code = 0;
      c.errored = 1'b0;
      c.status_after = 0;
      foreach (tasks[key]) if (tasks[key].conn == conn) tasks.delete(key);
    endfunction

    function void close(int conn);
      conns[conn].open = 1'b0;
    endfunction

    // a core reset closes every connection and drops what was queued
    function void reset_all();
      for (int i = 0; i < 64; i++) conns[i].open = 1'b0;
      tasks.delete();
      out.delete();
      held.delete();
      hold = 1'b0;
    endfunction

    function void release_held();
      hold = 1'b0;
      while (held.size() != 0) out.push_back(held.pop_front());
    endfunction

    function bit quiet();
      return out.size() == 0 && held.size() == 0;
    endfunction

    // header stamping

    function isoe_pdu new_pdu(int conn, byte unsigned opcode, bit [31:0] itt);
      isoe_pdu p;
      isoe_target_conn c;
      c = conns[conn];
      p = new();
      p.conn = conn;
      p.header[0] = opcode;
      p.header[1] = 8'h80;
      p.set(16, itt);
      if (!c.hold_window) c.max_cmdsn = c.exp_cmdsn + c.window - 1;
      p.set(28, c.exp_cmdsn);
      p.set(32, c.max_cmdsn);
      return p;
    endfunction

    function void set_length(isoe_pdu p, int length);
      p.header[5] = length[23:16];
      p.header[6] = length[15:8];
      p.header[7] = length[7:0];
    endfunction

    function void set_data(isoe_pdu p, int length);
      for (int i = 0; i < length; i++) p.data.push_back(byte'(random.next()));
      set_length(p, p.data.size());
    endfunction

    function bit take_injection(int conn, int code);
      isoe_target_conn c;
      c = conns[conn];
      if (c.inject_code != code) return 1'b0;
      if (c.inject_skip > 0) begin
        c.inject_skip--;
        return 1'b0;
      end
      c.inject_code = 0;
      return 1'b1;
    endfunction

    // A target that keeps sending after a bad PDU marks what follows, which the engine may drop.
    function void emit(isoe_pdu p);
      isoe_target_conn c;
      c = conns[p.conn];
      if (!c.open) return;
      if (c.errored) p.after_error = 1'b1;
      if (p.error != 0) begin
        if (c.keep_open_on_error) c.errored = 1'b1;
        else c.open = 1'b0;
      end
      if (hold) held.push_back(p);
      else out.push_back(p);
    endfunction

    // PDUs the test asks for

    function void ping(int conn, bit [31:0] ttt, bit [63:0] lun);
      isoe_pdu p;
      p = new_pdu(conn, OP_NOP_IN, RESERVED_TAG);
      p.set(8, lun[63:32]);
      p.set(12, lun[31:0]);
      p.set(20, ttt);
      p.set(24, conns[conn].statsn);
      apply_header_injections(p);
      emit(p);
    endfunction

    function void set_window(int conn, bit [31:0] max_cmdsn, bit announce);
      conns[conn].hold_window = 1'b1;
      conns[conn].max_cmdsn = max_cmdsn;
      if (announce) ping(conn, RESERVED_TAG, 64'd0);
    endfunction

    function void open_window(int conn, int window);
      conns[conn].hold_window = 1'b0;
      conns[conn].window = window;
      ping(conn, RESERVED_TAG, 64'd0);
    endfunction

    function void apply_header_injections(isoe_pdu p);
      if (take_injection(p.conn, EXC_HEADER_DIGEST)) begin
        p.header_digest_bad = 1'b1;
        p.error = EXC_HEADER_DIGEST;
      end
    endfunction

    // reaction to every PDU the engine sent

    function void on_transmit(isoe_pdu p);
      isoe_target_conn c;
      c = conns[p.conn];
      if (!c.open) return;
      case (p.header[0])
        OP_SCSI_CMD: on_command(p);
        OP_DATA_OUT: on_data_out(p);
        default: ;
      endcase
    endfunction

    function void on_command(isoe_pdu p);
      isoe_target_task t;
      isoe_target_conn c;
      isoe_connection settings;
      int unsolicited;

      c = conns[p.conn];
      settings = model.conns[p.conn];
      commands_seen++;
      c.exp_cmdsn = p.field(24) + 1;
      t = new();
      t.conn = p.conn;
      t.itt = p.field(16);
      t.read = p.header[1][6];
      t.write = p.header[1][5];
      t.lun = {p.field(8), p.field(12)};
      t.edtl = p.field(20);
      t.received = p.data.size();
      t.r2tsn = 0;
      t.done = 1'b0;
      unsolicited = p.data.size();
      if (t.write && !settings.initial_r2t) unsolicited = (t.edtl < settings.first_burst) ? t.edtl : settings.first_burst;
      t.solicit_next = unsolicited;
      t.skipped = 0;

      // the bytes below solicit_from are never asked for, and the status reports them as a residual
      if (t.write && c.solicit_from > t.solicit_next && c.solicit_from < t.edtl) begin
        t.skipped = c.solicit_from - t.solicit_next;
        t.solicit_next = c.solicit_from;
      end
      tasks[int'(t.itt)] = t;
      if (c.silent) return;
      if (take_injection(p.conn, EXC_REJECT_PDU)) begin
        send_reject(p);
        return;
      end

      if (t.read) send_read_data(t);
      else if (t.write) begin
        if (t.received >= t.edtl) send_response(t, 8'h00);
        else solicit(t);
      end else send_response(t, 8'h00);
    endfunction

    function void on_data_out(isoe_pdu p);
      isoe_target_task t;
      bit [31:0] itt;
      itt = p.field(16);
      if (!tasks.exists(int'(itt))) return;
      t = tasks[int'(itt)];
      if (t.done || conns[t.conn].silent) return;
      t.received += p.data.size();
      t.data_outs++;
      if (conns[t.conn].status_after != 0 && t.data_outs == conns[t.conn].status_after) send_check_condition(t);
      else if (t.received + t.skipped >= t.edtl) send_response(t, t.skipped);
      else if (p.header[1][7] && p.field(20) != RESERVED_TAG && !conns[t.conn].r2t_all_at_once) solicit(t);
    endfunction

    // R2Ts for the data not yet asked for: all of it, or one burst
    function void solicit(isoe_target_task t);
      isoe_target_conn c;
      int burst;
      c = conns[t.conn];
      burst = model.conns[t.conn].max_burst;
      if (c.r2t_burst < burst) burst = c.r2t_burst;
      while (t.solicit_next < t.edtl) begin
        isoe_pdu p;
        int length;
        length = t.edtl - t.solicit_next;
        if (length > burst) length = burst;
        p = new_pdu(t.conn, OP_R2T, t.itt);
        p.set(8, t.lun[63:32]);
        p.set(12, t.lun[31:0]);
        p.set(20, next_ttt);
        next_ttt++;
        p.set(24, c.statsn);
        p.set(36, t.r2tsn);
        p.set(40, t.solicit_next);
        p.set(44, length);
        if (take_injection(t.conn, EXC_R2TSN)) begin
          p.set(36, t.r2tsn + 1);
          p.error = EXC_R2TSN;
        end else if (take_injection(t.conn, EXC_RANGE)) begin
          p.set(44, t.edtl - t.solicit_next + 256);
          p.error = EXC_RANGE;
        end
        apply_header_injections(p);
        if (p.error == 0) r2ts[p.field(20)] = p;
        t.r2tsn++;
        t.solicit_next += length;
        emit(p);
        if (!c.r2t_all_at_once) break;
      end
    endfunction

    function void send_read_data(isoe_target_task t);
      isoe_target_conn c;
      int total;
      int offset;
      int burst_used;
      bit [31:0] datasn;
      bit status_in_data;
      bit residual;
      c = conns[t.conn];
      total = t.edtl;
      residual = random.chance(c.residual_percent) && t.edtl > 1;
      if (residual) total = random.range(1, t.edtl - 1);
      status_in_data = total != 0 && random.chance(c.status_in_data_percent);
      offset = 0;
      datasn = 0;
      burst_used = 0;
      while (offset < total && conns[t.conn].open) begin
        isoe_pdu p;
        int length;
        bit last;
        length = random.range(c.data_in_min, c.data_in_max);
        if (length > total - offset) length = total - offset;
        last = offset + length == total;
        p = new_pdu(t.conn, OP_DATA_IN, t.itt);
        p.set(20, RESERVED_TAG);
        p.set(36, datasn);
        p.set(40, offset);
        set_data(p, length);
        burst_used += length;
        p.header[1] = (last || burst_used >= model.conns[t.conn].max_burst) ? 8'h80 : 8'h00;
        if (burst_used >= model.conns[t.conn].max_burst) burst_used = 0;
        if (last && status_in_data) begin
          p.header[1] |= 8'h01;
          if (residual) begin
            p.header[1] |= 8'h02;
            p.set(44, t.edtl - total);
          end
          p.header[3] = 8'h00;
          p.set(24, c.statsn);
          c.statsn++;
        end
        apply_data_in_injections(t, p, total);
        emit(p);
        // the host's SG list ends before this PDU, so the connection goes quiet after it
        if (take_injection(t.conn, EXC_SG_END)) conns[t.conn].open = 1'b0;
        offset += length;
        datasn++;
      end
      if (!status_in_data) send_response(t, residual ? t.edtl - total : 0);
      t.done = 1'b1;
    endfunction

    function void apply_data_in_injections(isoe_target_task t, isoe_pdu p, int total);
      if (take_injection(t.conn, EXC_DATA_DIGEST)) begin
        p.data_digest_bad = 1'b1;
        p.error = EXC_DATA_DIGEST;
      end else if (take_injection(t.conn, EXC_DATASN)) begin
        p.set(36, p.field(36) + 1);
        p.error = EXC_DATASN;
      end else if (take_injection(t.conn, EXC_RANGE)) begin
        // in sequence, but eight bytes past the expected length
        set_data(p, 8);
        set_length(p, p.data.size());
        p.error = EXC_RANGE;
      end else if (take_injection(t.conn, INJECT_LONG)) begin
        p.trim = -16;
        p.error = EXC_DATA_DIGEST;
      end else if (take_injection(t.conn, INJECT_CUT_BYTE)) begin
        p.trim = 1;
        p.error = EXC_DATA_DIGEST;
      end else if (take_injection(t.conn, INJECT_CUT_BEAT)) begin
        p.trim = 20;
        p.error = EXC_DATA_DIGEST;
      end else if (take_injection(t.conn, EXC_OPCODE)) begin
        p.header[0] = 8'h2a;
        p.error = EXC_OPCODE;
      end else if (take_injection(t.conn, EXC_AHS)) begin
        p.header[4] = 8'd1;
        for (int i = 0; i < 4; i++) p.ahs.push_back(byte'(random.next()));
        p.error = EXC_AHS;
      end else if (take_injection(t.conn, EXC_ITT)) begin
        int tag;
        tag = 0;
        while (model.by_tag.exists(tag) || tasks.exists(tag)) tag++;
        p.set(16, tag);
        p.error = EXC_ITT;
      end
      apply_header_injections(p);
    endfunction

    // Reject carrying the header of the refused PDU
    function void send_reject(isoe_pdu refused);
      isoe_pdu p;
      isoe_target_conn c;
      c = conns[refused.conn];
      p = new_pdu(refused.conn, OP_REJECT, RESERVED_TAG);
      p.header[2] = 8'h09;
      p.set(24, c.statsn);
      c.statsn++;
      for (int i = 0; i < 48; i++) p.data.push_back(refused.header[i]);
      set_length(p, 48);
      p.error = EXC_REJECT_PDU;
      emit(p);
    endfunction

    // CHECK CONDITION with a SenseLength field and 18 bytes of fixed-format sense data
    function void add_sense(isoe_pdu p);
      p.header[3] = 8'h02;
      p.data.delete();
      p.data.push_back(8'h00);
      p.data.push_back(8'd18);
      p.data.push_back(8'h70);
      for (int i = 1; i < 18; i++) p.data.push_back(byte'(random.next()));
      set_length(p, p.data.size());
    endfunction

    // CHECK CONDITION before all the data has arrived, with the rest as an underflow residual
    function void send_check_condition(isoe_target_task t);
      isoe_pdu p;
      isoe_target_conn c;
      c = conns[t.conn];
      p = new_pdu(t.conn, OP_SCSI_RSP, t.itt);
      p.header[1] |= 8'h02;
      p.set(44, t.edtl - t.received);
      p.set(24, c.statsn);
      c.statsn++;
      add_sense(p);
      t.done = 1'b1;
      emit(p);
    endfunction

    // SCSI Response with an underflow residual
    function void send_response(isoe_target_task t, int residual);
      isoe_pdu p;
      isoe_target_conn c;
      c = conns[t.conn];
      p = new_pdu(t.conn, OP_SCSI_RSP, t.itt);
      if (residual != 0) begin
        p.header[1] |= 8'h02;
        p.set(44, residual);
      end
      p.header[2] = 8'h00;
      p.header[3] = 8'h00;
      p.set(24, c.statsn);
      c.statsn++;
      if (c.sense_percent != 0 && random.chance(c.sense_percent)) add_sense(p);
      if (take_injection(t.conn, INJECT_SENSE_DIGEST)) begin
        add_sense(p);
        p.data_digest_bad = 1'b1;
        p.error = EXC_DATA_DIGEST;
      end else if (take_injection(t.conn, EXC_STATSN)) begin
        p.set(24, c.statsn + 5);
        p.error = EXC_STATSN;
      end
      apply_header_injections(p);
      t.done = 1'b1;
      emit(p);
    endfunction
  endclass

endpackage

// Unit testbench for isoe_apb_regs with behavioural DAU groups, sweep and command-manager partners
module isoe_apb_regs_tb;
  import isoe_pkg::*;

  import "DPI-C" function void exit(input int status);

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst = 1'b1;
  logic prst = 1'b1;

  // core 0.943 ns, APB 5.0 ns, never in phase; a slow core clock is used for the reset runs too
  realtime clock_half_period = 0.4715;

  always #(clock_half_period) clk = ~clk;
  always #2.5 pclk = ~pclk;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  logic [63:0] conn_enable;
  logic conn_disable_valid = 1'b0;
  logic [5:0] conn_disable_conn = '0;
  logic exc_event_valid_rx = 1'b0;
  logic [7:0] exc_event_code_rx = '0;
  logic exc_event_valid_tx = 1'b0;
  logic [7:0] exc_event_code_tx = '0;
  logic exc_event_valid_cmd = 1'b0;
  logic [7:0] exc_event_code_cmd = '0;
  logic sweep_req;
  logic [5:0] sweep_conn;
  logic sweep_busy = 1'b0;
  logic cmd_busy = 1'b0;

  logic [3:0] win_req_op;
  logic [7:0] win_req_addr;
  logic [255:0] win_req_data;
  logic [255:0] win_req_mask;
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [3:0] rsp_valid;
  logic [255:0] rsp_data [4];

  isoe_apb_regs dut (
    .clk(clk),
    .rst(rst),
    .pclk(pclk),
    .prst(prst),
    .scan_en(1'b0),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .conn_enable(conn_enable),
    .conn_disable_valid(conn_disable_valid),
    .conn_disable_conn(conn_disable_conn),
    .exc_event_valid_rx(exc_event_valid_rx),
    .exc_event_code_rx(exc_event_code_rx),
    .exc_event_valid_tx(exc_event_valid_tx),
    .exc_event_code_tx(exc_event_code_tx),
    .exc_event_valid_cmd(exc_event_valid_cmd),
    .exc_event_code_cmd(exc_event_code_cmd),
    .sweep_req(sweep_req),
    .sweep_conn(sweep_conn),
    .sweep_busy(sweep_busy),
    .cmd_busy(cmd_busy),
    .win_req_op(win_req_op),
    .win_req_addr(win_req_addr),
    .win_req_data(win_req_data),
    .win_req_mask(win_req_mask),
    .d_req_valid(req_valid[0]),
    .d_req_ready(req_ready[0]),
    .d_rsp_valid(rsp_valid[0]),
    .d_rsp_data(rsp_data[0]),
    .c_req_valid(req_valid[1]),
    .c_req_ready(req_ready[1]),
    .c_rsp_valid(rsp_valid[1]),
    .c_rsp_data(rsp_data[1]),
    .r_req_valid(req_valid[2]),
    .r_req_ready(req_ready[2]),
    .r_rsp_valid(rsp_valid[2]),
    .r_rsp_data(rsp_data[2][127:0]),
    .s_req_valid(req_valid[3]),
    .s_req_ready(req_ready[3]),
    .s_rsp_valid(rsp_valid[3]),
    .s_rsp_data(rsp_data[3][127:0])
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] CONN_ENABLE_LO = 12'h010;
  localparam logic [11:0] CONN_ENABLE_HI = 12'h014;
  localparam logic [11:0] CONN_CTRL = 12'h018;
  localparam logic [11:0] SWEEP = 12'h01c;
  localparam logic [11:0] ERR_RX = 12'h020;
  localparam logic [11:0] ERR_TX = 12'h024;
  localparam logic [11:0] ERR_CMD = 12'h028;
  localparam logic [11:0] WIN_CMD = 12'h040;
  localparam logic [11:0] WIN_STATUS = 12'h044;
  localparam logic [11:0] WIN_DATA = 12'h080;
  localparam logic [11:0] WIN_MASK = 12'h0a0;

  // DAU groups: one row store per table, fixed five-cycle answer
  localparam int ROWS [4] = '{256, 64, 64, 256};
  localparam int WIDTH [4] = '{256, 256, 128, 128};

  logic [255:0] store [4][256];
  int stall [4] = '{0, 0, 0, 0};
  int requests [4] = '{0, 0, 0, 0};
  logic [255:0] answer [4][$];
  int answer_cycle [4][$];
  int cycle = 0;
  logic [3:0] held_valid = '0;
  logic [3:0] rsp_valid_next;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [3:0] held_op;
    logic [7:0] held_addr;
    logic [255:0] held_data;
    logic [255:0] held_mask;

    assign req_ready[g] = (stall[g] == 0) && !rst;

    always @(posedge clk) begin
      if (rst) begin
        answer[g].delete();
        answer_cycle[g].delete();
        held_valid[g] <= 1'b0;
      end else begin
        // a request must stay steady until taken
        if (held_valid[g]) begin
          check(req_valid[g], $sformatf("group %0d dropped a request", g));
          check(win_req_op == held_op && win_req_addr == held_addr && win_req_data == held_data
                && win_req_mask == held_mask, $sformatf("group %0d request changed before it was taken", g));
        end
        held_valid[g] <= req_valid[g] && !req_ready[g];
        held_op <= win_req_op;
        held_addr <= win_req_addr;
        held_data <= win_req_data;
        held_mask <= win_req_mask;

        if (req_valid[g] && req_ready[g]) begin
          logic [255:0] row;
          logic [255:0] mask;
          requests[g]++;
          check(int'(win_req_addr) < ROWS[g], $sformatf("group %0d row %0d out of range", g, win_req_addr));
          row = store[g][win_req_addr];
          answer[g].push_back(row);
          answer_cycle[g].push_back(cycle + 5);
          if (win_req_op == DAU_WRITE) begin
            mask = (g == 3) ? {256{1'b1}} : win_req_mask;
            if (WIDTH[g] == 128) begin
              mask[255:128] = '0;
            end
            store[g][win_req_addr] <= (row & ~mask) | (win_req_data & mask);
          end else begin
            check(win_req_op == DAU_READ, $sformatf("group %0d unexpected op %0d", g, win_req_op));
          end
        end
      end
    end

    // responses change at the falling edge
    always @(negedge clk) begin
      rsp_valid[g] <= 1'b0;
      rsp_data[g] <= {8{32'hdead_beef}};
      if (answer[g].size() > 0 && answer_cycle[g][0] == cycle) begin
        rsp_valid[g] <= 1'b1;
        rsp_data[g] <= (WIDTH[g] == 128) ? {128'hbad0_bad0_bad0_bad0_bad0_bad0_bad0_bad0, answer[g][0][127:0]}
                                         : answer[g][0];
        void'(answer[g].pop_front());
        void'(answer_cycle[g].pop_front());
      end
    end
  end

  // sweep partner
  int sweep_length = 4;
  int sweeps = 0;
  int sweep_left = 0;

  always @(posedge clk) begin
    if (sweep_req) begin
      check(!cmd_busy, "sweep started while the command manager was busy");
      sweeps++;
      sweep_left = sweep_length;
    end
  end

  always @(negedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b0;
      sweep_left = 0;
    end else if (sweep_left > 0) begin
      sweep_busy <= 1'b1;
      sweep_left--;
    end else begin
      sweep_busy <= 1'b0;
    end
  end

  // APB master, driven at the falling edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit now = 1'b0);
    int waited;
    if (!now) begin
      @(negedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        check(0, $sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    check(!error, $sformatf("write %h = %h got pslverr", address, data));
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    check(error, $sformatf("write %h = %h should get pslverr", address, data));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'b0, data, error);
    check(!error, $sformatf("read %h got pslverr", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_ok(address, data);
    check(data == expected, $sformatf("read %h = %h, expected %h", address, data, expected));
  endtask

  task automatic wait_done();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_ok(WIN_STATUS, status);
      polls++;
    end while (status[0] && polls < 50);
    check(status == 32'h2, $sformatf("window status %h after command", status));
  endtask

  task automatic stage_row(input logic [255:0] row);
    for (int k = 0; k < 8; k++) begin
      write_ok(WIN_DATA + 12'(4 * k), row[32*k +: 32]);
    end
  endtask

  task automatic stage_mask(input logic [255:0] mask);
    for (int k = 0; k < 8; k++) begin
      write_ok(WIN_MASK + 12'(4 * k), mask[32*k +: 32]);
    end
  endtask

  task automatic window(input int op, input int table_select, input int row);
    write_ok(WIN_CMD, 32'(op) | (32'(table_select) << 4) | (32'(row) << 8));
    wait_done();
  endtask

  task automatic check_staged(input logic [255:0] row);
    for (int k = 0; k < 8; k++) begin
      read_expect(WIN_DATA + 12'(4 * k), row[32*k +: 32]);
    end
  endtask

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int k = 0; k < 8; k++) begin
      row[32*k +: 32] = $urandom;
    end
    return row;
  endfunction

  task automatic wait_sweep();
    logic [31:0] value;
    int polls = 0;
    do begin
      read_ok(SWEEP, value);
      polls++;
    end while (value[8] && polls < 50);
    check(!value[8], "sweep never finished");
  endtask

  task automatic enable_connection(input int conn);
    write_ok(CONN_CTRL, 32'h100 | 32'(conn));
    wait_done();
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst <= 1'b0;
  endtask

  // expected value of WIN_DATA[0] for the reset-race checks
  logic [31:0] staged_word;

  // A write to WIN_DATA[0] around a core reset that completes OKAY must have taken effect. One that
  // completes with pslverr may have taken effect only if the core reached it before its reset.
  task automatic racing_write(input logic [31:0] value, output logic error, input bit now = 1'b0);
    logic [31:0] unused;
    apb_access(1'b1, WIN_DATA, value, unused, error, now);
  endtask

  task automatic check_race(input logic [31:0] value, input logic error, input bit effect_allowed,
                            input string name);
    logic [31:0] data;
    logic read_error;
    int tries = 0;
    do begin
      apb_access(1'b0, WIN_DATA, 32'b0, data, read_error);
      tries++;
    end while (read_error && tries < 100);
    check(!read_error, {name, ": core never answered after reset"});
    if (error) begin
      check(data == staged_word || (effect_allowed && data == value),
            $sformatf("%s: pslverr but the word changed to %h", name, data));
      staged_word = data;
    end else begin
      check(data == value, $sformatf("%s: OKAY but the word is %h, not %h", name, data, value));
      staged_word = value;
    end
  endtask

  logic [255:0] row_a;
  logic [255:0] row_b;
  logic [255:0] mask_a;
  logic [255:0] expected_row;
  logic [31:0] data;
  logic error;
  int okay_count;
  int error_count;

  // each reset alone, in the middle of an access and just before one
  task automatic reset_runs(input bit short_pulses_both);
    @(negedge clk);
    rst <= 1'b1;
    core_cycles(4);
    release_core_reset();
    do begin
      read_ok(STATUS, data);
    end while (data[0]);
    read_ok(WIN_DATA, staged_word);

    // APB reset alone, in the middle of a core access
    enable_connection(3);
    write_ok(IRQ_ENABLE, 32'h3);
    fork
      begin
        logic [31:0] unused;
        logic unused_error;
        apb_access(1'b1, WIN_DATA, 32'h1234_5678, unused, unused_error);
      end
      begin
        wait (dut.request_p === 1'b1);
        @(negedge pclk);
        prst <= 1'b1;
      end
    join_any
    disable fork;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (3) @(negedge pclk);
    check(!apb_pready && !apb_irq, "pready and irq low during APB reset");
    // access in the first cycle after the APB reset
    prst <= 1'b0;
    apb_access(1'b0, WIN_CMD, 32'b0, data, error, 1'b1);
    check(!error && data == 32'h0000_0313, "core access in the first cycle after the APB reset");
    @(negedge pclk);
    prst <= 1'b1;
    @(negedge pclk);
    prst <= 1'b0;
    apb_access(1'b0, ID, 32'b0, data, error, 1'b1);
    check(!error && data == 32'h4953_4f45, "local access in the first cycle after the APB reset");
    read_expect(IRQ_ENABLE, 32'h0);
    read_expect(CONN_ENABLE_LO, 32'h8);
    // the interrupted write may or may not have reached the core
    read_ok(WIN_DATA, data);
    check(data == 32'h1234_5678 || data == staged_word, "write interrupted by the APB reset");
    staged_word = data;

    // APB reset while the core works on an access or holds its acknowledge
    for (int phase = 0; phase < 2; phase++) begin
      fork
        begin
          logic [31:0] unused;
          logic unused_error;
          apb_access(1'b0, CONN_ENABLE_LO, 32'b0, unused, unused_error);
        end
        begin
          if (phase == 0) begin
            wait (dut.busy_c === 1'b1 && dut.ack_c === 1'b0);
          end else begin
            wait (dut.ack_c === 1'b1);
          end
          @(negedge pclk);
          prst <= 1'b1;
        end
      join_any
      disable fork;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      @(negedge pclk);
      prst <= 1'b0;
      apb_access(1'b0, WIN_STATUS, 32'b0, data, error, 1'b1);
      check(!error && data == 32'h2, $sformatf("late acknowledge: status %h error %b", data, error));
      read_expect(CONN_ENABLE_LO, 32'h8);
    end

    // core reset alone, in the middle of a core access
    fork
      racing_write(32'hcafe_0001, error);
      begin
        wait (dut.request_p === 1'b1);
        @(negedge clk);
        rst <= 1'b1;
      end
    join
    check(error, "write with the core reset arriving should get pslverr");
    read_expect(STATUS, 32'h1);
    apb_access(1'b0, CONN_ENABLE_LO, 32'b0, data, error);
    check(error, "access while the core is in reset should get pslverr");
    read_expect(IRQ_ENABLE, 32'h0);
    release_core_reset();
    check_race(32'hcafe_0001, 1'b1, 1'b0, "core reset mid access");
    read_expect(STATUS, 32'h0);
    read_expect(CONN_ENABLE_LO, 32'h0);
    read_expect(WIN_STATUS, 32'h0);
    read_expect(ERR_TX, 32'h0);

    // short core reset pulses against a waiting access, at every phase
    okay_count = 0;
    error_count = 0;
    for (int offset = 0; offset < 24; offset++) begin
      fork
        racing_write(32'h5a00_0000 | 32'(offset), error);
        begin
          wait (dut.request_p === 1'b1);
          core_cycles(offset);
          @(negedge clk);
          rst <= 1'b1;
          core_cycles(2);
          release_core_reset();
        end
      join
      check_race(32'h5a00_0000 | 32'(offset), error, offset > 1, $sformatf("short core reset at %0d", offset));
      check(error || offset > 1, $sformatf("request pending across a core reset at %0d should get pslverr", offset));
      if (error) begin
        error_count++;
      end else begin
        okay_count++;
      end
    end
    $display("short core resets against a waiting access: %0d OKAY, %0d pslverr", okay_count, error_count);
    check(okay_count > 0 || !short_pulses_both, "short resets should let an access through");
    check(error_count > 0, "short resets should abort an access");

    // access starting in the first pclk cycle after the core reset ends, then a few cycles later
    okay_count = 0;
    error_count = 0;
    for (int offset = 0; offset < 8; offset++) begin
      @(negedge clk);
      rst <= 1'b1;
      core_cycles(20);
      release_core_reset();
      repeat (offset) @(negedge pclk);
      racing_write(32'h6b00_0000 | 32'(offset), error);
      check_race(32'h6b00_0000 | 32'(offset), error, 1'b0, $sformatf("access after core reset at %0d", offset));
      if (error) begin
        error_count++;
      end else begin
        okay_count++;
      end
    end
    $display("accesses just after a core reset: %0d OKAY, %0d pslverr", okay_count, error_count);
    check(okay_count > 0, "an access after the core reset should complete");

    // the core works normally afterwards
    enable_connection(5);
    read_expect(CONN_ENABLE_LO, 32'h20);
  endtask


  initial begin
    for (int g = 0; g < 4; g++) begin
      for (int r = 0; r < 256; r++) begin
        store[g][r] = '0;
      end
    end

    // reset release, each domain on its own edge
    repeat (4) @(negedge pclk);
    prst <= 1'b0;
    repeat (7) @(negedge clk);
    rst <= 1'b0;

    // pclk registers
    read_expect(ID, 32'h4953_4f45);
    read_expect(STATUS, 32'h0);
    read_expect(IRQ_ENABLE, 32'h0);
    write_ok(IRQ_ENABLE, 32'hffff_ffff);
    read_expect(IRQ_ENABLE, 32'h3);
    write_ok(ID, 32'h0);
    read_expect(ID, 32'h4953_4f45);
    write_ok(IRQ_ENABLE, 32'h0);

    // core registers after reset
    read_expect(IRQ_STATUS, 32'h0);
    read_expect(CONN_ENABLE_LO, 32'h0);
    read_expect(CONN_ENABLE_HI, 32'h0);
    read_expect(SWEEP, 32'h0);
    read_expect(ERR_RX, 32'h0);
    read_expect(WIN_CMD, 32'h0);
    read_expect(WIN_STATUS, 32'h0);
    read_expect(CONN_CTRL, 32'h0);

    // unmapped addresses
    apb_access(1'b0, 12'h00c + 12'h030, 32'b0, data, error);
    check(error, "read of 0x03c should get pslverr");
    write_error(12'hffc, 32'h1);
    write_error(12'h0c0, 32'h1);

    // window write and read back, every table
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 3; i++) begin
        int row;
        row = (i == 0) ? 0 : (i == 1) ? ROWS[g] - 1 : int'($urandom_range(ROWS[g] - 1));
        row_a = random_row();
        stage_row(row_a);
        window(1, g, row);
        expected_row = row_a;
        if (WIDTH[g] == 128) begin
          expected_row[255:128] = '0;
        end
        check(store[g][row] == expected_row, $sformatf("table %0d row %0d write", g, row));
        stage_row(random_row());
        window(0, g, row);
        check_staged(expected_row);
        read_expect(WIN_CMD, 32'(row) << 8 | 32'(g) << 4);
      end
    end

    // masked write
    for (int g = 0; g < 3; g++) begin
      row_a = random_row();
      row_b = random_row();
      mask_a = random_row();
      if (WIDTH[g] == 128) begin
        row_a[255:128] = '0;
      end
      store[g][5] = row_a;
      stage_row(row_b);
      stage_mask(mask_a);
      window(2, g, 5);
      expected_row = (row_a & ~mask_a) | (row_b & mask_a);
      if (WIDTH[g] == 128) begin
        expected_row[255:128] = '0;
      end
      check(store[g][5] == expected_row, $sformatf("table %0d masked write", g));
      for (int k = 0; k < 8; k++) begin
        read_expect(WIN_MASK + 12'(4 * k), mask_a[32*k +: 32]);
      end
    end

    // refused commands set error and issue nothing
    begin
      int issued;
      issued = requests[0] + requests[1] + requests[2] + requests[3];
      write_ok(WIN_CMD, 32'h0000_0003);
      read_expect(WIN_STATUS, 32'h4);
      write_ok(WIN_CMD, 32'h0000_0032);
      read_expect(WIN_STATUS, 32'h4);
      write_ok(WIN_CMD, 32'h0000_4010);
      read_expect(WIN_STATUS, 32'h4);
      write_ok(WIN_CMD, 32'h0000_8021);
      read_expect(WIN_STATUS, 32'h4);
      check(issued == requests[0] + requests[1] + requests[2] + requests[3], "refused command was issued");
      window(0, 0, 'hc0);
      read_expect(WIN_STATUS, 32'h2);
    end

    // busy window refuses window and connection accesses
    stall[1] = 1;
    write_ok(WIN_CMD, 32'h0000_0710);
    read_expect(WIN_STATUS, 32'h1);
    write_error(WIN_DATA, 32'h1);
    write_error(WIN_MASK + 12'h4, 32'h1);
    apb_access(1'b0, WIN_DATA + 12'h8, 32'b0, data, error);
    check(error, "WIN_DATA read while busy should get pslverr");
    write_error(WIN_CMD, 32'h0);
    write_error(CONN_CTRL, 32'h103);
    write_error(CONN_CTRL, 32'h003);
    read_expect(WIN_CMD, 32'h0000_0710);
    stall[1] = 0;
    wait_done();

    // connection enable writes the count as zero and nothing else
    row_a = random_row();
    store[1][9] = row_a;
    enable_connection(9);
    expected_row = row_a;
    expected_row[CONN_COUNT_LSB +: 9] = '0;
    check(store[1][9] == expected_row, "connection enable row");
    read_expect(CONN_ENABLE_LO, 32'h200);
    read_expect(WIN_CMD, 32'h0000_0913);
    enable_connection(40);
    enable_connection(63);
    read_expect(CONN_ENABLE_HI, 32'h8000_0100);
    check(conn_enable == 64'h8000_0100_0000_0200, "conn_enable port");

    // disable by software and by the receive parser
    write_ok(CONN_CTRL, 32'd40);
    read_expect(CONN_ENABLE_HI, 32'h8000_0000);
    @(negedge clk);
    conn_disable_valid <= 1'b1;
    conn_disable_conn <= 6'd63;
    @(negedge clk);
    conn_disable_valid <= 1'b0;
    read_expect(CONN_ENABLE_HI, 32'h0);

    // a parser disable that meets the enable's response wins
    stall[1] = 1;
    write_ok(CONN_CTRL, 32'h100 | 32'd20);
    stall[1] = 0;
    wait (rsp_valid[1] === 1'b1);
    conn_disable_valid <= 1'b1;
    conn_disable_conn <= 6'd20;
    @(negedge clk);
    conn_disable_valid <= 1'b0;
    wait_done();
    check(!conn_enable[20], "a disable in the enable's last cycle should win");

    // sweep: refused while enabled, waits for the command manager
    write_error(SWEEP, 32'd9);
    write_ok(CONN_CTRL, 32'd9);
    cmd_busy <= 1'b1;
    sweep_length = 30;
    write_ok(SWEEP, 32'd9);
    read_expect(SWEEP, 32'h109);
    write_error(SWEEP, 32'd10);
    check(sweeps == 0, "sweep issued while cmd_busy");
    @(negedge clk);
    cmd_busy <= 1'b0;
    wait (sweep_req === 1'b1);
    check(sweep_conn == 6'd9, "sweep_conn");
    repeat (2) @(posedge clk);
    check(sweep_busy, "sweep partner busy");
    wait (sweep_busy === 1'b0);
    read_expect(SWEEP, 32'h009);
    check(sweeps == 1, "one sweep");
    read_expect(IRQ_STATUS, 32'h2);
    write_ok(IRQ_ENABLE, 32'h2);
    repeat (6) @(posedge pclk);
    check(apb_irq, "sweep-done interrupt");
    write_ok(IRQ_STATUS, 32'h2);
    repeat (6) @(posedge pclk);
    check(!apb_irq, "interrupt after clear");
    read_expect(IRQ_STATUS, 32'h0);

    // A connection that was disabled, by software or by the engine, cannot be enabled until a sweep of
    // it has finished, and an enabled connection cannot be enabled again. Connection 9 has just been
    // swept, 40 was disabled by software and 63 by the parser, and 20 was never enabled.
    write_error(CONN_CTRL, 32'h100 | 32'd40);
    write_error(CONN_CTRL, 32'h100 | 32'd63);
    read_expect(WIN_STATUS, 32'h2);
    check(conn_enable == 64'h0, "a refused enable took effect");
    enable_connection(9);
    enable_connection(20);
    write_error(CONN_CTRL, 32'h100 | 32'd9);
    check(conn_enable == 64'h0000_0000_0010_0200, "enables after the refusals");
    write_ok(SWEEP, 32'd40);
    wait_sweep();
    read_expect(SWEEP, 32'h028);
    enable_connection(40);
    check(conn_enable[40], "enable after the sweep");

    // A sweep is refused while an enable of its connection is under way, and an enable while a sweep of
    // its connection runs.
    stall[1] = 1;
    write_ok(CONN_CTRL, 32'h100 | 32'd12);
    write_error(SWEEP, 32'd12);
    stall[1] = 0;
    wait_done();
    write_ok(CONN_CTRL, 32'd12);
    sweep_length = 2000;
    write_ok(SWEEP, 32'd12);
    write_error(CONN_CTRL, 32'h100 | 32'd12);
    check(sweeps == 3 && sweep_busy, "the enable was not tried while the sweep ran");
    wait_sweep();
    enable_connection(12);
    check(conn_enable[12], "enable after the second sweep");
    write_ok(IRQ_STATUS, 32'h2);

    // error counters and the exception interrupt
    @(negedge clk);
    exc_event_valid_rx <= 1'b1;
    exc_event_code_rx <= EXC_DATASN;
    exc_event_valid_cmd <= 1'b1;
    exc_event_code_cmd <= EXC_BAD_COMMAND;
    @(negedge clk);
    exc_event_code_rx <= EXC_ITT;
    exc_event_valid_cmd <= 1'b0;
    @(negedge clk);
    exc_event_valid_rx <= 1'b0;
    read_expect(ERR_RX, {8'b0, EXC_ITT, 16'd2});
    read_expect(ERR_TX, 32'h0);
    read_expect(ERR_CMD, {8'b0, EXC_BAD_COMMAND, 16'd1});
    read_expect(IRQ_STATUS, 32'h1);
    check(!apb_irq, "exception interrupt while disabled");
    write_ok(IRQ_ENABLE, 32'h1);
    repeat (4) @(posedge pclk);
    check(apb_irq, "exception interrupt");
    write_ok(ERR_RX, 32'h0);
    read_expect(ERR_RX, 32'h0);
    read_expect(ERR_CMD, {8'b0, EXC_BAD_COMMAND, 16'd1});
    write_ok(IRQ_STATUS, 32'h1);
    repeat (4) @(posedge pclk);
    check(!apb_irq, "exception interrupt after clear");

    // the transmit counter saturates
    @(negedge clk);
    exc_event_valid_tx <= 1'b1;
    exc_event_code_tx <= EXC_SG_END;
    repeat (65540) @(negedge clk);
    exc_event_valid_tx <= 1'b0;
    read_expect(ERR_TX, {8'b0, EXC_SG_END, 16'hffff});
    write_ok(IRQ_STATUS, 32'h3);

    reset_runs(1'b1);
    clock_half_period = 7.3;
    reset_runs(1'b0);

    $display("isoe_apb_regs_tb: %0d requests D %0d C %0d R %0d S, %0d errors",
             requests[0], requests[1], requests[2], requests[3], errors);
    if (errors == 0) begin
      $display("PASS isoe_apb_regs_tb");
      exit(0);
    end
    $display("FAIL isoe_apb_regs_tb");
    exit(1);
  end

  initial begin
    #3ms;
    $display("FAIL isoe_apb_regs_tb: time-out");
    exit(1);
  end

endmodule

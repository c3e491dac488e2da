// We answer APB accesses to the pclk registers locally and carry every other access to the core
// half by a request level, an acknowledge level and a busy level, each through isoe_sync, with the
// address and data held steady while the level is up. The core half keeps the connection enables,
// error counters, interrupt status and sweep control, and drives the four APB clients of the
// descriptor access unit through an indirect window of eight data and eight mask words.
module isoe_apb_regs
  import isoe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic pclk,
  input  logic prst,
  input  logic scan_en,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,

  output logic [63:0] conn_enable,
  input  logic conn_disable_valid,
  input  logic [5:0] conn_disable_conn,
  input  logic conn_disable_valid_tx,
  input  logic [5:0] conn_disable_conn_tx,
  input  logic sg_end_valid,
  input  logic [5:0] sg_end_conn,

  input  logic exc_event_valid_rx,
  input  logic [7:0] exc_event_code_rx,
  input  logic exc_event_valid_tx,
  input  logic [7:0] exc_event_code_tx,
  input  logic exc_event_valid_cmd,
  input  logic [7:0] exc_event_code_cmd,

  output logic sweep_req,
  output logic [5:0] sweep_conn,
  input  logic sweep_busy,
  input  logic cmd_busy,

  output logic [3:0] win_req_op,
  output logic [7:0] win_req_addr,
  output logic [255:0] win_req_data,
  output logic [255:0] win_req_mask,
  output logic d_req_valid,
  input  logic d_req_ready,
  input  logic d_rsp_valid,
  input  logic [255:0] d_rsp_data,
  output logic c_req_valid,
  input  logic c_req_ready,
  input  logic c_rsp_valid,
  input  logic [255:0] c_rsp_data,
  output logic r_req_valid,
  input  logic r_req_ready,
  input  logic r_rsp_valid,
  input  logic [127:0] r_rsp_data,
  output logic s_req_valid,
  input  logic s_req_ready,
  input  logic s_rsp_valid,
  input  logic [127:0] s_rsp_data
);

  localparam logic [31:0] ID_VALUE = 32'h4953_4f45;

  // word addresses (byte address / 4)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_CONN_ENABLE_LO = 10'h004;
  localparam logic [9:0] ADDR_CONN_ENABLE_HI = 10'h005;
  localparam logic [9:0] ADDR_CONN_CTRL = 10'h006;
  localparam logic [9:0] ADDR_SWEEP = 10'h007;
  localparam logic [9:0] ADDR_ERR_RX = 10'h008;
  localparam logic [9:0] ADDR_ERR_TX = 10'h009;
  localparam logic [9:0] ADDR_ERR_CMD = 10'h00a;
  localparam logic [9:0] ADDR_WIN_CMD = 10'h010;
  localparam logic [9:0] ADDR_WIN_STATUS = 10'h011;
  localparam logic [6:0] ADDR_WIN_DATA = 7'h04;
  localparam logic [6:0] ADDR_WIN_MASK = 7'h05;

  // window operations
  localparam logic [1:0] WIN_READ = 2'd0;
  localparam logic [1:0] WIN_WRITE = 2'd1;
  localparam logic [1:0] WIN_MASKED = 2'd2;
  localparam logic [1:0] WIN_ENABLE = 2'd3;

  localparam logic [1:0] TABLE_DESC = 2'd0;
  localparam logic [1:0] TABLE_CONN = 2'd1;
  localparam logic [1:0] TABLE_R2T = 2'd2;
  localparam logic [1:0] TABLE_SG = 2'd3;

  // pclk half

  typedef enum logic [1:0] {
    P_IDLE,
    P_WAIT_IDLE,
    P_WAIT_ACK,
    P_DONE
  } pclk_state_t;

  logic psel_q;
  logic penable_q;
  logic pwrite_q;
  logic [9:0] paddr_q;
  logic unaligned_q;
  logic [31:0] pwdata_q;
  pclk_state_t pclk_state;
  logic request_p;
  logic pready_q;
  logic pslverr_q;
  logic [31:0] prdata_q;
  logic [1:0] irq_enable;
  logic irq_q;

  logic busy_p;
  logic ack_p;
  logic core_reset_p;
  logic [1:0] irq_status_p;

  logic busy_c;
  logic ack_c;
  logic core_reset_c;
  logic [31:0] read_data_c;
  logic error_c;
  logic [1:0] irq_status;

  // port registers
  always_ff @(posedge pclk) begin
    if (prst) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr[11:2];
    unaligned_q <= |apb_paddr[1:0];
    pwdata_q <= apb_pwdata;
  end

  // core to pclk levels
  isoe_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(pclk),
    .rst(prst),
    .d(busy_c),
    .q(busy_p)
  );

  isoe_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(pclk),
    .rst(prst),
    .d(ack_c),
    .q(ack_p)
  );

  isoe_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk(pclk),
    .rst(prst),
    .d(core_reset_c),
    .q(core_reset_p)
  );

  isoe_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b00)
  ) u_irq_sync (
    .clk(pclk),
    .rst(prst),
    .d(irq_status),
    .q(irq_status_p)
  );

  // local decode
  logic setup;
  logic local_access;
  logic [31:0] local_read_data;

  // An access whose setup phase fell inside the APB reset is taken from its access phase. Only
  // the cycle right after a completion can show the finished transfer, so that one is skipped.
  logic after_done;

  always_ff @(posedge pclk) begin
    if (prst) begin
      after_done <= 1'b0;
    end else begin
      after_done <= pclk_state == P_DONE;
    end
  end

  assign setup = psel_q && (!penable_q || !after_done);
  assign local_access = unaligned_q || ((paddr_q[9:2] == 8'h00) && (paddr_q[1:0] != 2'b11));

  always_comb begin
    case (paddr_q[1:0])
      ADDR_ID[1:0]: local_read_data = ID_VALUE;
      ADDR_STATUS[1:0]: local_read_data = {31'b0, core_reset_p};
      default: local_read_data = {30'b0, irq_enable};
    endcase
  end

  // APB state machine
  always_ff @(posedge pclk) begin
    if (prst) begin
      pclk_state <= P_IDLE;
      request_p <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'b0;
      irq_enable <= 2'b00;
    end else begin
      case (pclk_state)
        P_IDLE: begin
          if (setup && local_access) begin
            pready_q <= 1'b1;
            pslverr_q <= unaligned_q;
            prdata_q <= local_read_data;
            if (pwrite_q && !unaligned_q && (paddr_q == ADDR_IRQ_ENABLE)) begin
              irq_enable <= pwdata_q[1:0];
            end
            pclk_state <= P_DONE;
          end else if (setup) begin
            pclk_state <= P_WAIT_IDLE;
          end
        end

        P_WAIT_IDLE: begin
          if (core_reset_p) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            pclk_state <= P_DONE;
          end else if (!busy_p && !ack_p) begin
            request_p <= 1'b1;
            pclk_state <= P_WAIT_ACK;
          end
        end

        P_WAIT_ACK: begin
          if (ack_p) begin
            request_p <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= error_c;
            prdata_q <= read_data_c;
            pclk_state <= P_DONE;
          end else if (core_reset_p) begin
            request_p <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            pclk_state <= P_DONE;
          end
        end

        default: begin
          pready_q <= 1'b0;
          pclk_state <= P_IDLE;
        end
      endcase
    end
  end

  // interrupt
  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_p & irq_enable);
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_irq = irq_q;

  // clk half

  typedef enum logic [1:0] {
    C_RESET,
    C_IDLE,
    C_EXEC,
    C_ACK
  } core_state_t;

  logic request_c;
  core_state_t core_state;
  logic [9:0] address_c;
  logic [31:0] write_data_c;
  logic write_c;

  // The request reads as raised during and just after a core reset, so the core stays in C_RESET
  // until it has seen the real request low.
  isoe_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst(rst),
    .d(request_p),
    .q(request_c)
  );

  // request capture, qualified by the synchronized request
  logic capture;
  logic capture_clock;

  assign capture = (core_state == C_IDLE) && request_c;

  isoe_clock_gate u_capture_gate (
    .clk(clk),
    .en(capture),
    .test_en(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    address_c <= paddr_q;
    write_data_c <= pwdata_q;
    write_c <= pwrite_q;
  end

  // access decode
  logic access;
  logic write_access;
  logic data_word;
  logic mask_word;
  logic [2:0] word;

  assign access = core_state == C_EXEC;
  assign write_access = access && write_c;
  assign data_word = address_c[9:3] == ADDR_WIN_DATA;
  assign mask_word = address_c[9:3] == ADDR_WIN_MASK;
  assign word = address_c[2:0];

  // window state
  logic [1:0] win_op;
  logic [1:0] win_table;
  logic [7:0] win_row;
  logic win_busy;
  logic win_done;
  logic win_error;
  logic win_pending;
  logic [255:0] win_data;
  logic [255:0] win_mask;

  // sweep state
  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_SETTLE,
    SWEEP_WAIT,
    SWEEP_RUN
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic sweep_done;
  logic [63:0] sweep_owed;
  logic enable_refused;
  logic sweep_refused;

  // error counters
  logic [15:0] error_count [3];
  logic [7:0] error_code [3];
  logic [2:0] event_valid;
  logic [7:0] event_code [3];

  // placement's SG end counts with the receive side
  logic [15:0] event_step [3];

  assign event_valid = {exc_event_valid_cmd, exc_event_valid_tx, exc_event_valid_rx | sg_end_valid};
  assign event_code[0] = exc_event_valid_rx ? exc_event_code_rx : EXC_SG_END;
  assign event_step[0] = (exc_event_valid_rx && sg_end_valid) ? 16'd2 : 16'd1;
  assign event_step[1] = 16'd1;
  assign event_step[2] = 16'd1;
  assign event_code[1] = exc_event_code_tx;
  assign event_code[2] = exc_event_code_cmd;

  // read mux and access errors
  logic [31:0] read_value;
  logic access_error;
  logic win_command_refused;

  // An enable is refused for a connection that is enabled, that owes a sweep or that is being swept,
  // and a sweep for one that is enabled or being enabled, so that no task of a connection is lost or
  // aborted on the next login.
  assign enable_refused = write_data_c[8]
                       && (conn_enable[write_data_c[5:0]] || sweep_owed[write_data_c[5:0]]
                           || ((sweep_state != SWEEP_IDLE) && (sweep_conn == write_data_c[5:0])));
  assign sweep_refused = (sweep_state != SWEEP_IDLE) || conn_enable[write_data_c[5:0]]
                      || (win_busy && (win_op == WIN_ENABLE) && (win_row[5:0] == write_data_c[5:0]));

  always_comb begin
    read_value = 32'b0;
    access_error = 1'b0;
    case (address_c)
      ADDR_IRQ_STATUS: read_value = {30'b0, irq_status};
      ADDR_CONN_ENABLE_LO: read_value = conn_enable[31:0];
      ADDR_CONN_ENABLE_HI: read_value = conn_enable[63:32];
      ADDR_CONN_CTRL: access_error = write_c && (win_busy || enable_refused);
      ADDR_SWEEP: begin
        read_value = {23'b0, sweep_state != SWEEP_IDLE, 2'b0, sweep_conn};
        access_error = write_c && sweep_refused;
      end
      ADDR_ERR_RX: read_value = {8'b0, error_code[0], error_count[0]};
      ADDR_ERR_TX: read_value = {8'b0, error_code[1], error_count[1]};
      ADDR_ERR_CMD: read_value = {8'b0, error_code[2], error_count[2]};
      ADDR_WIN_CMD: begin
        read_value = {16'b0, win_row, 2'b0, win_table, 2'b0, win_op};
        access_error = write_c && win_busy;
      end
      ADDR_WIN_STATUS: read_value = {29'b0, win_error, win_done, win_busy};
      default: begin
        if (data_word) begin
          read_value = win_data[32*word +: 32];
          access_error = win_busy;
        end else if (mask_word) begin
          read_value = win_mask[32*word +: 32];
          access_error = win_busy;
        end else begin
          access_error = 1'b1;
        end
      end
    endcase
  end

  // handshake state machine
  // The core reset leaves us in C_RESET with busy and core_reset_c high until the request is seen
  // low. pclk ends a request that is still up with pslverr on core_reset_c, and the answer
  // registers stay untouched, so pclk never samples them while they change.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= C_RESET;
      busy_c <= 1'b1;
      ack_c <= 1'b0;
      core_reset_c <= 1'b1;
    end else begin
      case (core_state)
        C_RESET: begin
          if (!request_c) begin
            core_reset_c <= 1'b0;
            busy_c <= 1'b0;
            core_state <= C_IDLE;
          end
        end

        C_IDLE: begin
          if (request_c) begin
            busy_c <= 1'b1;
            core_state <= C_EXEC;
          end
        end

        C_EXEC: begin
          ack_c <= 1'b1;
          core_state <= C_ACK;
        end

        default: begin
          if (!request_c) begin
            ack_c <= 1'b0;
            busy_c <= 1'b0;
            core_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // answer registers, without reset
  always_ff @(posedge clk) begin
    if (access) begin
      read_data_c <= read_value;
      error_c <= access_error;
    end
  end

  // window command
  logic win_command_write;
  logic enable_write;
  logic response;
  logic [255:0] response_row;

  assign win_command_write = write_access && (address_c == ADDR_WIN_CMD) && !win_busy;
  assign enable_write = write_access && (address_c == ADDR_CONN_CTRL) && !win_busy && !enable_refused
                        && write_data_c[8];
  assign win_command_refused = (write_data_c[1:0] == WIN_ENABLE)
                               || ((write_data_c[1:0] == WIN_MASKED) && (write_data_c[5:4] == TABLE_SG))
                               || (((write_data_c[5:4] == TABLE_CONN) || (write_data_c[5:4] == TABLE_R2T))
                                   && (write_data_c[15:14] != 2'b00));

  always_comb begin
    case (win_table)
      TABLE_DESC: begin
        response = d_rsp_valid;
        response_row = d_rsp_data;
      end
      TABLE_CONN: begin
        response = c_rsp_valid;
        response_row = c_rsp_data;
      end
      TABLE_R2T: begin
        response = r_rsp_valid;
        response_row = {128'b0, r_rsp_data};
      end
      default: begin
        response = s_rsp_valid;
        response_row = {128'b0, s_rsp_data};
      end
    endcase
  end

  logic request_taken;

  always_comb begin
    case (win_table)
      TABLE_DESC: request_taken = d_req_ready;
      TABLE_CONN: request_taken = c_req_ready;
      TABLE_R2T: request_taken = r_req_ready;
      default: request_taken = s_req_ready;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_op <= WIN_READ;
      win_table <= TABLE_DESC;
      win_row <= 8'b0;
      win_busy <= 1'b0;
      win_done <= 1'b0;
      win_error <= 1'b0;
      win_pending <= 1'b0;
    end else begin
      if (win_pending && request_taken) begin
        win_pending <= 1'b0;
      end

      if (win_busy && !win_pending && response) begin
        win_busy <= 1'b0;
        win_done <= 1'b1;
      end

      if (win_command_write) begin
        win_op <= write_data_c[1:0];
        win_table <= write_data_c[5:4];
        win_row <= write_data_c[15:8];
        win_done <= 1'b0;
        win_error <= win_command_refused;
        win_busy <= !win_command_refused;
        win_pending <= !win_command_refused;
      end else if (enable_write) begin
        win_op <= WIN_ENABLE;
        win_table <= TABLE_CONN;
        win_row <= {2'b00, write_data_c[5:0]};
        win_done <= 1'b0;
        win_error <= 1'b0;
        win_busy <= 1'b1;
        win_pending <= 1'b1;
      end
    end
  end

  // window requests
  logic win_full;
  logic win_enable;

  assign win_full = win_op == WIN_WRITE;
  assign win_enable = win_op == WIN_ENABLE;

  assign d_req_valid = win_pending && (win_table == TABLE_DESC);
  assign c_req_valid = win_pending && (win_table == TABLE_CONN);
  assign r_req_valid = win_pending && (win_table == TABLE_R2T);
  assign s_req_valid = win_pending && (win_table == TABLE_SG);
  assign win_req_op = (win_op == WIN_READ) ? DAU_READ : DAU_WRITE;
  assign win_req_addr = win_row;

  // A connection enable writes the pending count as zero, without touching the staged row.
  always_comb begin
    win_req_data = win_data;
    win_req_mask = win_mask & {256{win_op == WIN_MASKED}};
    win_req_mask = win_req_mask | {256{win_full}};
    win_req_data[CONN_COUNT_LSB +: 9] = win_data[CONN_COUNT_LSB +: 9] & {9{!win_enable}};
    win_req_mask[CONN_COUNT_LSB +: 9] = win_req_mask[CONN_COUNT_LSB +: 9] | {9{win_enable}};
  end

  // data and mask words
  logic row_load;

  assign row_load = win_busy && !win_pending && response && (win_op == WIN_READ);

  for (genvar k = 0; k < 8; k++) begin : g_word
    logic data_enable;
    logic mask_enable;
    logic data_clock;
    logic mask_clock;
    logic [31:0] data_q;
    logic [31:0] mask_q;

    assign data_enable = row_load || (write_access && data_word && (word == k) && !win_busy);
    assign mask_enable = write_access && mask_word && (word == k) && !win_busy;

    isoe_clock_gate u_data_gate (
      .clk(clk),
      .en(data_enable),
      .test_en(scan_en),
      .gclk(data_clock)
    );

    isoe_clock_gate u_mask_gate (
      .clk(clk),
      .en(mask_enable),
      .test_en(scan_en),
      .gclk(mask_clock)
    );

    always_ff @(posedge data_clock) begin
      data_q <= row_load ? response_row[32*k +: 32] : write_data_c;
    end

    always_ff @(posedge mask_clock) begin
      mask_q <= write_data_c;
    end

    assign win_data[32*k +: 32] = data_q;
    assign win_mask[32*k +: 32] = mask_q;
  end

  // connection enables
  logic [63:0] enable_set;
  logic [63:0] enable_clear;

  always_comb begin
    enable_set = 64'b0;
    enable_clear = 64'b0;
    if (win_busy && !win_pending && response && win_enable) begin
      enable_set[win_row[5:0]] = 1'b1;
    end
    if (write_access && (address_c == ADDR_CONN_CTRL) && !win_busy && !write_data_c[8]) begin
      enable_clear[write_data_c[5:0]] = 1'b1;
    end
    if (conn_disable_valid) begin
      enable_clear[conn_disable_conn] = 1'b1;
    end
    if (conn_disable_valid_tx) begin
      enable_clear[conn_disable_conn_tx] = 1'b1;
    end
    if (sg_end_valid) begin
      enable_clear[sg_end_conn] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      conn_enable <= 64'b0;
    end else begin
      conn_enable <= (conn_enable | enable_set) & ~enable_clear;
    end
  end

  // sweeps owed, one for every connection whose enable bit falls
  logic [63:0] sweep_paid;

  assign sweep_paid = {63'b0, sweep_done} << sweep_conn;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_owed <= 64'b0;
    end else begin
      sweep_owed <= (sweep_owed | (conn_enable & enable_clear)) & ~sweep_paid;
    end
  end

  // sweep
  logic sweep_write;

  assign sweep_write = write_access && (address_c == ADDR_SWEEP) && !access_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SWEEP_IDLE;
      sweep_req <= 1'b0;
      sweep_conn <= 6'b0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_write) begin
            sweep_conn <= write_data_c[5:0];
            sweep_state <= SWEEP_SETTLE;
          end
        end

        // The command manager registers cmd_busy against sweep_conn, so for one cycle after the write
        // it still describes the connection swept before. It is read only from the cycle after that.
        SWEEP_SETTLE: begin
          sweep_state <= SWEEP_WAIT;
        end

        // no command of this connection may be on its way to the list
        SWEEP_WAIT: begin
          if (!cmd_busy) begin
            sweep_req <= 1'b1;
            sweep_state <= SWEEP_RUN;
          end
        end

        default: begin
          sweep_req <= 1'b0;
          if (!sweep_req && !sweep_busy) begin
            sweep_done <= 1'b1;
            sweep_state <= SWEEP_IDLE;
          end
        end
      endcase
    end
  end

  // interrupt status
  logic [1:0] irq_clear;

  assign irq_clear = (write_access && (address_c == ADDR_IRQ_STATUS)) ? write_data_c[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 2'b00;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {sweep_done, |event_valid};
    end
  end

  // error counters
  for (genvar i = 0; i < 3; i++) begin : g_counter
    logic clear;

    assign clear = write_access && (address_c == ADDR_ERR_RX + 10'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        error_count[i] <= 16'b0;
        error_code[i] <= 8'b0;
      end else if (event_valid[i]) begin
        error_code[i] <= event_code[i];
        if (clear) begin
          error_count[i] <= event_step[i];
        end else if (error_count[i] > 16'hffff - event_step[i]) begin
          error_count[i] <= 16'hffff;
        end else begin
          error_count[i] <= error_count[i] + event_step[i];
        end
      end else if (clear) begin
        error_count[i] <= 16'b0;
        error_code[i] <= 8'b0;
      end
    end
  end

endmodule

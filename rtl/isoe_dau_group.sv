// We hold each client's request in its port register (P) until a round-robin arbiter grants it
// (A), which reads the macros at the end of A. In R the old row comes from the macros, merged
// with what they cannot show yet: the static write of the request in M, the write in W and the
// write that landed at the read edge. The operation in M gets the result of the request ahead
// one cycle later, from the W registers, and W writes the macros and answers the client.
module isoe_dau_group
  import isoe_pkg::*;
#(
  parameter int WIDTH = 256,
  parameter int ADDRESS = 8,
  parameter int CLIENTS = 5,
  parameter int BANKS = 2,
  parameter bit LIST = 1'b0,
  localparam int ROW_BITS = ADDRESS - $clog2(BANKS)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [CLIENTS-1:0]         req_valid,
  output logic [CLIENTS-1:0]         req_ready,
  input  logic [4*CLIENTS-1:0]       req_op,
  input  logic [ADDRESS*CLIENTS-1:0] req_addr,
  input  logic [3*CLIENTS-1:0]       req_word,
  input  logic [WIDTH*CLIENTS-1:0]   req_data,
  input  logic [WIDTH*CLIENTS-1:0]   req_mask,
  output logic [CLIENTS-1:0]         rsp_valid,
  output logic [WIDTH-1:0]           rsp_data,
  output logic                       rsp_ok,

  output logic [BANKS-1:0]           macro_read_enable,
  output logic [ROW_BITS-1:0]        macro_read_address,
  input  logic [BANKS*WIDTH-1:0]     macro_read_data,
  output logic [BANKS-1:0]           macro_write_enable,
  output logic [ROW_BITS-1:0]        macro_write_address,
  output logic [WIDTH-1:0]           macro_write_data,
  output logic [WIDTH-1:0]           macro_write_mask
);

  localparam int LANES = WIDTH / 64;
  localparam int WORDS = WIDTH / 32;
  localparam int WORD_BITS = $clog2(WORDS);
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(WORDS - 1);

  // operation classes
  function automatic logic writes(input logic [3:0] op);
    return op == DAU_WRITE || op == DAU_MERGE || op == DAU_ADD || op == DAU_MAXSN ||
      (LIST && (op == DAU_APPEND || op == DAU_POP));
  endfunction

  function automatic logic whole_word(input logic [3:0] op);
    return op == DAU_ADD || op == DAU_MAXSN || (LIST && op == DAU_APPEND);
  endfunction

  function automatic logic list_fields(input logic [3:0] op);
    return LIST && (op == DAU_APPEND || op == DAU_POP);
  endfunction

  function automatic int bank_of(input logic [ADDRESS-1:0] address);
    return int'(address) >> ROW_BITS;
  endfunction

  logic [CLIENTS-1:0]         port_valid;
  logic [4*CLIENTS-1:0]       port_op;
  logic [ADDRESS*CLIENTS-1:0] port_address;
  logic [3*CLIENTS-1:0]       port_word;
  logic [WIDTH*CLIENTS-1:0]   port_data;
  logic [WIDTH*CLIENTS-1:0]   port_mask;
  logic [CLIENTS-1:0]         held;
  logic [CLIENTS-1:0]         take;
  logic [CLIENTS-1:0]         grant;
  logic [3:0]                 granted_op;
  logic [ADDRESS-1:0]         granted_address;
  logic [2:0]                 granted_word;

  logic                       a_valid;
  logic [CLIENTS-1:0]         a_select;
  logic [3:0]                 a_op;
  logic [ADDRESS-1:0]         a_address;
  logic [2:0]                 a_word;
  logic [WIDTH-1:0]           selected_data;
  logic [WIDTH-1:0]           selected_mask;
  logic [WIDTH-1:0]           static_mask;

  logic                       r_valid;
  logic [CLIENTS-1:0]         r_select;
  logic [3:0]                 r_op;
  logic [ADDRESS-1:0]         r_address;
  logic [WORD_BITS-1:0]       r_word;
  logic                       r_write;
  logic [31:0]                r_operand;
  logic [BANKS-1:0]           r_bank;
  logic                       r_hit_m;
  logic                       r_hit_w;
  logic                       r_hit_prev;
  logic [WIDTH-1:0]           forwarded;

  logic                       m_valid;
  logic [CLIENTS-1:0]         m_select;
  logic [3:0]                 m_op;
  logic [ADDRESS-1:0]         m_address;
  logic [WORD_BITS-1:0]       m_word_index;
  logic                       m_write;
  logic [31:0]                m_operand;
  logic [31:0]                m_addend;
  logic [31:0]                m_word;
  logic                       m_hit_word;
  logic                       m_hit_fields;
  logic [WORDS-1:0]           m_dynamic_words;
  logic                       m_dynamic_fields;
  logic [31:0]                word_value;
  logic [31:0]                sum;
  logic [31:0]                difference;
  logic [31:0]                result;
  logic [24:0]                fields;
  logic                       pop_ok;

  logic                       w_valid;
  logic [CLIENTS-1:0]         w_select;
  logic [ADDRESS-1:0]         w_address;
  logic                       w_write;
  logic                       w_ok;
  logic [31:0]                w_result;
  logic [24:0]                w_fields;

  // port registers
  // A request stays in its port register through A, and the port frees at the end of A.
  assign held = a_select & {CLIENTS{a_valid}};
  assign req_ready = (~port_valid | held) & {CLIENTS{~rst}};
  assign take = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= '0;
    else
      port_valid <= take | (port_valid & ~held);
  end

  for (genvar client = 0; client < CLIENTS; client++) begin : client_port
    logic               port_clock;
    logic [3:0]         op;
    logic [ADDRESS-1:0] address;
    logic [2:0]         word;
    logic [WIDTH-1:0]   data;
    logic [WIDTH-1:0]   mask;

    isoe_clock_gate u_gate (
      .clk(clk),
      .en(take[client] | rst),
      .test_en(scan_en),
      .gclk(port_clock)
    );

    always_ff @(posedge port_clock) begin
      op <= req_op[4*client +: 4];
      address <= req_addr[ADDRESS*client +: ADDRESS];
      word <= req_word[3*client +: 3];
      data <= req_data[WIDTH*client +: WIDTH];
      mask <= req_mask[WIDTH*client +: WIDTH];
    end

    assign port_op[4*client +: 4] = op;
    assign port_address[ADDRESS*client +: ADDRESS] = address;
    assign port_word[3*client +: 3] = word;
    assign port_data[WIDTH*client +: WIDTH] = data;
    assign port_mask[WIDTH*client +: WIDTH] = mask;
  end

  // stage A: grant
  isoe_dau_arbiter #(
    .CLIENTS(CLIENTS)
  ) u_arbiter (
    .clk(clk),
    .rst(rst),
    .request(port_valid & ~held),
    .grant(grant)
  );

  always_comb begin
    granted_op = '0;
    granted_address = '0;
    granted_word = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      granted_op = granted_op | (port_op[4*client +: 4] & {4{grant[client]}});
      granted_address = granted_address | (port_address[ADDRESS*client +: ADDRESS] & {ADDRESS{grant[client]}});
      granted_word = granted_word | (port_word[3*client +: 3] & {3{grant[client]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else
      a_valid <= |grant;
    a_select <= grant;
    a_op <= granted_op;
    a_address <= granted_address;
    a_word <= granted_word;
  end

  // A write alone does not read, since its response carries no row.
  assign macro_read_address = a_address[ROW_BITS-1:0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : read_bank
    assign macro_read_enable[bank] = a_valid && !rst && a_op != DAU_WRITE && bank_of(a_address) == bank;
  end

  // static part of the write, known before the read
  always_comb begin
    selected_data = '0;
    selected_mask = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      selected_data = selected_data | (port_data[WIDTH*client +: WIDTH] & {WIDTH{a_select[client]}});
      selected_mask = selected_mask | (port_mask[WIDTH*client +: WIDTH] & {WIDTH{a_select[client]}});
    end
  end

  assign static_mask = (a_op == DAU_WRITE || a_op == DAU_MERGE) ? selected_mask : '0;

  // stage R
  // Row matches are found one stage early, against the requests that will sit in M and W and
  // in the previous-write register when this one is in R.
  always_ff @(posedge clk) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= a_valid;
    r_select <= a_select;
    r_op <= a_op;
    r_address <= a_address;
    if (LIST && a_op == DAU_APPEND)
      r_word <= WORD_BITS'(CONN_NEXT_CMDSN_WORD);
    else
      r_word <= a_word[WORD_BITS-1:0];
    r_write <= writes(a_op);
    r_operand <= selected_data[31:0];
    for (int bank = 0; bank < BANKS; bank++)
      r_bank[bank] <= bank_of(a_address) == bank;
    r_hit_m <= r_valid && r_write && r_address == a_address;
    r_hit_w <= m_valid && m_write && m_address == a_address;
    r_hit_prev <= w_valid && w_write && w_address == a_address;
  end

  // stage M
  // The operand word is picked in R, so M starts its adders from flops. A result of the request
  // ahead that replaces this word, or the list fields in it, is taken from W instead.
  always_ff @(posedge clk) begin
    if (rst)
      m_valid <= 1'b0;
    else
      m_valid <= r_valid;
    m_select <= r_select;
    m_op <= r_op;
    m_address <= r_address;
    m_word_index <= r_word;
    m_write <= r_write;
    m_operand <= r_operand;
    m_addend <= (r_op == DAU_ADD) ? r_operand : 32'd1;
    m_word <= forwarded[32*r_word +: 32];
    m_hit_word <= r_hit_m && whole_word(m_op) && m_word_index == r_word;
    m_hit_fields <= r_hit_m && list_fields(m_op) && r_word == LAST_WORD;
    m_dynamic_words <= whole_word(r_op) ? (WORDS'(1) << r_word) : '0;
    m_dynamic_fields <= list_fields(r_op);
  end

  always_comb begin
    word_value = m_hit_word ? w_result : m_word;
    if (m_hit_fields)
      word_value[24:0] = w_fields;
  end

  assign sum = word_value + m_addend;
  assign difference = m_operand - word_value;

  // MAXSN keeps the word unless the operand is serially greater, as RFC 1982 defines it
  always_comb begin
    if (m_op != DAU_MAXSN)
      result = sum;
    else if (difference[31])
      result = word_value;
    else
      result = m_operand;
  end

  // The list words get their own copy from R, with the same forwarding from W as the operand
  // word, so that the window sum starts from flops.
  if (LIST) begin : list
    logic        list_clock;
    logic [31:0] m_next_cmdsn;
    logic [31:0] m_max_cmdsn;
    logic [24:0] m_list_fields;
    logic        m_hit_next_cmdsn;
    logic        m_hit_max_cmdsn;
    logic        m_hit_list_word;
    logic        m_hit_list_fields;
    logic [31:0] next_cmdsn;
    logic [31:0] max_cmdsn;
    logic [24:0] list_fields_value;
    logic [31:0] window;
    logic [7:0]  head;
    logic [7:0]  tail;
    logic [8:0]  count;

    isoe_clock_gate u_list_gate (
      .clk(clk),
      .en(r_valid | rst),
      .test_en(scan_en),
      .gclk(list_clock)
    );

    always_ff @(posedge list_clock) begin
      m_next_cmdsn <= forwarded[CONN_NEXT_CMDSN_LSB +: 32];
      m_max_cmdsn <= forwarded[CONN_MAX_CMDSN_LSB +: 32];
      m_list_fields <= forwarded[CONN_HEAD_LSB +: 25];
    end

    always_ff @(posedge clk) begin
      m_hit_next_cmdsn <= r_hit_m && whole_word(m_op) && m_word_index == WORD_BITS'(CONN_NEXT_CMDSN_WORD);
      m_hit_max_cmdsn <= r_hit_m && whole_word(m_op) && m_word_index == WORD_BITS'(CONN_MAX_CMDSN_WORD);
      m_hit_list_word <= r_hit_m && whole_word(m_op) && m_word_index == LAST_WORD;
      m_hit_list_fields <= r_hit_m && list_fields(m_op);
    end

    assign next_cmdsn = m_hit_next_cmdsn ? w_result : m_next_cmdsn;
    assign max_cmdsn = m_hit_max_cmdsn ? w_result : m_max_cmdsn;
    assign list_fields_value = m_hit_list_word ? w_result[24:0] : m_hit_list_fields ? w_fields : m_list_fields;
    assign head = list_fields_value[7:0];
    assign tail = list_fields_value[15:8];
    assign count = list_fields_value[24:16];

    // The head's CmdSN is next CmdSN minus count. It is in the window when MaxCmdSN minus it
    // is not negative, which is one three-input sum rather than two subtractions in a row.
    assign window = max_cmdsn + ~next_cmdsn + 32'd1 + {23'd0, count};
    assign pop_ok = count != 9'd0 && head == m_operand[7:0] && (count == 9'd1 || m_operand[16]) && !window[31];

    always_comb begin
      if (m_op == DAU_APPEND)
        fields = {count + 9'd1, m_operand[7:0], (count == 9'd0) ? m_operand[7:0] : head};
      else if (pop_ok && count != 9'd1)
        fields = {count - 9'd1, tail, m_operand[15:8]};
      else if (pop_ok)
        fields = {9'd0, tail, head};
      else
        fields = {count, tail, head};
    end
  end else begin : no_list
    assign pop_ok = 1'b1;
    assign fields = '0;
  end

  // stage W
  always_ff @(posedge clk) begin
    if (rst)
      w_valid <= 1'b0;
    else
      w_valid <= m_valid;
    w_select <= m_select;
    w_address <= m_address;
    w_write <= m_write;
    w_ok <= !(LIST && m_op == DAU_POP) || pop_ok;
    w_result <= result;
    w_fields <= fields;
  end

  // No write lands and no response leaves while reset is high, so a request has taken effect
  // exactly when its response was seen.
  assign macro_write_address = w_address[ROW_BITS-1:0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : write_bank
    assign macro_write_enable[bank] = w_valid && w_write && !rst && bank_of(w_address) == bank;
  end

  assign rsp_valid = w_select & {CLIENTS{w_valid && !rst}};
  assign rsp_ok = w_ok;

  // lanes
  for (genvar index = 0; index < LANES; index++) begin : lane
    logic [64*BANKS-1:0] read_data;

    for (genvar bank = 0; bank < BANKS; bank++) begin : bank_data
      assign read_data[64*bank +: 64] = macro_read_data[WIDTH*bank + 64*index +: 64];
    end

    isoe_dau_lane #(
      .BANKS(BANKS),
      .FIELDS(LIST && index == LANES - 1)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .a_valid(a_valid),
      .static_data(selected_data[64*index +: 64]),
      .static_mask(static_mask[64*index +: 64]),
      .r_valid(r_valid),
      .r_bank(r_bank),
      .read_data(read_data),
      .r_hit_m(r_hit_m),
      .r_hit_w(r_hit_w),
      .r_hit_prev(r_hit_prev),
      .forwarded(forwarded[64*index +: 64]),
      .m_valid(m_valid),
      .dynamic_words(m_dynamic_words[2*index +: 2]),
      .dynamic_fields(m_dynamic_fields),
      .w_write(w_valid && w_write),
      .w_result(w_result),
      .w_fields(w_fields),
      .write_data(macro_write_data[64*index +: 64]),
      .write_mask(macro_write_mask[64*index +: 64]),
      .old_row(rsp_data[64*index +: 64])
    );
  end

endmodule

package isoe_pkg;

  // descriptor access unit operations
  localparam logic [3:0] DAU_READ = 4'd0;
  localparam logic [3:0] DAU_WRITE = 4'd1;
  localparam logic [3:0] DAU_MERGE = 4'd2;
  localparam logic [3:0] DAU_ADD = 4'd3;
  localparam logic [3:0] DAU_MAXSN = 4'd6;
  localparam logic [3:0] DAU_APPEND = 4'd7;
  localparam logic [3:0] DAU_POP = 4'd8;

  // descriptor clients
  localparam int D_CMD = 0;
  localparam int D_SCHED = 1;
  localparam int D_PARSER = 2;
  localparam int D_CPL = 3;
  localparam int D_APB = 4;
  localparam int D_PLACE = 5;
  localparam int D_CLIENTS = 6;

  // connection clients
  localparam int C_CMD = 0;
  localparam int C_SCHED = 1;
  localparam int C_PARSER = 2;
  localparam int C_APB = 3;
  localparam int C_CLIENTS = 4;

  // R2T clients
  localparam int R_PARSER = 0;
  localparam int R_SCHED = 1;
  localparam int R_APB = 2;
  localparam int R_CLIENTS = 3;

  // SG clients, builders from S_BUILDER on
  localparam int S_CMD = 0;
  localparam int S_PLACE = 1;
  localparam int S_CPL = 2;
  localparam int S_APB = 3;
  localparam int S_BUILDER = 4;

  // descriptor row
  localparam int DESC_SENT_LSB = 0;
  localparam int DESC_RECEIVED_LSB = 32;
  localparam int DESC_DATASN_LSB = 64;
  localparam int DESC_R2TSN_LSB = 96;
  localparam int DESC_R2T_COUNT_LSB = 112;
  // SG position of the task's walk: the entry's index and the buffer offset at which the entry
  // starts. A read keeps placement's in the words a write uses, and a write keeps the builders' in
  // the words a read uses. A start offset of 0 means the walk starts at the first entry.
  localparam int DESC_RECEIVE_BASE_LSB = 0;
  localparam int DESC_RECEIVE_SG_LSB = 120;
  localparam int DESC_TRANSMIT_BASE_LSB = 32;
  localparam int DESC_TRANSMIT_SG_LSB = 64;
  localparam int DESC_LUN_LSB = 128;
  localparam int DESC_EXPLEN_LSB = 192;
  localparam int DESC_CONN_LSB = 224;
  localparam int DESC_READ_BIT = 230;
  localparam int DESC_WRITE_BIT = 231;
  localparam int DESC_ATTR_LSB = 232;
  localparam int DESC_FIRST_SG_LSB = 235;
  localparam int DESC_LINK_LSB = 243;
  localparam int DESC_LINK_VALID_BIT = 251;
  localparam int DESC_BUILT_BIT = 252;
  // Set once a status is accepted, so that a later PDU naming the task cannot end it again.
  // Allocation rewrites the row and clears it.
  localparam int DESC_STATUS_TAKEN_BIT = 253;
  // Allocation flips the tag's generation and writes the new value here. Completion requests carry
  // it, so one of a task that has already ended can be told from one of the tag's next task.
  localparam int DESC_GENERATION_BIT = 254;

  // connection row
  localparam int CONN_HDIGEST_BIT = 0;
  localparam int CONN_DDIGEST_BIT = 1;
  localparam int CONN_INITIAL_R2T_BIT = 2;
  localparam int CONN_IMMEDIATE_BIT = 3;
  localparam int CONN_MRDSL_LSB = 8;
  localparam int CONN_MAX_BURST_LSB = 32;
  localparam int CONN_FIRST_BURST_LSB = 64;
  localparam int CONN_NEXT_CMDSN_LSB = 96;
  localparam int CONN_EXP_CMDSN_LSB = 128;
  localparam int CONN_MAX_CMDSN_LSB = 160;
  localparam int CONN_EXP_STATSN_LSB = 192;
  localparam int CONN_HEAD_LSB = 224;
  localparam int CONN_TAIL_LSB = 232;
  localparam int CONN_COUNT_LSB = 240;
  localparam int CONN_NEXT_CMDSN_WORD = 3;
  localparam int CONN_EXP_CMDSN_WORD = 4;
  localparam int CONN_MAX_CMDSN_WORD = 5;
  localparam int CONN_EXP_STATSN_WORD = 6;

  // R2T row
  localparam int R2T_TTT_LSB = 0;
  localparam int R2T_OFFSET_LSB = 32;
  localparam int R2T_LENGTH_LSB = 64;
  localparam int R2T_TAG_LSB = 96;
  localparam int R2T_CONN_LSB = 104;

  // SG row
  localparam int SG_ADDR_LSB = 0;
  localparam int SG_LENGTH_LSB = 64;
  localparam int SG_NEXT_LSB = 96;
  localparam int SG_LAST_BIT = 104;
  localparam int SG_HOST_ID_LSB = 112;

  // completion kinds and exception codes
  localparam logic [1:0] CPL_STATUS = 2'd0;
  localparam logic [1:0] CPL_EXCEPTION = 2'd1;
  localparam logic [1:0] CPL_REJECTED = 2'd2;
  localparam logic [1:0] CPL_ABORTED = 2'd3;

  localparam logic [7:0] EXC_HEADER_DIGEST = 8'd1;
  localparam logic [7:0] EXC_DATA_DIGEST = 8'd2;
  localparam logic [7:0] EXC_OPCODE = 8'd3;
  localparam logic [7:0] EXC_AHS = 8'd4;
  localparam logic [7:0] EXC_ITT = 8'd5;
  localparam logic [7:0] EXC_STATSN = 8'd6;
  localparam logic [7:0] EXC_DATASN = 8'd7;
  localparam logic [7:0] EXC_R2TSN = 8'd8;
  localparam logic [7:0] EXC_RANGE = 8'd9;
  localparam logic [7:0] EXC_SG_END = 8'd10;
  localparam logic [7:0] EXC_REJECT_PDU = 8'd11;
  localparam logic [7:0] EXC_CONN_DISABLED = 8'd12;
  localparam logic [7:0] EXC_BAD_COMMAND = 8'd13;
  localparam logic [7:0] EXC_WINDOW = 8'd14;

  // iSCSI opcodes
  localparam logic [5:0] OP_NOP_OUT = 6'h00;
  localparam logic [5:0] OP_SCSI_CMD = 6'h01;
  localparam logic [5:0] OP_DATA_OUT = 6'h05;
  localparam logic [5:0] OP_NOP_IN = 6'h20;
  localparam logic [5:0] OP_SCSI_RSP = 6'h21;
  localparam logic [5:0] OP_DATA_IN = 6'h25;
  localparam logic [5:0] OP_R2T = 6'h31;
  localparam logic [5:0] OP_REJECT = 6'h3f;

  // Host reads whose data has not all returned, listed by task tag. The transmit side never has more
  // than 18 of them, so the list never fills.
  localparam int TX_READ_TAGS = 32;

  // Tags that the completion unit looks up before it takes a completion: the scheduler's five stages,
  // one per builder, the host reads, the descriptor update not yet granted, the PDU merge and the two
  // PDUs in the transmit stream.
  function automatic int tx_flight_entries(input int builders);
    return builders + TX_READ_TAGS + 9;
  endfunction

  // CRC32C unit, cycles from the last beat to the digest
  localparam int CRC_LATENCY = 2;

  // serial number arithmetic, RFC 1982 on 32 bits
  function automatic logic serial_le(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return ~difference[31];
  endfunction

endpackage

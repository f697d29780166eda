package lpm_pkg;

  // sizing
  localparam int STAGES_PER_PARTITION = 6;
  localparam int TRIE_STAGES = 2 * STAGES_PER_PARTITION;
  localparam int STAGE_BITS = 3;
  localparam int GLOBAL_STAGE_BITS = 4;

  // lane state
  localparam int HANDLE_BITS = 10;
  localparam int KEY_BITS = 64;
  localparam int NODE_BITS = 9;
  localparam int STRIDE_BITS = 4;
  localparam int LANE_PLAN_BITS = STRIDE_BITS * STAGES_PER_PARTITION;
  localparam int INNER_PLAN_BITS = STRIDE_BITS * (TRIE_STAGES - 1);
  localparam int NEXTHOP_BITS = 18;
  localparam int LENGTH_BITS = 7;

  // entries
  localparam int DATA_BITS = 57;
  localparam int CHECK_BITS = 7;
  localparam int WORD_BITS = DATA_BITS + CHECK_BITS;
  localparam int ENTRY_NODE_LSB = 0;
  localparam int ENTRY_PLAN_LSB = 9;
  localparam int ENTRY_CHILD_VALID = 9;
  localparam int ENTRY_MATCH_VALID = 10;
  localparam int ENTRY_NEXTHOP_LSB = 11;
  localparam int ENTRY_LENGTH_LSB = 29;

  // timing
  localparam int LATENCY_CYCLES = 6 * STAGES_PER_PARTITION + 5;
  localparam int DRAIN_CYCLES = LATENCY_CYCLES;
  localparam int STARVE_CYCLES = 1024;

  // free map
  localparam int MAP_WORDS_PER_STAGE = 16;

  // commands
  localparam logic [3:0] OP_ALLOC = 4'd1;
  localparam logic [3:0] OP_FREE = 4'd2;
  localparam logic [3:0] OP_WRITE = 4'd3;
  localparam logic [3:0] OP_WRITE_RAW = 4'd4;
  localparam logic [3:0] OP_READ = 4'd5;
  localparam logic [3:0] OP_MOVE = 4'd6;
  localparam logic [3:0] OP_SET_ENABLE = 4'd7;
  localparam logic [3:0] OP_CLEAR = 4'd8;

  // result codes
  localparam logic [3:0] RES_OK = 4'd0;
  localparam logic [3:0] RES_NO_SPACE = 4'd1;
  localparam logic [3:0] RES_INVALID = 4'd2;
  localparam logic [3:0] RES_UNCORRECTABLE = 4'd3;
  localparam logic [3:0] RES_CORRECTED = 4'd4;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_DATA_LO = 12'h008;
  localparam logic [11:0] REG_DATA_HI = 12'h00C;
  localparam logic [11:0] REG_PARENT = 12'h010;
  localparam logic [11:0] REG_CMD = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_RESULT = 12'h01C;
  localparam logic [11:0] REG_RDATA_LO = 12'h020;
  localparam logic [11:0] REG_RDATA_HI = 12'h024;
  localparam logic [11:0] REG_CORRECTED = 12'h028;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h02C;
  localparam logic [11:0] REG_ERROR_SOURCE = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;

  // scan
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_REG_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * PARTITION_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;

endpackage

// Carson-TM shared definitions

package tm_pkg;

  // Sizing
  localparam int THREADS = 6;
  localparam int LAT = 16;
  localparam int ROB_DEPTH = 32;
  localparam int DISPATCH_DEPTH = 4;
  localparam int CACHE_ENTRIES = 16;

  // Engine operation codes on req_op and resp_op
  localparam logic [1:0] OP_CAND = 2'd0;
  localparam logic [1:0] OP_REFRESH = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  // Table codes on req_table for table operations
  localparam logic [2:0] TBL_QUEUE_STATE = 3'd0;
  localparam logic [2:0] TBL_QUEUE_CONFIG = 3'd1;
  localparam logic [2:0] TBL_GROUP_STATE = 3'd2;
  localparam logic [2:0] TBL_GROUP_CONFIG = 3'd3;
  localparam logic [2:0] TBL_PORT_STATE = 3'd4;
  localparam logic [2:0] TBL_PORT_CONFIG = 3'd5;

  // req_table[0] on a refresh: restamp last without refilling
  localparam int REFRESH_RESTAMP_BIT = 0;

  // State word fields
  localparam int TOKENS_LSB = 0;
  localparam int TOKENS_W = 30;
  localparam int DEFICIT_LSB = 30;
  localparam int DEFICIT_W = 18;
  localparam int LAST_LSB = 48;
  localparam int LAST_W = 16;

  // Configuration word fields
  localparam int RATE_LSB = 0;
  localparam int RATE_W = 24;
  localparam int BURST_LSB = 24;
  localparam int BURST_W = 18;
  localparam int QUANTUM_LSB = 42;
  localparam int QUANTUM_W = 16;

  // Fraction bits of tokens and rate
  localparam int FRACTION_W = 12;

  // APB register offsets
  localparam logic [11:0] REG_TICK_SHIFT = 12'h000;
  localparam logic [11:0] REG_REFRESH_PERIOD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h010;
  localparam logic [11:0] REG_TABLE_DATA_LO = 12'h014;
  localparam logic [11:0] REG_TABLE_DATA_HI = 12'h018;
  localparam logic [11:0] REG_TABLE_CMD = 12'h01C;

  localparam logic [3:0] TICK_SHIFT_RESET = 4'd0;
  localparam logic [3:0] TICK_SHIFT_MAX = 4'd10;
  localparam logic [13:0] REFRESH_PERIOD_RESET = 14'h3FFF;

endpackage

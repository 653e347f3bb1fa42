package kvc_pkg;

  // Datapath size
  localparam int LANES = 32;
  localparam int CHANNELS = 128;
  localparam int BEAT_BITS = 1024;
  localparam int OUTLIERS = 8;
  localparam int STAT_BITS = 15;

  // Storage words
  localparam int ROW_BITS = 8;
  localparam int DENSE_BANKS = 8;
  localparam int DENSE_BITS = 64;
  localparam int SCALE_BITS = 32;
  localparam int VALUE_BITS = 128;
  localparam int INDEX_BITS = 64;

  // Macro numbers reported by BIST
  localparam int MACROS = 11;
  localparam logic [3:0] MACRO_SCALE = 4'd8;
  localparam logic [3:0] MACRO_VALUE = 4'd9;
  localparam logic [3:0] MACRO_INDEX = 4'd10;

  // BIST result codes
  localparam logic [1:0] RESULT_NOT_RUN = 2'd0;
  localparam logic [1:0] RESULT_RUNNING = 2'd1;
  localparam logic [1:0] RESULT_PASS = 2'd2;
  localparam logic [1:0] RESULT_FAIL = 2'd3;

  // TAP
  localparam int IR_BITS = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_USER_BIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h24B5_6001;
  localparam int USER_BITS = 24;
  localparam logic [3:0] START_CODE = 4'b1011;

endpackage

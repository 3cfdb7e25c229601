// Falaise-TCR constants
package falaise_pkg;

  // window geometry
  localparam int SLOTS = 7;
  localparam int ROWS = 8;
  localparam int PAIRS = ROWS - 1;
  localparam int ROW_WIDTH = 3;
  localparam int SLOT_WIDTH = (SLOTS > 8) ? 4 : 3;
  localparam int SLOT_SPAN = 1 << SLOT_WIDTH;
  localparam int INDEX_WIDTH = ROW_WIDTH + SLOT_WIDTH;
  localparam int INDEX_COUNT = ROWS * SLOT_SPAN;
  localparam int SLOT_COUNT_WIDTH = SLOT_WIDTH + 1;

  // segment record
  localparam int RECORD_WIDTH = 64;
  localparam int POSITION_WIDTH = 16;
  localparam int SLOPE_WIDTH = 10;
  localparam int CURVE_WIDTH = 10;
  localparam int CLUSTER_WIDTH = 10;
  localparam int POSITION_LSB = 0;
  localparam int SLOPE_LSB = 16;
  localparam int CURVE_LSB = 26;
  localparam int CLUSTER_A_LSB = 36;
  localparam int CLUSTER_B_LSB = 46;
  localparam int ROW_LSB = 56;
  localparam int RECORD_USED = ROW_LSB + ROW_WIDTH;
  localparam int STORE_WIDTH = POSITION_WIDTH + SLOPE_WIDTH + CURVE_WIDTH;
  localparam int OPERAND_WIDTH = STORE_WIDTH + 1;
  localparam int OPERAND_VALID_BIT = STORE_WIDTH;

  // lower-row operand, with the position window in place of the position
  localparam int FLOOR_LSB = 0;
  localparam int CEILING_LSB = POSITION_WIDTH;
  localparam int LOWER_SLOPE_LSB = 2 * POSITION_WIDTH;
  localparam int LOWER_CURVE_LSB = LOWER_SLOPE_LSB + SLOPE_WIDTH;
  localparam int LOWER_VALID_BIT = LOWER_CURVE_LSB + CURVE_WIDTH;
  localparam int LOWER_WIDTH = LOWER_VALID_BIT + 1;

  // scores and chains
  localparam int SCORE_WIDTH = 8;
  localparam int CHAIN_WIDTH = 3;
  localparam int LENGTH_WIDTH = 4;

  // result word
  localparam int RESULT_WIDTH = 32;
  localparam int RESULT_USED = 15 + 4 * SLOT_WIDTH;
  localparam int RESULT_CLONE_BIT = 11 + 3 * SLOT_WIDTH;
  localparam int LINK_FIELDS_WIDTH = 2 * SLOT_WIDTH + 4 + LENGTH_WIDTH;

  // configuration
  localparam int SWEEP_WIDTH = 4;
  localparam int CONFIG_WIDTH = SWEEP_WIDTH + POSITION_WIDTH + SCORE_WIDTH + CLUSTER_WIDTH;
  localparam logic [SWEEP_WIDTH-1:0] MAX_SWEEPS_RESET = 4'd8;
  localparam logic [POSITION_WIDTH-1:0] POSITION_CUT_RESET = 16'h0200;
  localparam logic [SCORE_WIDTH-1:0] SCORE_CUT_RESET = 8'h40;
  localparam logic [CLUSTER_WIDTH-1:0] CLUSTER_MASK_RESET = 10'h000;

  // register map, word addresses
  localparam int WORD_WIDTH = 10;
  localparam logic [WORD_WIDTH-1:0] WORD_INFO = 10'd0;
  localparam logic [WORD_WIDTH-1:0] WORD_CTRL = 10'd1;
  localparam logic [WORD_WIDTH-1:0] WORD_POSITION_CUT = 10'd2;
  localparam logic [WORD_WIDTH-1:0] WORD_SCORE_CUT = 10'd3;
  localparam logic [WORD_WIDTH-1:0] WORD_CLUSTER_MASK = 10'd4;
  localparam logic [WORD_WIDTH-1:0] WORD_STATUS = 10'd5;
  localparam logic [WORD_WIDTH-1:0] WORD_WINDOWS = 10'd8;
  localparam logic [WORD_WIDTH-1:0] WORD_RECORDS = 10'd9;
  localparam logic [WORD_WIDTH-1:0] WORD_DROPPED = 10'd10;
  localparam logic [WORD_WIDTH-1:0] WORD_CLONES = 10'd11;
  localparam logic [WORD_WIDTH-1:0] WORD_SWEEP_LIMITED = 10'd12;
  localparam logic [31:0] INFO_VALUE = {16'h4654, 8'(ROWS), 8'(SLOTS)};
  localparam int COUNTER_WIDTH = 32;

endpackage

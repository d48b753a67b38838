// Shared sizes of the occlusion classifier.
package occ_pkg;

  // TILE GEOMETRY
  localparam int TILE_COLUMNS = 64;
  localparam int TILE_ROWS = 16;
  localparam int COLUMN_BITS = 6;
  localparam int ROW_BITS = 4;
  localparam int HALF_COLUMNS = 32;

  // LABELS AND COSTS
  localparam int LABEL_BITS = 2;
  localparam int LABEL_COUNT = 4;
  localparam int DATA_BITS = 10;
  localparam int WEIGHT_BITS = 6;
  localparam int PENALTY_BITS = 4;
  localparam int COST_BITS = 13;
  localparam int VECTOR_BITS = 9;

  // COST WORD FIELDS
  localparam int WORD_BITS = 64;
  localparam int W_UP_LSB = 40;
  localparam int W_LEFT_LSB = 46;
  localparam int W_RIGHT_LSB = 52;
  localparam int W_DOWN_LSB = 58;

  // CONFIGURATION LIMITS
  localparam int MAX_PASSES = 12;
  localparam int MAX_WIDTH_TILES = 32;
  localparam int FRAME_COLUMN_BITS = 11;

endpackage

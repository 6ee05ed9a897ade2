// Muskingum-MCS package

package mcs_pkg;

  parameter int WEIGHT_WIDTH = 6;

  // Tile geometry
  localparam int LANES = 8;
  localparam int OUTPUTS = 64;
  localparam int BEATS = 4;
  localparam int BEAT_WIDTH = 16;
  localparam int INDEX_WIDTH = 3;

  // Head cell state
  localparam int COUNT_WIDTH = 7;
  localparam int AGE_WIDTH = 8;

endpackage

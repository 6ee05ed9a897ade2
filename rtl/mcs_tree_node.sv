// Tile tree node

module mcs_tree_node
  import mcs_pkg::*;
(
  input  logic [LANES-1:0][LANES-1:0] outranks,
  input  logic left_valid,
  input  logic [WEIGHT_WIDTH-1:0] left_weight,
  input  logic left_wrapped,
  input  logic [INDEX_WIDTH-1:0] left_index,
  input  logic right_valid,
  input  logic [WEIGHT_WIDTH-1:0] right_weight,
  input  logic right_wrapped,
  input  logic [INDEX_WIDTH-1:0] right_index,
  output logic winner_valid,
  output logic [WEIGHT_WIDTH-1:0] winner_weight,
  output logic winner_wrapped,
  output logic [INDEX_WIDTH-1:0] winner_index
);

  logic left_wins;

  // Look up the pair order
  // The left candidate always has the lower index, so the upper triangle of the order covers every node.
  assign left_wins = left_valid & (~right_valid | outranks[left_index][right_index]);

  // Pass the winner on
  assign winner_valid = left_valid | right_valid;
  assign winner_weight = left_wins ? left_weight : right_weight;
  assign winner_wrapped = left_wins ? left_wrapped : right_wrapped;
  assign winner_index = left_wins ? left_index : right_index;

endmodule

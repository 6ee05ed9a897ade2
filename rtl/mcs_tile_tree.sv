// Tile reduction trees

module mcs_tile_tree
  import mcs_pkg::*;
(
  input  logic [LANES-1:0][OUTPUTS-1:0] residue,
  input  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight,
  input  logic [LANES-1:0] wrapped,
  input  logic [LANES-1:0][LANES-1:0] outranks,
  output logic [OUTPUTS-1:0] root_valid,
  output logic [OUTPUTS-1:0][WEIGHT_WIDTH-1:0] root_weight,
  output logic [OUTPUTS-1:0] root_wrapped,
  output logic [OUTPUTS-1:0][INDEX_WIDTH-1:0] root_index
);

  for (genvar j = 0; j < OUTPUTS; j++) begin : g_output

    // Number the nodes in heap order
    // Node n has children 2n and 2n+1, and leaves 8 to 15 hold inputs 0 to 7.
    logic [2*LANES-1:1] node_valid;
    logic [2*LANES-1:1][WEIGHT_WIDTH-1:0] node_weight;
    logic [2*LANES-1:1] node_wrapped;
    logic [2*LANES-1:1][INDEX_WIDTH-1:0] node_index;

    // Form the requests of this output
    for (genvar i = 0; i < LANES; i++) begin : g_leaf
      assign node_valid[LANES+i] = residue[i][j];
      assign node_weight[LANES+i] = weight[i];
      assign node_wrapped[LANES+i] = wrapped[i];
      assign node_index[LANES+i] = INDEX_WIDTH'(i);
    end

    // Reduce eight requesters to one
    for (genvar n = 1; n < LANES; n++) begin : g_node
      mcs_tree_node u_node (
        .outranks(outranks),
        .left_valid(node_valid[2*n]),
        .left_weight(node_weight[2*n]),
        .left_wrapped(node_wrapped[2*n]),
        .left_index(node_index[2*n]),
        .right_valid(node_valid[2*n+1]),
        .right_weight(node_weight[2*n+1]),
        .right_wrapped(node_wrapped[2*n+1]),
        .right_index(node_index[2*n+1]),
        .winner_valid(node_valid[n]),
        .winner_weight(node_weight[n]),
        .winner_wrapped(node_wrapped[n]),
        .winner_index(node_index[n])
      );
    end

    // Take the root
    assign root_valid[j] = node_valid[1];
    assign root_weight[j] = node_weight[1];
    assign root_wrapped[j] = node_wrapped[1];
    assign root_index[j] = node_index[1];

  end

endmodule

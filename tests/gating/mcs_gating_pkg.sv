// Clock gate and winner register checks

package mcs_gating_pkg;

  localparam int MAX_TILES = 8;
  localparam int MAX_GATES = 16 * MAX_TILES;

  // Run state, written by the testbench
  int error_count = 0;
  int error_limit = 30;
  longint edge_number = 0;
  int cycle_phase = -1;

  // Gated clock edges, one counter per clock gate
  int unsigned gate_edges[MAX_GATES] = '{default: 0};
  int gate_probes[MAX_GATES] = '{default: 0};
  int wrapper_probes = 0;

  // Winner register check, one probe per loop port
  int winner_probes[MAX_TILES] = '{default: 0};
  longint winner_edges_checked[MAX_TILES] = '{default: 0};
  longint winner_root_moves[MAX_TILES] = '{default: 0};

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR edge %0d: %s", edge_number, message);
  endfunction

  // Return the number that follows key in path, or -1
  function automatic int number_after(string path, string key);
    int value;
    for (int at = 0; at + key.len() <= path.len(); at++) begin
      if (path.substr(at, at + key.len() - 1) == key) begin
        value = -1;
        for (int digit = at + key.len(); digit < path.len(); digit++) begin
          if (path[digit] < "0" || path[digit] > "9")
            break;
          value = (value < 0 ? 0 : 10 * value) + int'(path[digit] - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string key);
    for (int at = 0; at + key.len() <= path.len(); at++)
      if (path.substr(at, at + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // The tile alone has no u_tile level above its lanes
  function automatic int tile_of(string path);
    int tile = number_after(path, "u_tile");
    return tile < 0 ? 0 : tile;
  endfunction

  // Gate 16t + 2i is the head gate of lane i of tile t, and 16t + 2i + 1 its ingress gate
  function automatic int gate_of(string path);
    int tile = tile_of(path);
    int lane = number_after(path, "g_lane[");
    bit ingress = contains(path, "u_ingress_gate");
    if (lane < 0 || lane > 7 || tile > 7)
      return -1;
    if (!ingress && !contains(path, "u_head_gate"))
      return -1;
    return 16 * tile + 2 * lane + int'(ingress);
  endfunction

  function automatic string gate_name(int gate);
    string kind = "head";
    if (gate % 2)
      kind = "ingress";
    return $sformatf("tile %0d lane %0d %s gate", gate / 16, (gate % 16) / 2, kind);
  endfunction

endpackage

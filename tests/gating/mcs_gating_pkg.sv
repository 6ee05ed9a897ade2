// Clock gate and winner register checks

package mcs_gating_pkg;

  localparam int MAX_TILES = 8;

  // Gates of a lane, then the tile's own gates
  localparam int LANE_GATES = 11;
  localparam int TILE_GATES = 8 * LANE_GATES + 5;
  localparam int MAX_GATES = TILE_GATES * MAX_TILES;

  typedef enum int {
    GATE_RESIDUE,
    GATE_RETURN,
    GATE_AGE,
    GATE_INGRESS,
    GATE_SECTION,
    GATE_WINNER,
    GATE_KEY
  } gate_kind_t;

  // Run state, written by the testbench
  int error_count = 0;
  int error_limit = 30;
  longint edge_number = 0;
  int cycle_phase = -1;

  // Gated clock edges, one counter per clock gate
  int unsigned gate_edges[MAX_GATES] = '{default: 0};
  int gate_probes[MAX_GATES] = '{default: 0};
  int wrapper_probes = 0;

  // The top's own gates: the two drop register gates and the applied mask's gate
  localparam int TOP_GATES = 3;
  localparam int TOP_DROP_LO = 0;
  localparam int TOP_DROP_HI = 1;
  localparam int TOP_APPLIED = 2;
  int unsigned top_gate_edges[TOP_GATES] = '{default: 0};
  int top_gate_probes[TOP_GATES] = '{default: 0};
  int top_wrapper_probes = 0;

  // Applied drop mask check, one probe in the select
  int drop_probes = 0;
  longint drop_edges_checked = 0;
  longint drop_loads_checked = 0;
  longint drop_load_moves = 0;
  longint drop_reset_checks = 0;
  longint drop_reset_clears = 0;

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

  // Tell the top's own gates from the tiles'
  function automatic bit outside_tiles(string path);
    return !contains(path, "u_tile") && (contains(path, "u_ahb_regs") || contains(path, "u_select"));
  endfunction

  function automatic int top_gate_of(string path);
    if (contains(path, "u_drop_lo_gate"))
      return TOP_DROP_LO;
    if (contains(path, "u_drop_hi_gate"))
      return TOP_DROP_HI;
    if (contains(path, "u_applied_gate"))
      return TOP_APPLIED;
    return -1;
  endfunction

  function automatic string top_gate_name(int gate);
    case (gate)
      TOP_DROP_LO: return "OUT_DROP_LO gate";
      TOP_DROP_HI: return "OUT_DROP_HI gate";
      default:     return "applied drop mask gate";
    endcase
  endfunction

  // Number the gates of tile t from 93t
  // Lane i holds 11i to 11i + 10: the residue gates of beats 0 to 3, the return, age and ingress gates,
  // and the section gates of beats 0 to 3. The winner gates of beats 0 to 3 and the key gate follow at 88.
  function automatic int gate_of(string path);
    int tile = tile_of(path);
    int lane = number_after(path, "g_lane[");
    int beat = -1;
    int slot;
    if (tile > MAX_TILES - 1)
      return -1;

    // Find the tile's own gates
    if (contains(path, "u_key_gate"))
      return TILE_GATES * tile + 92;
    if (contains(path, "u_winner_gate")) begin
      beat = number_after(path, "g_winner[");
      if (beat < 0 || beat > 3)
        return -1;
      return TILE_GATES * tile + 88 + beat;
    end

    // Find the lane's gates
    if (lane < 0 || lane > 7)
      return -1;
    if (contains(path, "u_residue_gate")) begin
      beat = number_after(path, "g_residue[");
      slot = beat;
    end else if (contains(path, "u_section_gate")) begin
      beat = number_after(path, "g_section[");
      slot = 7 + beat;
    end else begin
      beat = 0;
      if (contains(path, "u_return_gate"))
        slot = 4;
      else if (contains(path, "u_age_gate"))
        slot = 5;
      else if (contains(path, "u_ingress_gate"))
        slot = 6;
      else
        return -1;
    end
    if (beat < 0 || beat > 3)
      return -1;
    return TILE_GATES * tile + LANE_GATES * lane + slot;
  endfunction

  function automatic int gate_tile(int gate);
    return gate / TILE_GATES;
  endfunction

  // Lane of the block, or -1 for a gate of the whole tile
  function automatic int gate_lane(int gate);
    int slot = gate % TILE_GATES;
    if (slot >= 8 * LANE_GATES)
      return -1;
    return 8 * gate_tile(gate) + slot / LANE_GATES;
  endfunction

  function automatic gate_kind_t gate_kind(int gate);
    int slot = gate % TILE_GATES;
    if (slot == 92)
      return GATE_KEY;
    if (slot >= 88)
      return GATE_WINNER;
    slot = slot % LANE_GATES;
    if (slot < 4)
      return GATE_RESIDUE;
    if (slot == 4)
      return GATE_RETURN;
    if (slot == 5)
      return GATE_AGE;
    if (slot == 6)
      return GATE_INGRESS;
    return GATE_SECTION;
  endfunction

  // Beat of a residue, section or winner gate
  function automatic int gate_beat(int gate);
    int slot = gate % TILE_GATES;
    if (slot >= 88)
      return slot - 88;
    slot = slot % LANE_GATES;
    if (slot < 4)
      return slot;
    if (slot > 6)
      return slot - 7;
    return 0;
  endfunction

  function automatic string kind_label(gate_kind_t kind);
    case (kind)
      GATE_RESIDUE: return "residue";
      GATE_RETURN:  return "return";
      GATE_AGE:     return "age";
      GATE_INGRESS: return "ingress";
      GATE_SECTION: return "section";
      GATE_WINNER:  return "winner";
      default:      return "key";
    endcase
  endfunction

  function automatic string gate_name(int gate);
    int tile = gate_tile(gate);
    int lane = gate_lane(gate) % 8;
    int beat = gate_beat(gate);
    case (gate_kind(gate))
      GATE_RESIDUE: return $sformatf("tile %0d lane %0d residue gate %0d", tile, lane, beat);
      GATE_RETURN:  return $sformatf("tile %0d lane %0d return gate", tile, lane);
      GATE_AGE:     return $sformatf("tile %0d lane %0d age gate", tile, lane);
      GATE_INGRESS: return $sformatf("tile %0d lane %0d ingress gate", tile, lane);
      GATE_SECTION: return $sformatf("tile %0d lane %0d section gate %0d", tile, lane, beat);
      GATE_WINNER:  return $sformatf("tile %0d winner gate %0d", tile, beat);
      default:      return $sformatf("tile %0d key gate", tile);
    endcase
  endfunction

endpackage

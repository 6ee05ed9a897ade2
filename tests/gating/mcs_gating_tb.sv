// Clock gating and winner register testbench

module mcs_gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mcs_pkg::*;
  import mcs_gating_pkg::*;

`ifdef GATING_TILE
  localparam int TILES = 1;
`else
  localparam int TILES = 8;
`endif
  localparam int LANE_COUNT = 8 * TILES;
  localparam int GATES = TILE_GATES * TILES;

  // An idle lane's gates are held to be shut from three slots after its last activity, which
  // covers the key register that keeps the lane's gates open to the end of the last return.
  localparam int QUIET_EDGES = 24;

  // Length of the scan_en window, more than a slot
  localparam int SCAN_CYCLES = 10;

  // Minimum length of rst_n
  localparam int RESET_CYCLES = 16;

  localparam longint EDGE_LIMIT = 20000;
  localparam int DRAIN_SLOTS = 400;

  // Restart cases by what the line card holds: no cell, one cell, a staged cell, a partial cell
  localparam int RESTART_KINDS = 4;
  localparam int DOMAINS = TILES > 1 ? 2 : 1;
  localparam int RESTART_MIN_SLOTS = 32;
  localparam int RESTART_SLOTS = 300;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PWR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_PWR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_SLOT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_OUT_DROP_LO = 12'h018;
  localparam logic [11:0] ADDR_OUT_DROP_HI = 12'h01C;
  localparam logic [11:0] ADDR_UNLISTED = 12'h020;

  // The top stays in reset for 3 cycles after rst_n rises: the synchronizer and the reset registers
  localparam int TOP_RESET_TAIL = 3;

  // Batches of drop register sequences, and the most batches to cover every phase
  localparam int DROP_BATCH = 60;
  localparam int DROP_BATCHES = 20;

  typedef logic [OUTPUTS-1:0] mask_t;

  real period_ns;
  int seed;

  // Ports
  logic sclk;
  logic rst_n;
  logic [LANE_COUNT-1:0] req_valid;
  logic [LANE_COUNT-1:0] req_first;
  logic [16*LANE_COUNT-1:0] req_data;
  logic [LANE_COUNT-1:0] req_restart;
  logic [LANE_COUNT-1:0] req_ready;
  logic [LANE_COUNT-1:0] gnt_valid;
  logic [16*LANE_COUNT-1:0] gnt_data;
  logic [LANE_COUNT-1:0] gnt_restart;
  logic scan_en;

`ifdef GATING_TILE
  logic [15:0] up_valid;
  logic [16*WEIGHT_WIDTH-1:0] up_weight;
  logic [15:0] up_wrap;
  logic [15:0] down_won;
  logic slot_start;
  logic [5:0] slot_offset;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  mcs_tile dut (
    .sclk        (sclk),
    .rst_n       (rst_n),
    .tile_id     (3'd0),
    .req_valid   (req_valid),
    .req_first   (req_first),
    .req_restart (req_restart),
    .req_data    (req_data),
    .req_ready   (req_ready),
    .gnt_valid   (gnt_valid),
    .gnt_restart (gnt_restart),
    .gnt_data    (gnt_data),
    .up_valid    (up_valid),
    .up_weight   (up_weight),
    .up_wrap     (up_wrap),
    .down_won    (down_won),
    .slot_start  (slot_start),
    .slot_offset (slot_offset),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  logic xbar_valid;
  logic xbar_half;
  logic [223:0] xbar_sel;
  logic HSEL;
  logic [11:0] HADDR;
  logic [1:0] HTRANS;
  logic HWRITE;
  logic [2:0] HSIZE;
  logic [31:0] HWDATA;
  logic HREADY;
  logic [31:0] HRDATA;
  logic HREADYOUT;
  logic HRESP;
  logic scan_mode;
  logic scan_clamp;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  mcs_top dut (
    .sclk        (sclk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_first   (req_first),
    .req_data    (req_data),
    .req_restart (req_restart),
    .req_ready   (req_ready),
    .gnt_valid   (gnt_valid),
    .gnt_data    (gnt_data),
    .gnt_restart (gnt_restart),
    .xbar_valid  (xbar_valid),
    .xbar_half   (xbar_half),
    .xbar_sel    (xbar_sel),
    .HSEL        (HSEL),
    .HADDR       (HADDR),
    .HTRANS      (HTRANS),
    .HWRITE      (HWRITE),
    .HSIZE       (HSIZE),
    .HWDATA      (HWDATA),
    .HREADY      (HREADY),
    .HRDATA      (HRDATA),
    .HREADYOUT   (HREADYOUT),
    .HRESP       (HRESP),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_clamp  (scan_clamp),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Probes on every clock gate and every loop port
  bind ICGx1_ASAP7_75t_R mcs_gate_probe #(.CELL(1'b1)) u_gate_probe (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE),
    .GCLK(GCLK)
  );

  bind mcs_clock_gate mcs_gate_probe #(.CELL(1'b0)) u_wrapper_probe (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

`ifndef GATING_TILE
  bind mcs_select mcs_drop_probe u_drop_probe (
    .sclk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .held(drop_applied),
    .offered(out_drop)
  );
`endif

  bind mcs_loop_port mcs_winner_probe u_winner_probe (
    .sclk(sclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .held({winner_valid, winner_weight, winner_wrapped, winner_index}),
    .offered({root_valid, root_weight[OUTPUTS-1:BEAT_WIDTH], root_wrapped[OUTPUTS-1:BEAT_WIDTH],
              root_index})
  );

  // Random numbers

  bit [63:0] rng_state;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand32() % 32'(limit));
  endfunction

  function automatic mask_t rand_mask();
    mask_t first = {rand32(), rand32()};
    mask_t second = {rand32(), rand32()};
    mask_t third = {rand32(), rand32()};
    mask_t mask;
    case (rand_below(5))
      0: mask = mask_t'(1) << rand_below(OUTPUTS);
      1: mask = first & second & third;
      2: mask = first & second;
      3: mask = first;
      default: mask = first | second;
    endcase
    if (mask == '0)
      mask = mask_t'(1) << rand_below(OUTPUTS);
    return mask;
  endfunction

  // Slot phase of the current cycle, -1 while unknown
  int phase;
  int slot_index;
`ifdef GATING_TILE
  logic [15:0] up_valid_before;
`endif

  // Reset state
  int reset_edges;
  bit switched_hold[TILES];
  bit switched_check[TILES];

  // Line cards
  mask_t send_queue[LANE_COUNT][$];
  bit send_sole[LANE_COUNT][$];
  bit traffic_hold;

  bit tx_active[LANE_COUNT];
  mask_t tx_mask[LANE_COUNT];
  bit tx_sole[LANE_COUNT];
  int tx_beat[LANE_COUNT];

  int flight_count[LANE_COUNT];
  mask_t flight_residue[LANE_COUNT][2];
  bit flight_sole[LANE_COUNT][2];
  int flight_returns[LANE_COUNT][2];

  int rx_run[LANE_COUNT];
  mask_t rx_bits[LANE_COUNT];

  int quiet_edges[LANE_COUNT];
  longint cells_sent;
  longint cells_retired;
  longint cells_dropped;

  // Line card restarts
  // restart_pending follows the lane's pending flag in the cycle being judged. The line card forgets
  // its cells at once, while the bench keeps them until the drop, because the returns of the slot of
  // the drop still belong to the dropped head cell.
  bit restart_enable;
  bit gap_traffic;
  int restart_hold[LANE_COUNT];
  bit restart_pending[LANE_COUNT];
  int junk_beats[LANE_COUNT];
  int restart_cases[DOMAINS][RESTART_KINDS][8];
  int restart_tile_kinds[TILES][RESTART_KINDS];
  longint restarts;
  longint ready_low_checks;
  longint ready_high_checks;

  // Lane state of the cycle that the next edge ends
  // A lane is active while it holds a complete cell, and to the end of the slot in which its last
  // cell retires, because the key's valid flag holds until the next phase 0. take_beat is the beat
  // position taken at that edge, or -1.
  bit lane_active[LANE_COUNT];
  bit retired_in_slot[LANE_COUNT];
  int take_beat[LANE_COUNT];

  // Gate checks
  int unsigned gate_seen[GATES];
  longint open_checks[GATES];
  longint shut_checks[GATES];
  longint phase_open_checks[GATES];
  longint phase_shut_checks[GATES];
  longint busy_shut_checks[GATES];
  longint scan_checks[GATES];
  longint restart_checks[GATES];
  longint pending_checks[GATES];
  bit hierarchy;

`ifndef GATING_TILE
  // AHB-Lite transfers, one a cycle
  // OTHER is another slave's address phase, and HOLD an address phase to this slave held off by the
  // other slave's low HREADY, so a HOLD follows an OTHER.
  typedef enum int {AHB_NONE, AHB_WRITE, AHB_READ, AHB_IDLE, AHB_BUSY, AHB_OTHER, AHB_HOLD} ahb_kind_t;
  typedef struct {
    ahb_kind_t kind;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_item_t;

  localparam ahb_item_t AHB_NOTHING = '{AHB_NONE, 12'h000, 32'h0};

  bit [63:0] bus_rng_state;
  ahb_item_t ahb_queue[$];
  ahb_item_t ahb_address;
  ahb_item_t ahb_data;
  ahb_item_t ahb_prior;
  bit ahb_taken;

  // Top reset: 2 in reset, 1 in the cycle whose edge the reset has not reached yet, 0 out of reset
  int release_edges;
  int top_reset_state;

  // Drop registers as written, and the top's gate checks
  logic [31:0] drop_model[2];
  int unsigned top_gate_seen[TOP_GATES];
  longint top_open_checks[TOP_GATES];
  longint top_scan_checks[TOP_GATES];
  longint top_phase_open_checks[TOP_GATES];
  longint top_phase_shut_checks[TOP_GATES];
  longint drop_other_write_checks[2];
  longint drop_read_checks[2];
  longint drop_held_off_checks[2];
  int drop_write_phases[2][8];
  longint drop_writes;
  longint drop_readback_checks;
  longint first_cycle_accesses;
  longint applied_first_slot_checks;
`endif

  // Count rising edges for the messages
  always @(posedge sclk) begin
    edge_number <= edge_number + 1;
  end

  function automatic bit tile_in_reset(int tile);
    return !rst_n || switched_hold[tile];
  endfunction

  function automatic bit lane_busy(int lane);
    return tx_active[lane] || flight_count[lane] > 0 || send_queue[lane].size() > 0 ||
           rx_run[lane] > 0 || req_valid[lane] || req_restart[lane] || restart_hold[lane] > 0 ||
           restart_pending[lane] || junk_beats[lane] > 0;
  endfunction

  function automatic bit all_idle();
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (lane_busy(lane))
        return 1'b0;
    return 1'b1;
  endfunction

  // Give the edges that a gate must pass in the cycle just ended: 1, 0, or -1 where it may do either
  function automatic int gate_expected(int gate);
    int lane = gate_lane(gate);
    int beat = gate_beat(gate);
    bit active = lane >= 0 && lane_active[lane];
    case (gate_kind(gate))
      GATE_RESIDUE: return int'(active && (phase == beat + 3 || phase == 7));
      GATE_RETURN:  return int'(active && phase >= 3);
      GATE_AGE:     return int'(active && phase == 7);
      GATE_SECTION: return int'(take_beat[lane] == beat);
      GATE_WINNER:  return int'(phase == 1);
      GATE_KEY:     return int'(phase == 0);
      // The staged flag is not followed exactly, so a busy lane's ingress gate may do either.
      // A restart and its pending flag hold the gate open to the drop.
      default:      return req_valid[lane] || req_restart[lane] || restart_pending[lane] ? 1 : active ? -1 : 0;
    endcase
  endfunction

  function automatic string lane_state(int gate);
    int lane = gate_lane(gate);
    if (lane < 0)
      return "";
    if (gate_kind(gate) == GATE_SECTION)
      return take_beat[lane] < 0 ? ", no beat taken" : $sformatf(", beat %0d taken", take_beat[lane]);
    if (gate_kind(gate) == GATE_INGRESS && req_restart[lane])
      return ", req_restart high";
    if (gate_kind(gate) == GATE_INGRESS && restart_pending[lane])
      return ", restart pending";
    return lane_active[lane] ? ", lane active" : ", lane idle";
  endfunction

  // Judge the gated clocks at the edge just passed
  function automatic void check_gates();
    for (int gate = 0; gate < GATES; gate++) begin
      int unsigned passed = gate_edges[gate] - gate_seen[gate];
      int tile = gate_tile(gate);
      int lane = gate_lane(gate);
      gate_seen[gate] = gate_edges[gate];

      // Open in reset
      if (reset_edges >= 2 || switched_check[tile]) begin
        open_checks[gate]++;
        if (passed != 1)
          fail($sformatf("%s passed %0d clock edges in a cycle while its tile is in reset",
                         gate_name(gate), passed));
        continue;
      end
      if (reset_edges != 0 || switched_hold[tile])
        continue;

      // Open with scan_en
      if (scan_en) begin
        scan_checks[gate]++;
        if (passed != 1)
          fail($sformatf("%s passed %0d clock edges in a cycle with scan_en high", gate_name(gate),
                         passed));
        continue;
      end

      // Shut on an idle lane
      if (lane >= 0 && quiet_edges[lane] >= QUIET_EDGES) begin
        shut_checks[gate]++;
        if (passed != 0)
          fail($sformatf("%s passed a clock edge %0d cycles into an idle stretch of its lane",
                         gate_name(gate), quiet_edges[lane]));
      end

      // Open exactly in the gate's phases and lane state
      if (phase >= 0) begin
        int expected = gate_expected(gate);
        if (expected == 1) begin
          phase_open_checks[gate]++;
          if (gate_kind(gate) == GATE_INGRESS && req_restart[lane])
            restart_checks[gate]++;
          else if (gate_kind(gate) == GATE_INGRESS && restart_pending[lane] && !req_valid[lane])
            pending_checks[gate]++;
          if (passed != 1)
            fail($sformatf("%s passed %0d clock edges in phase %0d where it must open%s",
                           gate_name(gate), passed, phase, lane_state(gate)));
        end else if (expected == 0) begin
          phase_shut_checks[gate]++;
          if (lane < 0 || lane_active[lane] || take_beat[lane] >= 0)
            busy_shut_checks[gate]++;
          if (passed != 0)
            fail($sformatf("%s passed %0d clock edges in phase %0d where it must stay shut%s",
                           gate_name(gate), passed, phase, lane_state(gate)));
        end
      end
    end
  endfunction

`ifndef GATING_TILE
  function automatic bit [31:0] bus_rand32();
    bus_rng_state ^= bus_rng_state << 13;
    bus_rng_state ^= bus_rng_state >> 7;
    bus_rng_state ^= bus_rng_state << 17;
    return bus_rng_state[63:32] ^ bus_rng_state[31:0];
  endfunction

  function automatic int bus_rand_below(int limit);
    return int'(bus_rand32() % 32'(limit));
  endfunction

  // Drop register of a word address: 0 for OUT_DROP_LO, 1 for OUT_DROP_HI, else -1
  function automatic int drop_register(logic [11:0] address);
    if (address[11:2] == ADDR_OUT_DROP_LO[11:2])
      return 0;
    if (address[11:2] == ADDR_OUT_DROP_HI[11:2])
      return 1;
    return -1;
  endfunction

  function automatic bit writes_drop(ahb_item_t item, int register);
    return item.kind == AHB_WRITE && drop_register(item.address) == register;
  endfunction

  function automatic bit reads_drop(ahb_item_t item, int register);
    return item.kind == AHB_READ && drop_register(item.address) == register;
  endfunction

  // An address phase to the register that the slave must not take
  function automatic bit refused_drop(ahb_item_t item, int register);
    return item.kind inside {AHB_IDLE, AHB_BUSY, AHB_OTHER, AHB_HOLD} && drop_register(item.address) == register;
  endfunction

  function automatic string phase_label();
    return phase < 0 ? "the first slot after reset" : $sformatf("phase %0d", phase);
  endfunction

  // Judge the top's gates at the edge just passed
  // A drop register gate opens exactly in the data phase of a write to its register, and the applied
  // mask's gate in phase 0 of a slot that follows a complete slot; both open in every cycle of the
  // top's reset and with scan_en.
  function automatic void check_top_gates();
    for (int gate = 0; gate < TOP_GATES; gate++) begin
      int unsigned passed = top_gate_edges[gate] - top_gate_seen[gate];
      bit expected;
      top_gate_seen[gate] = top_gate_edges[gate];

      // Open in reset
      if (top_reset_state == 1)
        continue;
      if (top_reset_state == 2) begin
        top_open_checks[gate]++;
        if (passed != 1)
          fail($sformatf("%s passed %0d clock edges in a cycle while the top is in reset", top_gate_name(gate),
                         passed));
        continue;
      end

      // Open with scan_en
      if (scan_en) begin
        top_scan_checks[gate]++;
        if (passed != 1)
          fail($sformatf("%s passed %0d clock edges in a cycle with scan_en high", top_gate_name(gate), passed));
        continue;
      end

      // Open exactly for a write or a load
      if (gate == TOP_APPLIED) begin
        expected = phase == 0;
        if (release_edges == TOP_RESET_TAIL + 1)
          applied_first_slot_checks++;
      end else begin
        expected = writes_drop(ahb_data, gate);
        if (!expected && writes_drop(ahb_data, 1 - gate))
          drop_other_write_checks[gate]++;
        if (!expected && reads_drop(ahb_data, gate))
          drop_read_checks[gate]++;
        if (!expected && refused_drop(ahb_prior, gate))
          drop_held_off_checks[gate]++;
      end
      if (expected) begin
        top_phase_open_checks[gate]++;
        if (passed != 1)
          fail($sformatf("%s passed %0d clock edges in %s where it must open", top_gate_name(gate), passed,
                         phase_label()));
      end else begin
        top_phase_shut_checks[gate]++;
        if (passed != 0)
          fail($sformatf("%s passed %0d clock edges in %s where it must stay shut%s", top_gate_name(gate),
                         passed, phase_label(), ahb_data.kind == AHB_NONE ? "" :
                         $sformatf(", data phase of %s to 0x%h", ahb_data.kind.name(), ahb_data.address)));
      end
    end
  endfunction

  // Follow the drop registers over the edge just passed, and check a read in the coming data phase
  function automatic void follow_drop_registers();
    int register;
    if (top_reset_state == 2) begin
      drop_model[0] = '0;
      drop_model[1] = '0;
    end else if (ahb_data.kind == AHB_WRITE && drop_register(ahb_data.address) >= 0) begin
      register = drop_register(ahb_data.address);
      drop_model[register] = ahb_data.data;
      drop_writes++;
      if (phase >= 0)
        drop_write_phases[register][phase]++;
    end else if (scan_en) begin
      drop_model[0] = HWDATA;
      drop_model[1] = HWDATA;
    end

    // Take the address phase of the cycle just ended
    ahb_taken = ahb_address.kind inside {AHB_WRITE, AHB_READ} && top_reset_state != 2;
    if (ahb_taken && release_edges == TOP_RESET_TAIL + 1)
      first_cycle_accesses++;
    register = drop_register(ahb_address.address);
    if (ahb_taken && ahb_address.kind == AHB_READ && register >= 0) begin
      drop_readback_checks++;
      if (HRDATA !== drop_model[register])
        fail($sformatf("read of 0x%h returned %h where %h was written", ahb_address.address, HRDATA,
                       drop_model[register]));
    end
  endfunction

  // Drive the data phase of the last address phase, then the next address phase
  // HWDATA carries noise outside a write's data phase, so a gate that opens then shows in the registers.
  function automatic void drive_bus();
    ahb_prior = ahb_address;
    ahb_data = ahb_taken ? ahb_address : AHB_NOTHING;
    HWDATA = ahb_data.kind == AHB_WRITE ? ahb_data.data : bus_rand32();
    if (ahb_queue.size() > 0 && rst_n && release_edges >= TOP_RESET_TAIL)
      ahb_address = ahb_queue.pop_front();
    else
      ahb_address = AHB_NOTHING;
    HSEL = ahb_address.kind inside {AHB_WRITE, AHB_READ, AHB_IDLE, AHB_BUSY, AHB_HOLD};
    HTRANS = ahb_address.kind == AHB_BUSY ? 2'b01 :
             ahb_address.kind inside {AHB_WRITE, AHB_READ, AHB_OTHER, AHB_HOLD} ? 2'b10 : 2'b00;
    HWRITE = !(ahb_address.kind inside {AHB_NONE, AHB_READ});
    HADDR = ahb_address.address;
    HSIZE = 3'b010;
    HREADY = ahb_address.kind != AHB_HOLD && HREADYOUT !== 1'b0;
  endfunction
`endif

  // Apply a complete grant return to the lane's head cell
  function automatic void take_return(int lane);
    mask_t bits = rx_bits[lane];
    if (gnt_restart[lane])
      return;
    if (flight_count[lane] == 0) begin
      fail($sformatf("lane %0d: grant return %h with no cell in the scheduler", lane, bits));
      return;
    end
    if ((bits & ~flight_residue[lane][0]) != '0)
      fail($sformatf("lane %0d: grants %h outside the residue %h", lane, bits,
                     flight_residue[lane][0]));
    flight_residue[lane][0] &= ~bits;
    flight_returns[lane][0]++;
    if (flight_sole[lane][0] && flight_returns[lane][0] == 1 && flight_residue[lane][0] != '0)
      fail($sformatf("lane %0d: outputs %h had no other request but were not granted in the cell's first slot",
                     lane, flight_residue[lane][0]));
    if (flight_residue[lane][0] == '0) begin
      flight_residue[lane][0] = flight_residue[lane][1];
      flight_sole[lane][0] = flight_sole[lane][1];
      flight_returns[lane][0] = flight_returns[lane][1];
      flight_count[lane]--;
      retired_in_slot[lane] = 1'b1;
      cells_retired++;
    end
  endfunction

  // Forget the lane's cells at the drop, and let its line card come back with stray beats and new cells
  function automatic void drop_cells(int lane);
    cells_dropped += flight_count[lane];
    flight_count[lane] = 0;
    if (restart_enable) begin
      junk_beats[lane] = rand_below(4);
      for (int k = rand_below(3); k > 0; k--) begin
        send_queue[lane].push_back(rand_mask());
        send_sole[lane].push_back(1'b0);
      end
    end
  endfunction

  // Follow each lane's pending flag to the drop at the end of phase 7
  // Called before the phase advances, so phase is still that of the cycle just ended.
  function automatic void follow_restarts(ref bit dropped[LANE_COUNT]);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      dropped[lane] = restart_pending[lane] && phase == 7;
      restart_pending[lane] = (restart_pending[lane] && phase != 7) || req_restart[lane];
      if (dropped[lane])
        drop_cells(lane);
    end
  endfunction

  // Hold req_ready low while a restart is pending, and high in the cycle after the drop
  function automatic void check_restart_ready(bit dropped[LANE_COUNT]);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      int tile = lane / 8;
      if (tile_in_reset(tile) || switched_check[tile])
        continue;
      if (restart_pending[lane]) begin
        ready_low_checks++;
        if (req_ready[lane])
          fail($sformatf("lane %0d: req_ready high in phase %0d while a restart is pending", lane, phase));
      end else if (dropped[lane]) begin
        ready_high_checks++;
        if (!req_ready[lane])
          fail($sformatf("lane %0d: req_ready low in the cycle after the restart's drop", lane));
      end
    end
  endfunction

  // Read the outputs after the edge
  function automatic void observe();
    bit dropped[LANE_COUNT];

    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;

    check_gates();
`ifndef GATING_TILE
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 1000)
      release_edges++;
    top_reset_state = !rst_n ? (reset_edges >= 2 ? 2 : 1) : release_edges <= TOP_RESET_TAIL ? 2 : 0;
    check_top_gates();
    follow_drop_registers();
`endif
    follow_restarts(dropped);

    // Follow the slot phase
`ifdef GATING_TILE
    if (phase >= 0)
      phase = (phase + 1) % 8;
    if (phase == 0)
      slot_index++;
`else
    if (!rst_n) begin
      phase = -1;
    end else if (phase >= 0) begin
      phase = (phase + 1) % 8;
      if (phase == 0)
        slot_index++;
      if (xbar_valid != (phase <= 1))
        fail($sformatf("xbar_valid is %0d in phase %0d", xbar_valid, phase));
    end else if (xbar_valid) begin
      phase = 0;
      slot_index = 1;
    end
`endif
    cycle_phase = phase;
    if (phase == 0)
      for (int lane = 0; lane < LANE_COUNT; lane++)
        retired_in_slot[lane] = 1'b0;

    // Collect grant returns
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (gnt_valid[lane]) begin
        rx_bits[lane][16 * rx_run[lane] +: 16] = gnt_data[16 * lane +: 16];
        rx_run[lane]++;
        if (rx_run[lane] == 4) begin
          take_return(lane);
          rx_run[lane] = 0;
        end
      end else begin
        rx_run[lane] = 0;
      end
    end

    check_restart_ready(dropped);

    // Note the lanes that hold a cell in the coming cycle
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_active[lane] = flight_count[lane] > 0 || retired_in_slot[lane];
  endfunction

  // Kind of restart case by what the line card holds
  function automatic int restart_kind(int lane);
    if (tx_active[lane] && tx_beat[lane] > 0)
      return 3;
    return flight_count[lane];
  endfunction

  // Raise restarts where a case is still open, and now and then elsewhere
  // The line card forgets its cells and holds req_restart for one or two cycles.
  function automatic void choose_restarts();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      int tile = lane / 8;
      int domain = tile >= 4 ? 1 : 0;
      int kind;
      bit open_case;
      if (restart_hold[lane] > 0 || restart_pending[lane] || junk_beats[lane] > 0 || phase < 0 ||
          tile_in_reset(tile) || switched_check[tile])
        continue;
      kind = restart_kind(lane);
      open_case = restart_cases[domain][kind][phase] == 0 || restart_tile_kinds[tile][kind] == 0;
      if (open_case ? rand_below(8) == 0 : rand_below(256) == 0) begin
        restart_hold[lane] = 1 + rand_below(2);
        restart_cases[domain][kind][phase]++;
        restart_tile_kinds[tile][kind]++;
        restarts++;
        send_queue[lane].delete();
        send_sole[lane].delete();
        tx_active[lane] = 1'b0;
      end
    end
  endfunction

  // Drive the inputs of the next cycle
  function automatic void drive();
`ifdef GATING_TILE
    // Stand in for the top: slot marker, offset and a grant of every winner
    // slot_start varies in reset, as the top drives it to a tile in its switched reset.
    slot_start = rst_n ? phase == 0 : reset_edges % 8 == 0;
    slot_offset = 6'(slot_index < 0 ? 0 : slot_index);
    down_won = (phase >= 3 && phase <= 6) ? up_valid_before : '0;
    up_valid_before = up_valid;
`else
    drive_bus();
`endif

    if (restart_enable)
      choose_restarts();

    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      bit restarting;
      req_restart[lane] = restart_hold[lane] > 0;
      if (restart_hold[lane] > 0)
        restart_hold[lane]--;
      restarting = req_restart[lane] || restart_pending[lane];

      // Keep the line cards busy while restarts run
      if (restart_enable && !restarting && !tx_active[lane] && send_queue[lane].size() == 0 &&
          rand_below(16) == 0) begin
        send_queue[lane].push_back(rand_mask());
        send_sole[lane].push_back(1'b0);
      end

      if (!tx_active[lane] && !traffic_hold && rst_n && !gnt_restart[lane] && !restarting &&
          junk_beats[lane] == 0 && send_queue[lane].size() > 0 && flight_count[lane] < 2) begin
        tx_active[lane] = 1'b1;
        tx_mask[lane] = send_queue[lane].pop_front();
        tx_sole[lane] = send_sole[lane].pop_front();
        tx_beat[lane] = 0;
      end
      take_beat[lane] = -1;
      if (junk_beats[lane] > 0 && !restarting && !traffic_hold) begin
        req_valid[lane] = 1'b1;
        req_first[lane] = 1'b0;
        req_data[16 * lane +: 16] = 16'(rand32());
        if (req_ready[lane])
          junk_beats[lane]--;
      end else if (tx_active[lane] && !traffic_hold && !(gap_traffic && rand_below(4) == 0)) begin
        req_valid[lane] = 1'b1;
        req_first[lane] = tx_beat[lane] == 0;
        req_data[16 * lane +: 16] = tx_mask[lane][16 * tx_beat[lane] +: 16];
        if (req_ready[lane]) begin
          take_beat[lane] = tx_beat[lane];
          tx_beat[lane]++;
          if (tx_beat[lane] == 4) begin
            tx_active[lane] = 1'b0;
            flight_residue[lane][flight_count[lane]] = tx_mask[lane];
            flight_sole[lane][flight_count[lane]] = tx_sole[lane];
            flight_returns[lane][flight_count[lane]] = 0;
            flight_count[lane]++;
            cells_sent++;
          end
        end
      end else begin
        req_valid[lane] = 1'b0;
        req_first[lane] = 1'b0;
        req_data[16 * lane +: 16] = '0;
      end
    end

    // Count the idle cycles of each lane
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (lane_busy(lane) || tile_in_reset(lane / 8))
        quiet_edges[lane] = 0;
      else
        quiet_edges[lane]++;
    end
  endfunction

  task automatic finish_run();
    $display("edge %0d: %0d cells sent, %0d retired, %0d dropped by restarts", edge_number, cells_sent,
             cells_retired, cells_dropped);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("clock gating bench failed");
    end
    $finish;
  endtask

  // One cycle: read at the falling edge, then drive
  task automatic tick();
    @(negedge sclk);
    observe();
    drive();
    if (edge_number > EDGE_LIMIT) begin
      fail($sformatf("watchdog: still running after %0d edges", edge_number));
      finish_run();
    end
  endtask

  task automatic cycles(int count);
    repeat (count) tick();
  endtask

  task automatic to_phase(int target);
    int guard = 0;
    do begin
      tick();
      guard++;
      if (guard > 64) begin
        fail("no slot phase to wait for");
        finish_run();
      end
    end while (phase != target);
  endtask

  task automatic slots(int count);
    repeat (count) to_phase(0);
  endtask

  // Drop every cell that a reset has cleared
  function automatic void forget_cells();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      send_queue[lane].delete();
      send_sole[lane].delete();
      tx_active[lane] = 1'b0;
      flight_count[lane] = 0;
      rx_run[lane] = 0;
      lane_active[lane] = 1'b0;
      retired_in_slot[lane] = 1'b0;
      take_beat[lane] = -1;
      restart_hold[lane] = 0;
      restart_pending[lane] = 1'b0;
      junk_beats[lane] = 0;
    end
  endfunction

  task automatic wait_drained();
    int waited = 0;
    while (!all_idle()) begin
      slots(1);
      waited++;
      if (waited > DRAIN_SLOTS) begin
        fail($sformatf("cells did not drain within %0d slots", DRAIN_SLOTS));
        finish_run();
      end
    end
  endtask

`ifndef GATING_TILE
  // Wait until every queued transfer has ended its data phase
  task automatic ahb_wait();
    while (ahb_queue.size() > 0 || ahb_address.kind != AHB_NONE || ahb_data.kind != AHB_NONE)
      tick();
  endtask

  function automatic void queue_transfer(ahb_kind_t kind, logic [11:0] address, logic [31:0] data = '0);
    ahb_queue.push_back('{kind, address, data});
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    queue_transfer(AHB_WRITE, address, value);
    ahb_wait();
  endtask

  function automatic logic [31:0] drop_value();
    case (bus_rand_below(6))
      0:       return '0;
      1:       return '1;
      2:       return 32'(1) << bus_rand_below(32);
      3:       return bus_rand32() & bus_rand32();
      default: return bus_rand32();
    endcase
  endfunction

  // Queue one short sequence of transfers around a drop register
  function automatic void queue_drop_sequence();
    logic [11:0] own = bus_rand_below(2) == 0 ? ADDR_OUT_DROP_LO : ADDR_OUT_DROP_HI;
    logic [11:0] other = own == ADDR_OUT_DROP_LO ? ADDR_OUT_DROP_HI : ADDR_OUT_DROP_LO;
    case (bus_rand_below(10))
      0, 1: queue_transfer(AHB_WRITE, own, drop_value());
      2: begin
        queue_transfer(AHB_WRITE, own, drop_value());
        queue_transfer(AHB_WRITE, other, drop_value());
      end
      3: begin
        queue_transfer(AHB_WRITE, own, drop_value());
        queue_transfer(AHB_READ, own);
      end
      4: queue_transfer(AHB_READ, own);
      5: begin
        case (bus_rand_below(4))
          0:       queue_transfer(AHB_WRITE, ADDR_CTRL, 32'h1);
          1:       queue_transfer(AHB_WRITE, ADDR_SLOT_COUNT, bus_rand32());
          2: begin
            queue_transfer(AHB_WRITE, ADDR_UNLISTED, bus_rand32());
            queue_transfer(AHB_NONE, 12'h000);
          end
          default: queue_transfer(AHB_READ, ADDR_PWR_STATUS);
        endcase
      end
      6: queue_transfer(bus_rand_below(2) == 0 ? AHB_IDLE : AHB_BUSY, own);
      7: begin
        queue_transfer(AHB_OTHER, own);
        for (int k = bus_rand_below(3); k >= 0; k--)
          queue_transfer(AHB_HOLD, own);
        queue_transfer(AHB_WRITE, own, drop_value());
      end
      default: begin
        for (int k = bus_rand_below(7); k >= 0; k--)
          queue_transfer(AHB_NONE, 12'h000);
      end
    endcase
  endfunction

  function automatic bit drop_phases_covered();
    for (int register = 0; register < 2; register++)
      for (int slot_phase = 0; slot_phase < 8; slot_phase++)
        if (drop_write_phases[register][slot_phase] == 0)
          return 1'b0;
    return 1'b1;
  endfunction

  // Write, read and hold off the drop registers under traffic, until each is written in every phase
  task automatic drop_round();
    int batches = 0;
    load_traffic(3);
    while (batches < DROP_BATCHES && (batches < 2 || !drop_phases_covered())) begin
      for (int k = 0; k < DROP_BATCH; k++)
        queue_drop_sequence();
      ahb_wait();
      batches++;
    end
    queue_transfer(AHB_READ, ADDR_OUT_DROP_LO);
    queue_transfer(AHB_READ, ADDR_OUT_DROP_HI);
    ahb_wait();
    wait_drained();
    slots(2);
  endtask

  // Power-up sequence of tiles 4 to 7
  // The tiles stay in reset, with every gate open, until the clamp opens.
  task automatic power_up();
    ahb_write(ADDR_PWR_CTRL, 32'h1);
    slots(2);
    for (int tile = 4; tile < 8; tile++)
      switched_check[tile] = 1'b0;
    ahb_write(ADDR_PWR_CTRL, 32'h0);
    slots(2);
    for (int tile = 4; tile < 8; tile++)
      switched_hold[tile] = 1'b0;
  endtask

  // Switched reset of tiles 4 to 7, held for a few slots
  task automatic switched_reset(int length);
    for (int tile = 4; tile < 8; tile++)
      switched_hold[tile] = 1'b1;
    ahb_write(ADDR_PWR_CTRL, 32'h3);
    slots(2);
    for (int tile = 4; tile < 8; tile++)
      switched_check[tile] = 1'b1;
    slots(length);
    power_up();
  endtask
`endif

  // Block reset at its minimum length, then wait for the first slot
  task automatic block_reset();
`ifndef GATING_TILE
    ahb_wait();
`endif
    traffic_hold = 1'b1;
    rst_n = 1'b0;
    for (int tile = 0; tile < TILES; tile++)
      switched_check[tile] = 1'b0;
    cycles(RESET_CYCLES);
    forget_cells();
    traffic_hold = 1'b0;
    rst_n = 1'b1;
`ifdef GATING_TILE
    phase = 0;
    slot_index = 0;
    cycle_phase = 0;
    slot_start = 1'b1;
    slot_offset = '0;
    down_won = '0;
    slots(1);
`else
    // Tiles 4 to 7 come out of the block reset still in their switched reset
    for (int tile = 4; tile < 8; tile++) begin
      switched_hold[tile] = 1'b1;
      switched_check[tile] = 1'b1;
    end

    // Write and read the drop registers from the first cycle out of reset
    queue_transfer(AHB_READ, ADDR_OUT_DROP_LO);
    queue_transfer(AHB_WRITE, ADDR_OUT_DROP_LO, drop_value() | 32'h1);
    queue_transfer(AHB_READ, ADDR_OUT_DROP_HI);
    queue_transfer(AHB_READ, ADDR_OUT_DROP_LO);
    while (phase < 0)
      tick();
    ahb_wait();
    power_up();
`endif
    while (gnt_restart != '0)
      tick();
  endtask

  // Cells with disjoint masks, one lane a tile, each fully granted in its first slot
  task automatic sole_round();
    int lanes[8];
    int count = TILES > 1 ? TILES : 4;
    for (int k = 0; k < count; k++) begin
      bit fresh;
      do begin
        lanes[k] = TILES > 1 ? 8 * k + rand_below(8) : rand_below(8);
        fresh = 1'b1;
        for (int other = 0; other < k; other++)
          if (lanes[other] == lanes[k])
            fresh = 1'b0;
      end while (!fresh);
    end
    begin
      mask_t masks[8] = '{default: '0};
      for (int output_number = 0; output_number < OUTPUTS; output_number++) begin
        int owner = output_number < count ? output_number : rand_below(count);
        if (rand_below(8) != 0)
          masks[owner][output_number] = 1'b1;
      end
      for (int k = 0; k < count; k++) begin
        if (masks[k] == '0)
          masks[k][k] = 1'b1;
        send_queue[lanes[k]].push_back(masks[k]);
        send_sole[lanes[k]].push_back(1'b1);
      end
    end
    wait_drained();
    slots(2);
  endtask

  // Random cells on a share of the lanes
  // The tile alone loads two lanes in three, so that its outputs still see contention.
  task automatic load_traffic(int cells);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (TILES > 1 ? rand_below(3) == 0 : rand_below(3) != 0) begin
        for (int k = 0; k < cells; k++) begin
          send_queue[lane].push_back(rand_mask());
          send_sole[lane].push_back(1'b0);
        end
      end
    end
  endtask

  // One sparse cell on every lane, so that every lane's gates see a cell
  task automatic every_lane_round();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      mask_t mask = {rand32(), rand32()} & {rand32(), rand32()} & {rand32(), rand32()};
      if (mask == '0 || rand_below(2) == 0)
        mask = mask_t'(1) << rand_below(OUTPUTS);
      send_queue[lane].push_back(mask);
      send_sole[lane].push_back(1'b0);
    end
    wait_drained();
    slots(2);
  endtask

  function automatic bit restart_covered();
    for (int domain = 0; domain < DOMAINS; domain++)
      for (int kind = 0; kind < RESTART_KINDS; kind++)
        for (int slot_phase = 0; slot_phase < 8; slot_phase++)
          if (restart_cases[domain][kind][slot_phase] == 0)
            return 1'b0;
    for (int tile = 0; tile < TILES; tile++)
      for (int kind = 0; kind < RESTART_KINDS; kind++)
        if (restart_tile_kinds[tile][kind] == 0)
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic string restart_label(int domain, int kind);
    string where = DOMAINS == 1 ? "the tile" : domain == 1 ? "switched tiles" : "always-on tiles";
    case (kind)
      0:       return $sformatf("%s with no cell", where);
      1:       return $sformatf("%s with one cell", where);
      2:       return $sformatf("%s with a staged cell", where);
      default: return $sformatf("%s with a partial cell", where);
    endcase
  endfunction

  // Restart line cards in mid-traffic, in every phase and with every kind of cell held
  // Pauses inside cells and stray beats after each drop give partial cells in every phase.
  task automatic restart_round();
    int waited = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int k = 0; k < 2; k++) begin
        send_queue[lane].push_back(rand_mask());
        send_sole[lane].push_back(1'b0);
      end
    end
    gap_traffic = 1'b1;
    restart_enable = 1'b1;
    while ((waited < RESTART_MIN_SLOTS || !restart_covered()) && waited < RESTART_SLOTS) begin
      slots(1);
      waited++;
    end
    restart_enable = 1'b0;

    // Name every case left open
    for (int domain = 0; domain < DOMAINS; domain++)
      for (int kind = 0; kind < RESTART_KINDS; kind++)
        for (int slot_phase = 0; slot_phase < 8; slot_phase++)
          if (restart_cases[domain][kind][slot_phase] == 0)
            fail($sformatf("no restart on %s in phase %0d within %0d slots", restart_label(domain, kind),
                           slot_phase, RESTART_SLOTS));
    for (int tile = 0; tile < TILES; tile++)
      for (int kind = 0; kind < RESTART_KINDS; kind++)
        if (restart_tile_kinds[tile][kind] == 0)
          fail($sformatf("tile %0d: no restart of kind %0d within %0d slots", tile, kind, RESTART_SLOTS));

    wait_drained();
    gap_traffic = 1'b0;
    slots(2);
  endtask

  // Raise scan_en on idle lanes
  // Extra edges on the age and key registers of a busy lane would change the schedule, so the window
  // is placed where every lane is idle.
  task automatic scan_window();
    wait_drained();
    scan_en = 1'b1;
    cycles(SCAN_CYCLES);
    scan_en = 1'b0;
    slots(1);
  endtask

  // Enrolment of the probes
  function automatic void check_probes();
    for (int gate = 0; gate < MAX_GATES; gate++)
      if (gate_probes[gate] != (gate < GATES ? 1 : 0))
        fail($sformatf("%s has %0d probes", gate_name(gate), gate_probes[gate]));
`ifndef GATING_TILE
    for (int gate = 0; gate < TOP_GATES; gate++)
      if (top_gate_probes[gate] != 1)
        fail($sformatf("%s has %0d probes", top_gate_name(gate), top_gate_probes[gate]));
`endif
    hierarchy = wrapper_probes > 0;
    if (hierarchy) begin
      if (wrapper_probes != GATES)
        fail($sformatf("%0d clock gate wrappers for %0d gates", wrapper_probes, GATES));
      for (int tile = 0; tile < MAX_TILES; tile++)
        if (winner_probes[tile] != (tile < TILES ? 1 : 0))
          fail($sformatf("tile %0d has %0d winner register probes", tile, winner_probes[tile]));
`ifndef GATING_TILE
      if (top_wrapper_probes != TOP_GATES)
        fail($sformatf("%0d clock gate wrappers for the top's %0d gates", top_wrapper_probes, TOP_GATES));
      if (drop_probes != 1)
        fail($sformatf("the select has %0d applied drop mask probes", drop_probes));
`endif
    end else begin
      $display("NOTE the design is a flattened netlist, so the winner registers have no names and are not checked in this build");
    end
  endfunction

  // Every gate must have been judged in every state
  function automatic void check_coverage();
    for (int gate = 0; gate < GATES; gate++) begin
      if (open_checks[gate] == 0)
        fail($sformatf("%s was never checked in reset", gate_name(gate)));
      if (gate_lane(gate) >= 0 && shut_checks[gate] == 0)
        fail($sformatf("%s was never checked on an idle lane", gate_name(gate)));
      if (phase_open_checks[gate] == 0)
        fail($sformatf("%s was never required to open outside reset", gate_name(gate)));
      if (gate_kind(gate) != GATE_INGRESS && busy_shut_checks[gate] == 0)
        fail($sformatf("%s was never required to stay shut on a busy lane", gate_name(gate)));
      if (scan_checks[gate] == 0)
        fail($sformatf("%s was never checked with scan_en high", gate_name(gate)));
    end
    if (hierarchy) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (winner_root_moves[tile] == 0)
          fail($sformatf("tile %0d: the tree roots never moved away from the winner registers outside phase 1",
                         tile));
        $display("tile %0d: winner registers checked at %0d edges, roots moved at %0d of them", tile,
                 winner_edges_checked[tile], winner_root_moves[tile]);
      end
    end

    // Sum the restart checks
    begin
      longint restart_total = 0;
      longint pending_total = 0;
      for (int gate = 0; gate < GATES; gate++) begin
        restart_total += restart_checks[gate];
        pending_total += pending_checks[gate];
      end
      $display("%0d restarts: ingress gate-edges checked open %0d with req_restart high and %0d more with only the restart pending, req_ready checked low %0d and high %0d times",
               restarts, restart_total, pending_total, ready_low_checks, ready_high_checks);
      for (int tile = 0; tile < TILES; tile++) begin
        longint tile_total = 0;
        for (int lane = 8 * tile; lane < 8 * tile + 8; lane++)
          tile_total += restart_checks[TILE_GATES * tile + LANE_GATES * (lane % 8) + 6];
        if (tile_total == 0)
          fail($sformatf("tile %0d: no ingress gate was judged in a cycle with req_restart high", tile));
      end
    end

`ifndef GATING_TILE
    // Every top gate in every state, and the drop registers in every phase
    for (int gate = 0; gate < TOP_GATES; gate++) begin
      if (top_open_checks[gate] == 0)
        fail($sformatf("%s was never checked in reset", top_gate_name(gate)));
      if (top_scan_checks[gate] == 0)
        fail($sformatf("%s was never checked with scan_en high", top_gate_name(gate)));
      if (top_phase_open_checks[gate] == 0)
        fail($sformatf("%s was never required to open outside reset", top_gate_name(gate)));
      if (top_phase_shut_checks[gate] == 0)
        fail($sformatf("%s was never required to stay shut", top_gate_name(gate)));
      $display("%s: gate-edges checked %0d in reset, %0d with scan_en, %0d open and %0d shut", top_gate_name(gate),
               top_open_checks[gate], top_scan_checks[gate], top_phase_open_checks[gate],
               top_phase_shut_checks[gate]);
    end
    for (int register = 0; register < 2; register++) begin
      if (drop_other_write_checks[register] == 0)
        fail($sformatf("%s was never judged in a write to the other drop register", top_gate_name(register)));
      if (drop_read_checks[register] == 0)
        fail($sformatf("%s was never judged in a read of its register", top_gate_name(register)));
      if (drop_held_off_checks[register] == 0)
        fail($sformatf("%s was never judged after an address phase that the slave must not take",
                       top_gate_name(register)));
      for (int slot_phase = 0; slot_phase < 8; slot_phase++)
        if (drop_write_phases[register][slot_phase] == 0)
          fail($sformatf("%s was never written in phase %0d", top_gate_name(register), slot_phase));
      $display("%s: shut in %0d writes of the other register, %0d reads and %0d cycles after a refused address phase",
               top_gate_name(register), drop_other_write_checks[register], drop_read_checks[register],
               drop_held_off_checks[register]);
    end
    if (applied_first_slot_checks == 0)
      fail("the applied drop mask gate was never judged in phase 0 of the first slot after reset");
    if (first_cycle_accesses == 0)
      fail("no drop register access in the first cycle after a reset");
    if (drop_readback_checks == 0)
      fail("no drop register was read back");
    $display("drop registers: %0d writes, %0d reads checked, %0d accesses in the first cycle after reset",
             drop_writes, drop_readback_checks, first_cycle_accesses);
    if (hierarchy) begin
      if (drop_reset_clears == 0)
        fail("no reset found a nonzero applied drop mask to clear");
      if (drop_load_moves == 0)
        fail("the applied drop mask never loaded a new value");
      $display("applied drop mask: checked at %0d edges, %0d loads (%0d with a new value), %0d reset edges (%0d clearing a nonzero mask)",
               drop_edges_checked, drop_loads_checked, drop_load_moves, drop_reset_checks, drop_reset_clears);
    end
`endif

    // Sum the checks by kind of gate
    for (int kind = GATE_RESIDUE; kind <= GATE_KEY; kind++) begin
      int count = 0;
      longint reset_total = 0;
      longint idle_total = 0;
      longint open_total = 0;
      longint shut_total = 0;
      longint scan_total = 0;
      for (int gate = 0; gate < GATES; gate++) begin
        if (int'(gate_kind(gate)) == kind) begin
          count++;
          reset_total += open_checks[gate];
          idle_total += shut_checks[gate];
          open_total += phase_open_checks[gate];
          shut_total += phase_shut_checks[gate];
          scan_total += scan_checks[gate];
        end
      end
      $display("%0d %s gates: gate-edges checked %0d in reset, %0d on idle lanes, %0d open and %0d shut by phase, %0d with scan_en",
               count, kind_label(gate_kind_t'(kind)), reset_total, idle_total, open_total, shut_total,
               scan_total);
    end
  endfunction

  // Clock

  initial begin
    sclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) sclk = ~sclk;
  end

  // Run

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 30;
    rng_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    void'(rand32());

    phase = -1;
    slot_index = -1;
    reset_edges = 0;
    traffic_hold = 1'b1;
    cells_sent = 0;
    cells_retired = 0;
    cells_dropped = 0;
    hierarchy = 1'b0;
    restart_enable = 1'b0;
    gap_traffic = 1'b0;
    restarts = 0;
    ready_low_checks = 0;
    ready_high_checks = 0;
    for (int domain = 0; domain < DOMAINS; domain++)
      for (int kind = 0; kind < RESTART_KINDS; kind++)
        for (int slot_phase = 0; slot_phase < 8; slot_phase++)
          restart_cases[domain][kind][slot_phase] = 0;
    for (int tile = 0; tile < TILES; tile++)
      for (int kind = 0; kind < RESTART_KINDS; kind++)
        restart_tile_kinds[tile][kind] = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      switched_hold[tile] = 1'b0;
      switched_check[tile] = 1'b0;
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      tx_active[lane] = 1'b0;
      tx_beat[lane] = 0;
      flight_count[lane] = 0;
      rx_run[lane] = 0;
      quiet_edges[lane] = 0;
      lane_active[lane] = 1'b0;
      retired_in_slot[lane] = 1'b0;
      take_beat[lane] = -1;
      restart_hold[lane] = 0;
      restart_pending[lane] = 1'b0;
      junk_beats[lane] = 0;
    end
`ifndef GATING_TILE
    bus_rng_state = 64'h6A09E667F3BCC908 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    void'(bus_rand32());
    ahb_address = AHB_NOTHING;
    ahb_data = AHB_NOTHING;
    ahb_prior = AHB_NOTHING;
    ahb_taken = 1'b0;
    release_edges = 1000;
    top_reset_state = 0;
    drop_model[0] = '0;
    drop_model[1] = '0;
    drop_writes = 0;
    drop_readback_checks = 0;
    first_cycle_accesses = 0;
    applied_first_slot_checks = 0;
    for (int gate = 0; gate < TOP_GATES; gate++) begin
      top_gate_seen[gate] = top_gate_edges[gate];
      top_open_checks[gate] = 0;
      top_scan_checks[gate] = 0;
      top_phase_open_checks[gate] = 0;
      top_phase_shut_checks[gate] = 0;
    end
    for (int register = 0; register < 2; register++) begin
      drop_other_write_checks[register] = 0;
      drop_read_checks[register] = 0;
      drop_held_off_checks[register] = 0;
      for (int slot_phase = 0; slot_phase < 8; slot_phase++)
        drop_write_phases[register][slot_phase] = 0;
    end
`endif
    for (int gate = 0; gate < GATES; gate++) begin
      gate_seen[gate] = gate_edges[gate];
      open_checks[gate] = 0;
      shut_checks[gate] = 0;
      phase_open_checks[gate] = 0;
      phase_shut_checks[gate] = 0;
      busy_shut_checks[gate] = 0;
      scan_checks[gate] = 0;
      restart_checks[gate] = 0;
      pending_checks[gate] = 0;
    end

    rst_n = 1'b1;
    req_valid = '0;
    req_first = '0;
    req_data = '0;
    req_restart = '0;
    scan_en = 1'b0;
    scan_in = '0;
`ifdef GATING_TILE
    slot_start = 1'b1;
    slot_offset = '0;
    down_won = '0;
    up_valid_before = '0;
`else
    HSEL = 1'b0;
    HADDR = '0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
    HSIZE = 3'b010;
    HWDATA = '0;
    HREADY = 1'b1;
    scan_mode = 1'b0;
    scan_clamp = 1'b0;
`endif
    $display("clock gating bench, %0d tiles, seed %0d, period %0.3f ns", TILES, seed, period_ns);

    // Power on from the random start
    // rst_n falls ahead of the first edge, because the synchronizer clears on a falling edge.
    #(period_ns / 4.0);
    check_probes();
    block_reset();
    $display("edge %0d: out of the first reset", edge_number);

    // Hold every lane idle
    slots(5);
    $display("edge %0d: idle stretch done", edge_number);

    // Shift with every lane idle
    scan_window();
    $display("edge %0d: scan_en window done", edge_number);

    // Give each output at most one request
    for (int round = 0; round < 6; round++)
      sole_round();
    $display("edge %0d: single-request rounds done", edge_number);

    // Send a cell on every lane
    every_lane_round();
    $display("edge %0d: a cell on every lane done", edge_number);

    // Run contended traffic and reset in the middle of it, with a drop mask applied
    load_traffic(4);
`ifndef GATING_TILE
    ahb_write(ADDR_OUT_DROP_LO, drop_value() | 32'h8000_0001);
    ahb_write(ADDR_OUT_DROP_HI, drop_value() | 32'h8000_0001);
`endif
    slots(4);
    $display("edge %0d: block reset under traffic", edge_number);
    block_reset();
    load_traffic(2);
    wait_drained();
    $display("edge %0d: contended traffic drained", edge_number);

`ifndef GATING_TILE
    // Write the drop registers under traffic
    drop_round();
    $display("edge %0d: drop register round done, %0d writes", edge_number, drop_writes);
`endif

    // Restart line cards under traffic
    restart_round();
    $display("edge %0d: %0d line card restarts done, %0d cells dropped", edge_number, restarts, cells_dropped);

`ifndef GATING_TILE
    // Reset the switched tiles alone
    switched_reset(3);
    $display("edge %0d: switched reset done", edge_number);
`endif

    // Hold every lane idle again
    slots(5);
    check_coverage();
    finish_run();
  end

endmodule

// Muskingum-MCS top-level testbench

module mcs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mcs_model_pkg::*;

  // Loops over lanes carry unroll_disable, because unrolled they made the
  // simulator's C++ compile run for many minutes.

  // The narrowest reading of the first slot after a reset: req_ready of an
  // idle lane rises in phase 1 of that slot, and cells taken in it are kept.
  localparam int POST_RESET_READY_PHASE = 1;

  localparam int PREFIX_LIMIT = 40;

  // rst_n reaches the registers behind the synchronizer at the next edges, so
  // the outputs run on in the first two cycles sampled with rst_n low. req_ready
  // follows the tiles' reset register instead and is low from the second.
  localparam int RESET_RUNNING_CYCLES = 2;
  localparam int RESET_READY_CYCLES = 1;
  localparam int SYNC_STAGES = 2;

  // Run options
  real period_ns;
  string test_name;
  int seed;
  int trace_lane;
  int max_errors;
  bit trace_ahb;
  bit drop_enabled;
  longint watchdog_cycles;

  // Ports
  logic sclk;
  logic rst_n;
  logic [63:0] req_valid;
  logic [63:0] req_first;
  logic [1023:0] req_data;
  logic [63:0] req_restart;
  logic [63:0] req_ready;
  logic [63:0] gnt_valid;
  logic [1023:0] gnt_data;
  logic [63:0] gnt_restart;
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
  logic scan_en;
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

  // Interconnect: HREADY is this slave's HREADYOUT in its own data phase, and
  // another slave's ready otherwise
  logic ahb_other_ready;
  bit ahb_selected;

  assign HREADY = ahb_selected ? HREADYOUT : ahb_other_ready;

  always @(posedge sclk)
    if (HREADY === 1'b1)
      ahb_selected <= (HSEL === 1'b1);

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

  function automatic bit chance(int per_mille);
    return rand_below(1000) < per_mille;
  endfunction

  // Errors and progress

  int error_count;
  longint cycle;
  int m_slot_index;

  bit finished;

  // Output drop mask of the current slot, and what the runs did with it
  mask_t m_drop;
  mask_t drop_hold;
  int drop_granted;
  int drop_cells_retired;
  int drop_run[64];
  int drop_run_longest;
  bit drop_phase_seen[8];
  bit drop_slot_write;
  bit drop_slot_power_write;
  int drop_beside_power;
  int drop_resets;

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= max_errors)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  // Line cards

  typedef enum int {TRAFFIC_IDLE, TRAFFIC_FULL, TRAFFIC_RANDOM, TRAFFIC_SCRIPT, TRAFFIC_FIRST} traffic_t;

  traffic_t lc_traffic[64];
  mask_t lc_outputs[64];
  int lc_density[64];
  int lc_rate[64];
  int lc_stall[64];
  int lc_misuse[64];
  int lc_junk[64];
  mask_t lc_script[64][$];

  mask_t lc_flight_mask[64][3];
  mask_t lc_flight_residue[64][3];
  int lc_flight_returns[64][3];
  bit lc_flight_dropped[64][3];
  int lc_flight_count[64];
  mask_t lc_resend[64][$];

  bit lc_tx_active[64];
  mask_t lc_tx_mask[64];
  int lc_tx_beat[64];
  int lc_tx_junk[64];
  int lc_hold[64];
  int lc_resume_junk[64];

  int lc_rx_run[64];
  mask_t lc_rx_bits[64];
  bit lc_rx_void[64];
  bit lc_restart_high[64];
  int lc_restart_rises[64];
  bit lc_untold[64];
  int lc_restart_hold[64];
  bit lc_deaf[64];
  bit lc_deaf_low[64];

  int lc_completed[64];
  int lc_completed_window[64];
  int lc_resent_total;
  int lc_told_total;
  int lc_last_returns[64];
  int lc_max_returns;
  int lc_return_bound;

  function automatic void lc_clear(int lane);
    lc_flight_count[lane] = 0;
    lc_resend[lane].delete();
    lc_tx_active[lane] = 1'b0;
    lc_tx_beat[lane] = 0;
    lc_tx_junk[lane] = 0;
    lc_rx_run[lane] = 0;
    lc_rx_void[lane] = 1'b0;
    lc_deaf[lane] = 1'b0;
    lc_deaf_low[lane] = 1'b0;
    lc_hold[lane] = -1;
    lc_resume_junk[lane] = 0;
  endfunction

  function automatic void lc_init();
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      lc_traffic[lane] = TRAFFIC_IDLE;
      lc_outputs[lane] = '1;
      lc_density[lane] = 500;
      lc_rate[lane] = 1000;
      lc_stall[lane] = 0;
      lc_misuse[lane] = 0;
      lc_junk[lane] = 0;
      lc_script[lane].delete();
      lc_clear(lane);
      lc_restart_high[lane] = 1'b0;
      lc_restart_rises[lane] = 0;
      lc_untold[lane] = 1'b0;
      lc_restart_hold[lane] = 0;
      lc_completed[lane] = 0;
      lc_completed_window[lane] = 0;
      lc_last_returns[lane] = 0;
    end
    lc_resent_total = 0;
    lc_told_total = 0;
    lc_max_returns = 0;
    lc_return_bound = 0;
  endfunction

  // Board power-down of a switched lane: its link layer restarts empty
  function automatic void lc_power_down(int lane);
    lc_clear(lane);
    lc_script[lane].delete();
  endfunction

  // A reset of the lane's tile drops what the line card has sent. Until gnt_restart
  // rises the line card does not know, so the lane must take no beat.
  function automatic void lc_note_reset(int lane);
    if (lc_flight_count[lane] > 0 || (lc_tx_active[lane] && lc_tx_beat[lane] > 0))
      lc_untold[lane] = 1'b1;
  endfunction

  // Own reset of a line card, told to the tile on req_restart
  function automatic void lc_own_restart(int lane, int hold);
    lc_clear(lane);
    lc_restart_hold[lane] = hold;
    lc_deaf[lane] = 1'b1;
    lc_deaf_low[lane] = 1'b0;
  endfunction

  // The scheduler side was reset: resend the residue of every unfinished cell, oldest first
  function automatic void lc_forget(int lane);
    mask_t pending[$];
    /* verilator unroll_disable */
    for (int index = 0; index < lc_flight_count[lane]; index++)
      if (lc_flight_residue[lane][index] != '0)
        pending.push_back(lc_flight_residue[lane][index]);
    lc_resent_total += pending.size();
    if (lc_tx_active[lane])
      pending.push_back(lc_tx_mask[lane]);
    /* verilator unroll_disable */
    for (int index = 0; index < lc_resend[lane].size(); index++)
      pending.push_back(lc_resend[lane][index]);
    lc_resend[lane] = pending;
    lc_flight_count[lane] = 0;
    lc_tx_active[lane] = 1'b0;
    lc_tx_beat[lane] = 0;
    lc_tx_junk[lane] = (lc_junk[lane] > 0 && chance(lc_junk[lane])) ? 1 + rand_below(3) : 0;
    if (lc_resume_junk[lane] > 0)
      lc_tx_junk[lane] = lc_resume_junk[lane];
    lc_resume_junk[lane] = 0;
    lc_hold[lane] = -1;
  endfunction

  function automatic mask_t lc_random_cell(int lane);
    mask_t fanout = '0;
    if (chance(10))
      return '0;
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 64; bit_index++)
      fanout[bit_index] = chance(lc_density[lane]);
    fanout &= lc_outputs[lane];
    if (fanout == '0) begin
      int pick = rand_below(64);
      while (!lc_outputs[lane][pick])
        pick = (pick + 1) % 64;
      fanout[pick] = 1'b1;
    end
    return fanout;
  endfunction

  function automatic void lc_next_cell(int lane);
    if (lc_tx_active[lane] || lc_tx_junk[lane] > 0 || lc_restart_hold[lane] > 0)
      return;
    if (lc_resend[lane].size() > 0) begin
      lc_tx_mask[lane] = lc_resend[lane].pop_front();
      lc_tx_active[lane] = 1'b1;
      lc_tx_beat[lane] = 0;
      return;
    end
    case (lc_traffic[lane])
      TRAFFIC_FULL: begin
        lc_tx_mask[lane] = lc_outputs[lane];
        lc_tx_active[lane] = 1'b1;
      end
      TRAFFIC_RANDOM: begin
        if (chance(lc_rate[lane])) begin
          lc_tx_mask[lane] = lc_random_cell(lane);
          lc_tx_active[lane] = 1'b1;
        end
      end
      TRAFFIC_SCRIPT: begin
        if (lc_script[lane].size() > 0) begin
          lc_tx_mask[lane] = lc_script[lane].pop_front();
          lc_tx_active[lane] = 1'b1;
        end
      end
      default: ;
    endcase
    lc_tx_beat[lane] = 0;
  endfunction

  function automatic void lc_return(int lane, mask_t bits);
    if (lc_rx_void[lane] || lc_deaf[lane])
      return;
    if (lc_flight_count[lane] == 0) begin
      fail($sformatf("lane %0d: grant return %016h with no cell in the scheduler", lane, bits));
      return;
    end
    if ((bits & ~lc_flight_residue[lane][0]) != '0)
      fail($sformatf("lane %0d: return %016h grants outputs outside the head residue %016h",
                     lane, bits, lc_flight_residue[lane][0]));
    lc_flight_residue[lane][0] &= ~bits;
    lc_flight_returns[lane][0]++;
    if ((bits & m_drop) != '0)
      lc_flight_dropped[lane][0] = 1'b1;
    if (lc_return_bound > 0 && lc_flight_returns[lane][0] > lc_return_bound)
      fail($sformatf("lane %0d: cell %016h still unfinished after %0d returns", lane,
                     lc_flight_mask[lane][0], lc_flight_returns[lane][0]));
    if (lc_flight_residue[lane][0] == '0) begin
      lc_completed[lane]++;
      if (m_slot_index >= 16)
        lc_completed_window[lane]++;
      lc_last_returns[lane] = lc_flight_returns[lane][0];
      if (lc_flight_dropped[lane][0])
        drop_cells_retired++;
      if (lc_flight_returns[lane][0] > lc_max_returns)
        lc_max_returns = lc_flight_returns[lane][0];
      /* verilator unroll_disable */
      for (int index = 1; index < 3; index++) begin
        lc_flight_mask[lane][index - 1] = lc_flight_mask[lane][index];
        lc_flight_residue[lane][index - 1] = lc_flight_residue[lane][index];
        lc_flight_returns[lane][index - 1] = lc_flight_returns[lane][index];
        lc_flight_dropped[lane][index - 1] = lc_flight_dropped[lane][index];
      end
      lc_flight_count[lane]--;
    end
  endfunction

  // Observe one lane's ports in the cycle that just ended
  function automatic void lc_observe(int lane);
    bit transfer = (req_valid[lane] === 1'b1) && (req_ready[lane] === 1'b1);

    if (lane == trace_lane)
      $display("trace cycle %0d lane %0d: valid %b first %b data %04h ready %b restart %b | gnt %b %04h restart %b | flight %0d tx %b beat %0d",
               cycle, lane, req_valid[lane], req_first[lane], req_data[16 * lane +: 16], req_ready[lane],
               req_restart[lane], gnt_valid[lane], gnt_data[16 * lane +: 16], gnt_restart[lane],
               lc_flight_count[lane], lc_tx_active[lane], lc_tx_beat[lane]);

    // Forget once when gnt_restart rises. Cells sent while it stays high are kept.
    if (gnt_restart[lane] === 1'b1 && !lc_restart_high[lane]) begin
      lc_forget(lane);
      lc_restart_rises[lane]++;
      lc_told_total += int'(lc_untold[lane]);
      lc_untold[lane] = 1'b0;
    end
    lc_restart_high[lane] = (gnt_restart[lane] === 1'b1);

    // Check for a beat between a reset's drop and gnt_restart
    if (transfer && lc_untold[lane])
      fail($sformatf("lane %0d: beat taken after a reset dropped the line card's cells, before gnt_restart rose",
                     lane));

    // Own restart window ends when req_ready rises again
    if (lc_deaf[lane] && lc_restart_hold[lane] == 0) begin
      if (req_ready[lane] !== 1'b1)
        lc_deaf_low[lane] = 1'b1;
      else if (lc_deaf_low[lane])
        lc_deaf[lane] = 1'b0;
    end

    // Request beats taken
    if (transfer && req_restart[lane] !== 1'b1) begin
      if (lc_tx_junk[lane] > 0) begin
        lc_tx_junk[lane]--;
      end else if (lc_tx_active[lane]) begin
        lc_tx_beat[lane]++;
        if (lc_tx_beat[lane] == 4) begin
          lc_tx_active[lane] = 1'b0;
          lc_tx_beat[lane] = 0;
          if (lc_tx_mask[lane] != '0) begin
            if (lc_flight_count[lane] >= 2) begin
              fail($sformatf("lane %0d: scheduler took a third cell", lane));
            end else begin
              lc_flight_mask[lane][lc_flight_count[lane]] = lc_tx_mask[lane];
              lc_flight_residue[lane][lc_flight_count[lane]] = lc_tx_mask[lane];
              lc_flight_returns[lane][lc_flight_count[lane]] = 0;
              lc_flight_dropped[lane][lc_flight_count[lane]] = 1'b0;
              lc_flight_count[lane]++;
            end
          end
        end
      end
    end

    // Grant returns, framed by their first valid cycle
    if (gnt_valid[lane] === 1'b1) begin
      if (gnt_restart[lane] === 1'b1)
        lc_rx_void[lane] = 1'b1;
      if (lc_rx_run[lane] < 4)
        lc_rx_bits[lane][16 * lc_rx_run[lane] +: 16] = gnt_data[16 * lane +: 16];
      lc_rx_run[lane]++;
      if (lc_rx_run[lane] == 4)
        lc_return(lane, lc_rx_bits[lane]);
    end else begin
      lc_rx_run[lane] = 0;
      lc_rx_void[lane] = 1'b0;
    end
  endfunction

  // Drive one lane's inputs for the next cycle
  function automatic void lc_drive(int lane, ref logic [63:0] valid, ref logic [63:0] first,
                                   ref logic [1023:0] data, ref logic [63:0] restart);
    logic [15:0] junk = rand32();
    lc_next_cell(lane);
    restart[lane] = (lc_restart_hold[lane] > 0);
    valid[lane] = 1'b0;
    first[lane] = junk[0];
    data[16 * lane +: 16] = junk;
    if (lc_restart_hold[lane] > 0) begin
      lc_restart_hold[lane]--;
      return;
    end
    // Offer stray beats only once req_ready is seen, so none waits through a reset
    if (lc_tx_junk[lane] > 0) begin
      valid[lane] = (req_ready[lane] === 1'b1);
      first[lane] = 1'b0;
      return;
    end
    // Offer a first beat in every cycle, which starts a new cell each time
    if (!lc_tx_active[lane]) begin
      if (lc_traffic[lane] == TRAFFIC_FIRST) begin
        valid[lane] = 1'b1;
        first[lane] = 1'b1;
      end
      return;
    end
    if (lc_hold[lane] >= 0 && lc_tx_beat[lane] >= lc_hold[lane])
      return;
    if (lc_tx_beat[lane] > 0 && lc_misuse[lane] > 0 && chance(lc_misuse[lane])) begin
      lc_tx_beat[lane] = 0;
      if (lc_traffic[lane] == TRAFFIC_RANDOM)
        lc_tx_mask[lane] = lc_random_cell(lane);
    end
    if (lc_stall[lane] > 0 && chance(lc_stall[lane]))
      return;
    valid[lane] = 1'b1;
    first[lane] = (lc_tx_beat[lane] == 0);
    data[16 * lane +: 16] = lc_tx_mask[lane][16 * lc_tx_beat[lane] +: 16];
  endfunction

  function automatic bit lc_all_idle();
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++)
      if (lc_tx_active[lane] || lc_tx_junk[lane] > 0 || lc_resend[lane].size() > 0 ||
          lc_script[lane].size() > 0 || lc_flight_count[lane] > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Reference state of the scheduler, advanced one sampled cycle at a time

  mask_t m_residue[64];
  int m_age[64];
  int m_count[64];
  int m_head_slots[64];
  bit m_head_unbounded[64];
  bit m_head_clamped_only[64];
  bit m_staged[64];
  mask_t m_staged_mask[64];
  bit m_framed[64];
  int m_beats[64];
  mask_t m_partial[64];
  bit m_restart[64];
  bit m_restart_next[64];
  bit m_post_reset[64];
  bit m_tile_reset;
  bit m_reset_entry;
  bit m_returning[64];
  mask_t m_grant[64];
  logic [6:0] m_select[64];
  logic [6:0] m_prev_select[64];
  bit m_prev_complete;
  int m_offset;
  bit m_clamp_applied;
  bit m_sw_applied;
  bit m_enable_applied;
  bit m_reg_enable;
  bit m_reg_clamp;
  bit m_reg_sw;
  mask_t m_reg_drop;
  mask_t m_prev_drop;
  mask_t m_return_bits;
  mask_t m_prev_return_bits;
  logic [31:0] m_slot_count;
  logic [31:0] m_grant_count;
  int m_phase;
  int m_slot_granted;
  int m_slot_requested;
  int m_prev_requested;

  // Figures
  longint fig_granted;
  longint fig_requested;

  function automatic void model_reset();
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      m_residue[lane] = '0;
      m_age[lane] = 0;
      m_count[lane] = 0;
      m_head_slots[lane] = 0;
      m_head_unbounded[lane] = 1'b0;
      m_head_clamped_only[lane] = 1'b1;
      m_staged[lane] = 1'b0;
      m_staged_mask[lane] = '0;
      m_framed[lane] = 1'b0;
      m_beats[lane] = 0;
      m_partial[lane] = '0;
      m_restart[lane] = 1'b0;
      m_restart_next[lane] = 1'b0;
      m_post_reset[lane] = 1'b1;
      m_returning[lane] = 1'b0;
      m_grant[lane] = '0;
      m_select[lane] = '0;
      m_prev_select[lane] = '0;
    end
    m_prev_complete = 1'b0;
    m_tile_reset = 1'b1;
    m_reset_entry = 1'b0;
    m_offset = 0;
    m_clamp_applied = 1'b1;
    m_sw_applied = 1'b1;
    m_enable_applied = 1'b1;
    m_reg_enable = 1'b1;
    m_reg_clamp = 1'b1;
    m_reg_sw = 1'b1;
    m_reg_drop = '0;
    m_drop = '0;
    m_prev_drop = '0;
    m_return_bits = '0;
    m_prev_return_bits = '0;
    m_slot_count = '0;
    m_grant_count = '0;
    m_slot_index = 0;
    m_phase = 0;
    m_slot_granted = 0;
    m_slot_requested = 0;
    m_prev_requested = 0;
  endfunction

  function automatic void model_clear_lane(int lane);
    m_residue[lane] = '0;
    m_count[lane] = 0;
    m_age[lane] = 0;
    m_staged[lane] = 1'b0;
    m_framed[lane] = 1'b0;
    m_beats[lane] = 0;
    m_partial[lane] = '0;
    m_restart[lane] = 1'b0;
    m_restart_next[lane] = 1'b0;
  endfunction

  function automatic bit lane_clamped(int lane);
    return lane >= 32 && m_clamp_applied;
  endfunction

  // Tiles 4 to 7 in reset. The clamp can hold them there with SW_RESET_APPLIED at 0.
  function automatic bit lane_in_reset(int lane);
    return lane >= 32 && m_tile_reset;
  endfunction

  // Count dropped outputs that had a grant, and the longest run of them on one output
  function automatic void note_drops();
    /* verilator unroll_disable */
    for (int index = 0; index < 64; index++) begin
      if (!m_drop[index]) begin
        drop_run[index] = 0;
      end else if (m_select[index][6]) begin
        drop_granted++;
        drop_run[index]++;
        if (drop_run[index] > drop_run_longest)
          drop_run_longest = drop_run[index];
      end
    end
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] address);
    case (address)
      ADDR_ID:          return ID_VALUE;
      ADDR_CTRL:        return {31'b0, m_reg_enable};
      ADDR_PWR_CTRL:    return {30'b0, m_reg_sw, m_reg_clamp};
      ADDR_PWR_STATUS:  return {30'b0, m_sw_applied, m_clamp_applied};
      ADDR_SLOT_COUNT:  return m_slot_count;
      ADDR_GRANT_COUNT: return m_grant_count;
      ADDR_OUT_DROP_LO: return m_reg_drop[31:0];
      ADDR_OUT_DROP_HI: return m_reg_drop[63:32];
      default:          return '0;
    endcase
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] value);
    case (address)
      ADDR_CTRL: begin
        m_reg_enable = value[0];
        if (value[1]) begin
          m_slot_count = '0;
          m_grant_count = '0;
        end
      end
      ADDR_PWR_CTRL: begin
        m_reg_clamp = value[0];
        m_reg_sw = value[1];
      end
      ADDR_OUT_DROP_LO: m_reg_drop[31:0] = value;
      ADDR_OUT_DROP_HI: m_reg_drop[63:32] = value;
      default: ;
    endcase
  endfunction

  function automatic void model_start_slot();
    bit [7:0] live = 8'hFF;
    if (m_clamp_applied || m_tile_reset)
      live[7:4] = 4'h0;
    schedule(m_residue, m_age, m_count, live, m_enable_applied, m_offset, m_grant, m_select);
    m_slot_granted = 0;
    /* verilator unroll_disable */
    for (int index = 0; index < 64; index++)
      if (m_select[index][6])
        m_slot_granted++;
    m_slot_requested = popcount(requested(m_residue, live));

    // Zero the selects of outputs dropped in phase 0, leaving grants, returns and counts
    m_drop = m_reg_drop;
    note_drops();
    drop_selects(m_select, m_drop);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      m_returning[lane] = (m_residue[lane] != '0);
      if (m_residue[lane] != '0) begin
        if (!m_enable_applied || !live[lane / 8])
          m_head_unbounded[lane] = 1'b1;
        if (!m_clamp_applied)
          m_head_clamped_only[lane] = 1'b0;
        m_head_slots[lane]++;
        if (!m_head_unbounded[lane] && m_head_slots[lane] >
            (m_head_clamped_only[lane] ? HEAD_BOUND_CLAMPED : HEAD_BOUND))
          fail($sformatf("lane %0d: head cell past its bound, %0d slots as head", lane,
                         m_head_slots[lane]));
      end
      if (m_count[lane] != popcount(m_residue[lane]))
        fail($sformatf("model: lane %0d count %0d against residue %016h", lane, m_count[lane],
                       m_residue[lane]));
    end
  endfunction

  function automatic void model_load(int lane);
    m_residue[lane] = m_staged_mask[lane];
    m_count[lane] = popcount(m_staged_mask[lane]);
    m_age[lane] = 0;
    m_head_slots[lane] = 0;
    m_head_unbounded[lane] = 1'b0;
    m_head_clamped_only[lane] = 1'b1;
    m_staged[lane] = 1'b0;
  endfunction

  function automatic void model_end_slot(bit staged_before[64]);
    bit next_clamp = m_reg_clamp;
    bit next_sw = m_reg_sw;
    bit next_tile_reset = next_switched_reset(m_tile_reset, next_sw, next_clamp);

    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      bit restart_next = m_restart_next[lane];
      m_residue[lane] &= ~m_grant[lane];
      m_count[lane] -= popcount(m_grant[lane]);
      if (lane_in_reset(lane)) begin
        model_clear_lane(lane);
      end else if (m_restart[lane]) begin
        model_clear_lane(lane);
      end else if (m_residue[lane] == '0) begin
        if (staged_before[lane])
          model_load(lane);
      end else begin
        m_age[lane] = next_age(m_age[lane]);
      end
      m_restart[lane] = restart_next && !lane_in_reset(lane);
      m_restart_next[lane] = 1'b0;
      if (!lane_in_reset(lane))
        m_post_reset[lane] = 1'b0;
    end

    // Switched tiles enter or leave reset at the boundary. gnt_restart is still
    // low in the first cycle of the reset.
    m_reset_entry = next_tile_reset && !m_tile_reset;
    /* verilator unroll_disable */
    for (int lane = 32; lane < 64; lane++) begin
      if (m_reset_entry)
        lc_note_reset(lane);
      if (next_tile_reset)
        model_clear_lane(lane);
      if (m_tile_reset && !next_tile_reset)
        m_post_reset[lane] = 1'b1;
    end

    m_offset = next_offset(m_offset, next_clamp);
    m_clamp_applied = next_clamp;
    m_sw_applied = next_sw;
    m_tile_reset = next_tile_reset;
    m_enable_applied = m_reg_enable;
    /* verilator unroll_disable */
    for (int index = 0; index < 64; index++)
      m_prev_select[index] = m_select[index];
    m_prev_requested = m_slot_requested;
    m_prev_drop = m_drop;
    m_prev_return_bits = m_return_bits;
    m_return_bits = '0;
    m_prev_complete = 1'b1;
    m_slot_index++;
  endfunction

  // Sampled cycles

  typedef struct {
    longint cycle;
    bit reset_low;
    bit reset_acting;
    bit scan_mode;
    logic [63:0] req_valid;
    logic [63:0] req_first;
    logic [1023:0] req_data;
    logic [63:0] req_restart;
    logic [63:0] req_ready;
    logic [63:0] gnt_valid;
    logic [1023:0] gnt_data;
    logic [63:0] gnt_restart;
    logic xbar_valid;
    logic xbar_half;
    logic [223:0] xbar_sel;
    int reset_run;
    bit hsel;
    bit hready;
    bit htrans_active;
    bit address_phase;
    bit address_write;
    logic [11:0] address;
    logic [31:0] hwdata;
    logic [31:0] hrdata;
    logic hreadyout;
    logic hresp;
  } sample_t;

  typedef enum int {CHECK_IDLE, CHECK_RESET, CHECK_PREFIX, CHECK_RUNNING} check_state_t;

  check_state_t check_state;
  sample_t prefix[$];
  int reset_latency;
  int reset_low_run;
  bit ahb_pending;
  bit ahb_pending_write;
  logic [11:0] ahb_pending_address;
  int sw_off_lane_checks;

  // ERROR response: first cycle, then second cycle
  bit m_error_first;
  bit m_error_second;
  bit m_error_held;

  typedef enum int {
    SEEN_ERROR, SEEN_ERROR_READ, SEEN_AFTER_ERROR_LISTED, SEEN_AFTER_ERROR_UNLISTED,
    SEEN_HELD_BY_ERROR, SEEN_CANCEL_FIRST, SEEN_CANCEL_SECOND, SEEN_FOREIGN_HOLD,
    SEEN_HSEL_LOW, SEEN_IDLE_BUSY, SEEN_READ_ONLY_WRITE, SEEN_RST_FIRST, SEEN_RST_SECOND,
    SEEN_CUT_FIRST, SEEN_CUT_SECOND, SEEN_IN_RESET, SEEN_COUNT
  } error_seen_t;

  int error_seen[SEEN_COUNT];

  function automatic bit read_only(logic [11:0] address);
    return address inside {ADDR_ID, ADDR_PWR_STATUS, ADDR_SLOT_COUNT, ADDR_GRANT_COUNT};
  endfunction

  function automatic void compare64(string name, longint at_cycle, logic [63:0] seen,
                                    logic [63:0] expected, bit in_slot);
    if (seen !== expected) begin
      string lanes = "";
      int shown = 0;
      /* verilator unroll_disable */
      for (int lane = 0; lane < 64 && shown < 6; lane++)
        if (seen[lane] !== expected[lane]) begin
          lanes = {lanes, $sformatf(" %0d", lane)};
          shown++;
        end
      fail($sformatf("%s at cycle %0d%s: seen %016h expected %016h, lanes%s", name, at_cycle,
                     in_slot ? $sformatf(" (slot %0d phase %0d)", m_slot_index, m_phase) : "",
                     seen, expected, lanes));
    end
  endfunction

  function automatic void check_reset_sample(sample_t sample);
    compare64("req_ready in reset", sample.cycle, sample.req_ready, '0, 1'b0);
    compare64("gnt_valid in reset", sample.cycle, sample.gnt_valid, '0, 1'b0);
    compare64("gnt_restart[31:0] in reset", sample.cycle, {32'h0, sample.gnt_restart[31:0]},
              {32'h0, 32'hFFFFFFFF}, 1'b0);
    if (sample.gnt_data !== '0)
      fail($sformatf("gnt_data not zero in reset at cycle %0d", sample.cycle));
    if (sample.xbar_valid !== 1'b0 || sample.xbar_half !== 1'b0 || sample.xbar_sel !== '0)
      fail($sformatf("xbar_ outputs not idle in reset at cycle %0d", sample.cycle));
    if (sample.hreadyout !== 1'b1 || sample.hresp !== 1'b0)
      fail($sformatf("AHB outputs in reset at cycle %0d: HREADYOUT %b HRESP %b", sample.cycle,
                     sample.hreadyout, sample.hresp));
    if (sample.address_phase && unlisted(sample.address))
      error_seen[SEEN_IN_RESET]++;
    ahb_pending = 1'b0;
    m_error_first = 1'b0;
    m_error_second = 1'b0;
    m_error_held = 1'b0;
  endfunction

  function automatic void check_slot_sample(sample_t sample);
    int phase = m_phase;
    logic [63:0] expect_ready = '0;
    logic [63:0] expect_valid = '0;
    logic [63:0] expect_restart = '0;
    logic [1023:0] expect_data = '0;
    logic expect_xbar_valid = 1'b0;
    logic expect_xbar_half = 1'b0;
    logic [223:0] expect_sel = '0;
    bit staged_before[64];
    bit ahb_write_now = 1'b0;
    logic [11:0] ahb_write_address = '0;
    bit tiles_reset = sample.reset_run > RESET_READY_CYCLES;

    if (phase == 0) begin
      model_start_slot();
      if (trace_lane >= 0)
        $display("trace cycle %0d slot %0d offset %0d clamp %b sw %b: lane %0d residue %016h age %0d staged %b grant %016h",
                 sample.cycle, m_slot_index, m_offset, m_clamp_applied, m_sw_applied, trace_lane,
                 m_residue[trace_lane], m_age[trace_lane], m_staged[trace_lane], m_grant[trace_lane]);
    end

    // Expected outputs of this cycle
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      bit clamped = lane_clamped(lane);
      bit in_reset = lane_in_reset(lane);
      expect_ready[lane] = !clamped && !in_reset && !tiles_reset && !m_staged[lane] &&
                           !m_restart[lane] && !m_restart_next[lane] &&
                           !(m_post_reset[lane] && phase < POST_RESET_READY_PHASE);
      expect_restart[lane] = !clamped && ((in_reset && !(m_reset_entry && phase == 0)) ||
                                          m_post_reset[lane]);
      if (phase >= 4 && m_returning[lane] && !clamped) begin
        expect_valid[lane] = 1'b1;
        expect_data[16 * lane +: 16] = m_grant[lane][16 * (phase - 4) +: 16];
      end
    end
    if (phase < 2 && m_prev_complete) begin
      expect_xbar_valid = 1'b1;
      expect_xbar_half = (phase == 1);
      expect_sel = select_beat(m_prev_select, phase);
    end

    if ($isunknown({sample.req_ready, sample.gnt_valid, sample.gnt_restart, sample.xbar_valid,
                    sample.xbar_half, sample.hreadyout, sample.hresp}))
      fail($sformatf("unknown value on a control output at cycle %0d", sample.cycle));

    compare64("req_ready", sample.cycle, sample.req_ready, expect_ready, 1'b1);
    compare64("gnt_valid", sample.cycle, sample.gnt_valid, expect_valid, 1'b1);
    compare64("gnt_restart", sample.cycle, sample.gnt_restart, expect_restart, 1'b1);
    if (sample.gnt_data !== expect_data) begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 64; lane++)
        if (sample.gnt_data[16 * lane +: 16] !== expect_data[16 * lane +: 16]) begin
          fail($sformatf("gnt_data lane %0d at cycle %0d (slot %0d phase %0d): seen %04h expected %04h",
                         lane, sample.cycle, m_slot_index, phase, sample.gnt_data[16 * lane +: 16],
                         expect_data[16 * lane +: 16]));
          break;
        end
    end
    if (sample.xbar_valid !== expect_xbar_valid || sample.xbar_half !== expect_xbar_half)
      fail($sformatf("xbar_valid/half at cycle %0d (slot %0d phase %0d): seen %b/%b expected %b/%b",
                     sample.cycle, m_slot_index, phase, sample.xbar_valid, sample.xbar_half,
                     expect_xbar_valid, expect_xbar_half));
    if (sample.xbar_sel !== expect_sel) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 32; k++)
        if (sample.xbar_sel[7 * k +: 7] !== expect_sel[7 * k +: 7]) begin
          fail($sformatf("xbar_sel output %0d at cycle %0d (slot %0d phase %0d): seen %02h expected %02h",
                         32 * phase + k, sample.cycle, m_slot_index, phase,
                         sample.xbar_sel[7 * k +: 7], expect_sel[7 * k +: 7]));
          break;
        end
    end
    if (sample.hreadyout !== !m_error_first || sample.hresp !== (m_error_first || m_error_second))
      fail($sformatf("HREADYOUT %b HRESP %b at cycle %0d (slot %0d phase %0d): expected %b %b",
                     sample.hreadyout, sample.hresp, sample.cycle, m_slot_index, phase,
                     !m_error_first, m_error_first || m_error_second));

    // Figures from the selects, for slots 16 on
    if (phase < 2 && m_prev_complete && m_slot_index - 1 >= 16) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 32; k++)
        if (sample.xbar_sel[7 * k + 6] === 1'b1 ||
            (m_prev_drop[32 * phase + k] && m_prev_return_bits[32 * phase + k]))
          fig_granted++;
      if (phase == 1)
        fig_requested += m_prev_requested;
    end

    // Collect the returned grant bits, which count a dropped output in the figures
    if (phase >= 4) begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 64; lane++)
        if (sample.gnt_valid[lane] === 1'b1)
          m_return_bits[16 * (phase - 4) +: 16] |= sample.gnt_data[16 * lane +: 16];
    end

    // Switched lanes stay silent while the tiles are off
    if (test_name == "sw_off") begin
      if (sample.gnt_valid[63:32] !== '0 || sample.req_ready[63:32] !== '0 ||
          sample.gnt_restart[63:32] !== '0 || sample.gnt_data[1023:512] !== '0)
        fail($sformatf("switched lane output not zero at cycle %0d", sample.cycle));
      sw_off_lane_checks++;
    end

    // Note what the bus does around a response
    if (m_error_first)
      error_seen[SEEN_ERROR]++;
    if (sample.address_phase && m_error_second)
      error_seen[unlisted(sample.address) ? SEEN_AFTER_ERROR_UNLISTED : SEEN_AFTER_ERROR_LISTED]++;
    if (m_error_first && sample.hsel && !sample.hready && sample.htrans_active &&
        unlisted(sample.address))
      error_seen[SEEN_HELD_BY_ERROR]++;
    if (m_error_first && sample.hsel && !sample.htrans_active)
      error_seen[SEEN_CANCEL_FIRST]++;
    if (m_error_second && m_error_held && sample.hsel && !sample.htrans_active)
      error_seen[SEEN_CANCEL_SECOND]++;
    if (!m_error_first && sample.hsel && !sample.hready && sample.htrans_active &&
        unlisted(sample.address))
      error_seen[SEEN_FOREIGN_HOLD]++;
    if (!sample.hsel && sample.hready && sample.htrans_active && unlisted(sample.address))
      error_seen[SEEN_HSEL_LOW]++;
    if (sample.hsel && sample.hready && !sample.htrans_active && unlisted(sample.address))
      error_seen[SEEN_IDLE_BUSY]++;
    if (sample.address_phase && sample.address_write && read_only(sample.address))
      error_seen[SEEN_READ_ONLY_WRITE]++;
    if (sample.reset_run == 1)
      error_seen[SEEN_RST_FIRST] += int'(m_error_first);
    if (sample.reset_run == 1)
      error_seen[SEEN_RST_SECOND] += int'(m_error_second);
    if (sample.reset_run == RESET_RUNNING_CYCLES)
      error_seen[SEEN_CUT_FIRST] += int'(m_error_first);
    if (sample.reset_run == RESET_RUNNING_CYCLES)
      error_seen[SEEN_CUT_SECOND] += int'(m_error_second);

    // AHB data phase, which a low HREADY extends; a write lands in its last cycle
    if (ahb_pending) begin
      if (ahb_pending_write) begin
        ahb_write_now = sample.hready;
        ahb_write_address = ahb_pending_address;
      end else if (sample.hrdata !== model_read(ahb_pending_address)) begin
        fail($sformatf("HRDATA of %03h at cycle %0d (slot %0d phase %0d): seen %08h expected %08h",
                       ahb_pending_address, sample.cycle, m_slot_index, phase, sample.hrdata,
                       model_read(ahb_pending_address)));
      end else if (m_error_first || m_error_second) begin
        error_seen[SEEN_ERROR_READ]++;
      end
    end
    if (sample.hready) begin
      ahb_pending = sample.address_phase;
      ahb_pending_write = sample.address_write;
      ahb_pending_address = sample.address;
    end

    // An address phase outside the map starts a response, and the register reset ends it
    m_error_held = m_error_first && sample.hsel && sample.htrans_active;
    m_error_second = m_error_first;
    m_error_first = sample.address_phase && unlisted(sample.address);
    if (trace_ahb && sample.address_phase)
      $display("trace cycle %0d slot %0d phase %0d: AHB %s %03h", sample.cycle, m_slot_index, phase,
               sample.address_write ? "write" : "read", sample.address);
    if (trace_ahb && ahb_write_now)
      $display("trace cycle %0d: AHB data %08h", sample.cycle, sample.hwdata);

    // Take this cycle's beats and restarts. req_restart also reaches a clamped lane.
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      bit awake = !lane_in_reset(lane) && !tiles_reset;
      bit live = awake && !lane_clamped(lane);
      staged_before[lane] = m_staged[lane];
      if (live && sample.req_valid[lane] === 1'b1 && sample.req_ready[lane] === 1'b1) begin
        logic [15:0] beat = sample.req_data[16 * lane +: 16];
        if (sample.req_first[lane] === 1'b1) begin
          m_partial[lane] = {48'h0, beat};
          m_beats[lane] = 1;
          m_framed[lane] = 1'b1;
        end else if (m_framed[lane]) begin
          m_partial[lane][16 * m_beats[lane] +: 16] = beat;
          m_beats[lane]++;
          if (m_beats[lane] == 4) begin
            m_staged[lane] = 1'b1;
            m_staged_mask[lane] = m_partial[lane];
            m_framed[lane] = 1'b0;
            m_beats[lane] = 0;
          end
        end
      end
      if (awake && sample.req_restart[lane] === 1'b1) begin
        if (phase == 7)
          m_restart_next[lane] = 1'b1;
        else
          m_restart[lane] = 1'b1;
      end
    end

    // Counters advance at the end of phase 7, and a clear in the same cycle wins
    if (phase == 7) begin
      m_slot_count++;
      m_grant_count += m_slot_granted;
    end
    if (ahb_write_now)
      model_write(ahb_write_address, sample.hwdata);

    // Note drop writes by phase and beside power control writes
    if (ahb_write_now && (ahb_write_address == ADDR_OUT_DROP_LO ||
                          ahb_write_address == ADDR_OUT_DROP_HI)) begin
      drop_phase_seen[phase] = 1'b1;
      drop_slot_write = 1'b1;
    end
    if (ahb_write_now && ahb_write_address == ADDR_PWR_CTRL)
      drop_slot_power_write = 1'b1;
    if (phase == 7) begin
      if (drop_slot_write && drop_slot_power_write)
        drop_beside_power++;
      drop_slot_write = 1'b0;
      drop_slot_power_write = 1'b0;
    end

    if (phase == 7)
      model_end_slot(staged_before);
    m_phase = (phase + 1) % 8;
  endfunction

  // Phase tracking: xbar_valid with xbar_half at 0 marks phase 0 of slot 1
  function automatic void check_sample(sample_t sample);
    if (sample.reset_acting && check_state == CHECK_RUNNING && (m_reg_drop != '0 || m_drop != '0))
      drop_resets++;
    if (sample.reset_acting) begin
      if (check_state == CHECK_PREFIX)
        foreach (prefix[index])
          check_reset_sample(prefix[index]);
      prefix.delete();
      check_state = CHECK_RESET;
      model_reset();
      check_reset_sample(sample);
      return;
    end

    // Check the two cycles before rst_n takes effect as running cycles
    if (sample.reset_low) begin
      case (check_state)
        CHECK_RUNNING: check_slot_sample(sample);
        CHECK_RESET: ;
        CHECK_PREFIX: begin
          if (reset_latency < 0 || prefix.size() >= reset_latency)
            fail("rst_n fell after the first slot started and before it was anchored");
          prefix.push_back(sample);
        end
        default: ;
      endcase
      return;
    end

    case (check_state)
      CHECK_IDLE: ;
      CHECK_RESET: begin
        check_state = CHECK_PREFIX;
        prefix.push_back(sample);
      end
      CHECK_PREFIX: begin
        prefix.push_back(sample);
        if (sample.xbar_valid === 1'b1) begin
          int first_slot = prefix.size() - 9;
          int bypassed = prefix[0].scan_mode ? SYNC_STAGES : 0;
          if (first_slot < SYNC_STAGES + 1 - bypassed) begin
            fail($sformatf("first slot starts %0d cycles after rst_n rises", first_slot));
            first_slot = (first_slot < 0) ? 0 : first_slot;
          end
          if (reset_latency < 0 && bypassed == 0) begin
            reset_latency = first_slot;
            $display("cycle %0d: first slot starts %0d cycles after rst_n rises", cycle, first_slot);
          end else if (reset_latency - bypassed != first_slot) begin
            fail($sformatf("first slot starts %0d cycles after rst_n rises%s, expected %0d",
                           first_slot, bypassed > 0 ? " in test mode" : "",
                           reset_latency - bypassed));
          end
          /* verilator unroll_disable */
          for (int index = 0; index < first_slot; index++)
            check_reset_sample(prefix[index]);
          ahb_pending = 1'b0;
          /* verilator unroll_disable */
          for (int index = first_slot; index < prefix.size(); index++)
            check_slot_sample(prefix[index]);
          prefix.delete();
          check_state = CHECK_RUNNING;
        end else if (prefix.size() > PREFIX_LIMIT) begin
          fail("no xbar_valid after reset");
          prefix.delete();
          check_state = CHECK_IDLE;
        end
      end
      CHECK_RUNNING: check_slot_sample(sample);
      default: ;
    endcase
  endfunction

  // Per-cycle bench process: line cards observe, the model checks, inputs move

  bit live_anchored;
  int live_phase;

  always @(posedge sclk) begin
    sample_t sample;
    logic [63:0] next_valid;
    logic [63:0] next_first;
    logic [1023:0] next_data;
    logic [63:0] next_restart;

    cycle++;
    sample.cycle = cycle;
    sample.reset_low = (rst_n !== 1'b1);
    reset_low_run = sample.reset_low ? reset_low_run + 1 : 0;
    sample.reset_acting = (reset_low_run > RESET_RUNNING_CYCLES);
    sample.scan_mode = (scan_mode === 1'b1);
    sample.req_valid = req_valid;
    sample.req_first = req_first;
    sample.req_data = req_data;
    sample.req_restart = req_restart;
    sample.req_ready = req_ready;
    sample.gnt_valid = gnt_valid;
    sample.gnt_data = gnt_data;
    sample.gnt_restart = gnt_restart;
    sample.xbar_valid = xbar_valid;
    sample.xbar_half = xbar_half;
    sample.xbar_sel = xbar_sel;
    sample.reset_run = reset_low_run;
    sample.hsel = (HSEL === 1'b1);
    sample.hready = (HREADY === 1'b1);
    sample.htrans_active = (HTRANS[1] === 1'b1);
    sample.address_phase = (HSEL === 1'b1) && (HREADY === 1'b1) && (HTRANS[1] === 1'b1);
    sample.address_write = (HWRITE === 1'b1);
    sample.address = {HADDR[11:2], 2'b00};
    sample.hwdata = HWDATA;
    sample.hrdata = HRDATA;
    sample.hreadyout = HREADYOUT;
    sample.hresp = HRESP;

    // Live phase for the sequencer
    if (sample.reset_acting) begin
      live_anchored = 1'b0;
    end else if (xbar_valid === 1'b1 && xbar_half === 1'b0) begin
      live_anchored = 1'b1;
      live_phase = 1;
    end else if (live_anchored) begin
      live_phase = (live_phase + 1) % 8;
    end

    if (check_state != CHECK_IDLE || sample.reset_low) begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 64; lane++) begin
        if (reset_low_run == RESET_READY_CYCLES + 1)
          lc_note_reset(lane);
        lc_observe(lane);
      end
    end
    check_sample(sample);

    next_valid = req_valid;
    next_first = req_first;
    next_data = req_data;
    next_restart = req_restart;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++)
      lc_drive(lane, next_valid, next_first, next_data, next_restart);
    req_valid <= next_valid;
    req_first <= next_first;
    req_data <= next_data;
    req_restart <= next_restart;

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // Assertions on the ports

  int gnt_low_run[64];
  int gnt_high_run[64];
  int assert_low_run;

  always @(posedge sclk) begin
    assert_low_run = (rst_n === 1'b1) ? 0 : assert_low_run + 1;
    if (assert_low_run > RESET_READY_CYCLES)
      assert (req_ready === '0) else $error("req_ready high in reset");
    if (assert_low_run > RESET_RUNNING_CYCLES) begin
      assert (gnt_valid === '0) else $error("gnt_valid high in reset");
      assert (gnt_restart[31:0] === '1) else $error("gnt_restart[31:0] not high in reset");
      assert (xbar_valid === 1'b0) else $error("xbar_valid high in reset");
      assert (HREADYOUT === 1'b1 && HRESP === 1'b0) else $error("AHB response not OKAY in reset");
      /* verilator unroll_disable */
      for (int lane = 0; lane < 64; lane++) begin
        gnt_low_run[lane] = 4;
        gnt_high_run[lane] = 0;
      end
    end else if (check_state == CHECK_RUNNING) begin
      assert (!$isunknown({req_ready, gnt_valid, gnt_restart, xbar_valid, xbar_half, xbar_sel,
                           HREADYOUT, HRESP, HRDATA}))
        else $error("unknown value on an output after reset");
      /* verilator unroll_disable */
      for (int lane = 0; lane < 64; lane++) begin
        if (gnt_valid[lane] === 1'b1) begin
          assert (gnt_high_run[lane] > 0 || gnt_low_run[lane] >= 4)
            else $error("lane %0d: gnt_valid low for %0d cycles between returns", lane,
                        gnt_low_run[lane]);
          gnt_high_run[lane]++;
          gnt_low_run[lane] = 0;
          assert (gnt_high_run[lane] <= 4) else $error("lane %0d: return longer than 4 beats", lane);
        end else begin
          gnt_low_run[lane]++;
          gnt_high_run[lane] = 0;
        end
      end
    end
  end

  // Sequencer helpers; they act at the falling edge, away from the sampling edge

  task automatic cycles(int count);
    repeat (count) @(negedge sclk);
  endtask

  // Return at the falling edge of a cycle in the given phase
  task automatic to_phase(int phase);
    int guard = 0;
    do begin
      @(negedge sclk);
      guard++;
      if (guard > 64) begin
        fail("sequencer lost the slot phase");
        finish_run();
      end
    end while (!(live_anchored && live_phase == phase));
  endtask

  task automatic slots(int count);
    repeat (count) to_phase(0);
  endtask

  function automatic void ahb_idle();
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HADDR = 12'(rand32()) & 12'hFFC;
    HWRITE = rand32() % 2;
    HSIZE = 3'b010;
    ahb_other_ready = 1'b1;
  endfunction

  // HREADY of the cycle that has just begun
  function automatic bit ahb_ready_now();
    return ahb_selected ? (HREADYOUT === 1'b1) : (ahb_other_ready === 1'b1);
  endfunction

  // Hold the address phase on the bus until HREADY is high
  task automatic ahb_hold();
    int guard = 0;
    while (!ahb_ready_now()) begin
      @(negedge sclk);
      guard++;
      if (guard > 8) begin
        fail("HREADY low for more than 8 cycles");
        finish_run();
      end
    end
  endtask

  // One transfer: address phase in this cycle, data phase in the next
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] value,
                              output logic [31:0] read_value);
    HSEL = 1'b1;
    HADDR = address;
    HTRANS = chance(300) ? 2'b11 : 2'b10;
    HWRITE = write;
    HSIZE = 3'(rand_below(3));
    ahb_other_ready = 1'b1;
    ahb_hold();
    @(negedge sclk);
    HWDATA = write ? value : rand32();
    ahb_idle();
    read_value = HRDATA;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, value, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, '0, value);
  endtask

  task automatic ahb_read_discard(logic [11:0] address);
    logic [31:0] unused;
    ahb_transfer(1'b0, address, '0, unused);
  endtask

  // A transfer held behind another slave's wait states
  task automatic ahb_after_foreign(bit write, logic [11:0] address, logic [31:0] value,
                                   int waits);
    logic [31:0] unused;
    HSEL = 1'b0;
    HTRANS = 2'b10;
    HADDR = address;
    HWRITE = write;
    ahb_other_ready = 1'b1;
    ahb_hold();
    @(negedge sclk);
    HSEL = 1'b1;
    HTRANS = 2'b10;
    ahb_other_ready = 1'b0;
    repeat (waits) @(negedge sclk);
    ahb_transfer(write, address, value, unused);
  endtask

  // Transfers that must not be taken: IDLE and BUSY with HSEL high
  task automatic ahb_non_transfers(logic [11:0] address, logic [31:0] value);
    HSEL = 1'b1;
    HADDR = address;
    HWRITE = 1'b1;
    HTRANS = 2'b00;
    ahb_other_ready = 1'b1;
    ahb_hold();
    @(negedge sclk);
    HWDATA = value;
    HTRANS = 2'b01;
    @(negedge sclk);
    HWDATA = value;
    ahb_idle();
  endtask

  task automatic apply_reset(int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  // Beat positions of the cells that a reset cut
  bit cut_beat_seen[4];

  function automatic void note_cut_beats();
    /* verilator unroll_disable */
    for (int lane = 0; lane < 32; lane++)
      if (lc_tx_active[lane])
        cut_beat_seen[lc_tx_beat[lane]] = 1'b1;
  endfunction

  // Write both control registers while the top is in reset; the writes are ignored
  task automatic apply_reset_with_writes(int length);
    rst_n = 1'b0;
    cycles(RESET_RUNNING_CYCLES);
    note_cut_beats();
    cycles(1);
    ahb_write(ADDR_PWR_CTRL, 32'h0);
    ahb_write(ADDR_CTRL, 32'h2);
    if (drop_enabled)
      drop_write_both();
    cycles(length - RESET_RUNNING_CYCLES - 3 - (drop_enabled ? 2 : 0));
    rst_n = 1'b1;
  endtask

  task automatic wait_anchor();
    int guard = 0;
    while (!live_anchored) begin
      @(negedge sclk);
      guard++;
      if (guard > 64) begin
        fail("no slot after reset");
        finish_run();
      end
    end
  endtask

  // Power-up of tiles 4 to 7 as software runs it, returning after the first open
  // slot, in which gnt_restart is high
  task automatic power_up();
    ahb_write(ADDR_PWR_CTRL, 32'h1);
    slots(2);
    ahb_read_discard(ADDR_PWR_STATUS);
    ahb_write(ADDR_PWR_CTRL, 32'h0);
    slots(2);
  endtask

  // Power-down of tiles 4 to 7, then the board turns VDD_SW off
  task automatic power_down();
    ahb_write(ADDR_PWR_CTRL, 32'h3);
    slots(2);
    board_sw_off();
  endtask

  // Turn VDD_SW off, which powers down the link layer of lanes 32 to 63. It restarts empty.
  function automatic void board_sw_off();
    /* verilator unroll_disable */
    for (int lane = 32; lane < 64; lane++)
      lc_power_down(lane);
  endfunction

  // Transfers outside the register map

  // One HADDR bit of 11:5 (index 5 to 11) or a random pattern (any other index),
  // with random low bits
  function automatic logic [11:0] unlisted_address(int bit_index);
    logic [6:0] high = 7'(rand32());
    if (bit_index >= 5 && bit_index <= 11)
      high = 7'(1) << (bit_index - 5);
    else if (high == '0)
      high = 7'h40;
    return {high, 5'(rand32())};
  endfunction

  // A read or write outside the map, sometimes followed at once by a counter read
  task automatic ahb_unlisted_random();
    logic [11:0] address = unlisted_address(rand_below(10));
    if (chance(500))
      ahb_write(address, rand32());
    else
      ahb_read_discard(address);
    if (chance(500))
      ahb_read_discard(chance(500) ? ADDR_SLOT_COUNT : ADDR_GRANT_COUNT);
  endtask

  // Read back every register
  task automatic ahb_read_all();
    /* verilator unroll_disable */
    for (int word = 0; word < 8; word++)
      ahb_read_discard(12'(4 * word));
  endtask

  // Output drop writes

  function automatic logic [11:0] drop_address(int half);
    return (half != 0) ? ADDR_OUT_DROP_HI : ADDR_OUT_DROP_LO;
  endfunction

  // A random mask, most often the held outputs and a few others
  function automatic logic [31:0] drop_value(int half);
    case (rand_below(10))
      0: return '0;
      1: return '1;
      2, 3, 4: return rand32();
      default: return drop_hold[32 * half +: 32] | (rand32() & rand32() & rand32());
    endcase
  endfunction

  // Hold a few outputs dropped for long stretches
  function automatic void drop_new_hold();
    drop_hold = '0;
    repeat (2 + rand_below(6))
      drop_hold[rand_below(64)] = 1'b1;
  endfunction

  // One register, or both back to back in either order, some read back at once
  task automatic drop_write_random();
    int half = rand_below(2);
    ahb_write(drop_address(half), drop_value(half));
    if (chance(500))
      ahb_write(drop_address(1 - half), drop_value(1 - half));
    if (chance(300))
      ahb_read_discard(drop_address(half));
  endtask

  task automatic drop_write_both();
    ahb_write(ADDR_OUT_DROP_LO, drop_value(0));
    ahb_write(ADDR_OUT_DROP_HI, drop_value(1));
  endtask

  task automatic drop_read_both();
    ahb_read_discard(ADDR_OUT_DROP_LO);
    ahb_read_discard(ADDR_OUT_DROP_HI);
  endtask

  // Run slots under load, with a new mask about once a slot under +drop
  task automatic load_slots(int count);
    int end_slot = m_slot_index + count;
    if (!drop_enabled) begin
      slots(count);
      return;
    end
    while (m_slot_index + 1 < end_slot) begin
      to_phase(rand_below(8));
      if (chance(500))
        drop_write_random();
    end
    while (m_slot_index < end_slot)
      slots(1);
  endtask

  task automatic wait_idle(int limit_slots);
    int waited = 0;
    while (!lc_all_idle()) begin
      slots(1);
      waited++;
      if (waited > limit_slots) begin
        fail("line cards did not drain");
        return;
      end
    end
  endtask

  function automatic void set_traffic(int first_lane, int last_lane, traffic_t traffic);
    /* verilator unroll_disable */
    for (int lane = first_lane; lane <= last_lane; lane++)
      lc_traffic[lane] = traffic;
  endfunction

  function automatic void randomize_lanes(int first_lane, int last_lane);
    /* verilator unroll_disable */
    for (int lane = first_lane; lane <= last_lane; lane++) begin
      lc_traffic[lane] = TRAFFIC_RANDOM;
      lc_outputs[lane] = '1;
      case (rand_below(4))
        0: lc_density[lane] = 15;
        1: lc_density[lane] = 60;
        2: lc_density[lane] = 300;
        default: lc_density[lane] = 900;
      endcase
      lc_rate[lane] = 100 + rand_below(900);
      lc_stall[lane] = rand_below(400);
      lc_misuse[lane] = rand_below(30);
      lc_junk[lane] = 300;
    end
  endfunction

  // First reset from the random start, with an access in the first cycle after it.
  // rst_n falls just after time 0, ahead of the first edge, because the
  // synchronizer clears on a falling edge.
  task automatic power_on(int length);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    ahb_read_discard(ADDR_ID);
    ahb_read_discard(ADDR_PWR_CTRL);
    wait_anchor();
  endtask

  // Figures

  task automatic print_figures(string utilization_name, int first_lane, int last_lane);
    longint total = 0;
    int lowest = 1 << 30;
    real fair;
    real utilization;
    /* verilator unroll_disable */
    for (int lane = first_lane; lane <= last_lane; lane++) begin
      total += lc_completed_window[lane];
      if (lc_completed_window[lane] < lowest)
        lowest = lc_completed_window[lane];
    end
    fair = real'(total) / real'(last_lane - first_lane + 1);
    utilization = (fig_requested == 0) ? 0.0 : 100.0 * real'(fig_granted) / real'(fig_requested);
    $display("granted %0d of %0d requested output-slots, %0d cells completed", fig_granted,
             fig_requested, total);
    $display("FIGURE %s %0.2f", utilization_name, utilization);
    $display("FIGURE min_input_share_pct %0.2f", (fair == 0.0) ? 0.0 : 100.0 * real'(lowest) / fair);
    if (fig_requested == 0 || total == 0)
      fail("no traffic measured for the figures");
  endtask

  // Tests

  task automatic test_workload();
    set_traffic(0, 63, TRAFFIC_FULL);
    power_on(16);
    power_up();
    $display("cycle %0d: tiles 4 to 7 powered up, full-fanout load on 64 lanes", cycle);
    load_slots(470);
    print_figures("grant_utilization_pct", 0, 63);
  endtask

  task automatic test_sw_off();
    /* verilator unroll_disable */
    for (int lane = 0; lane < 32; lane++)
      lc_outputs[lane] = 64'h00000000FFFFFFFF;
    set_traffic(0, 31, TRAFFIC_FULL);
    power_on(16);
    $display("cycle %0d: tiles 4 to 7 left off, full load on lanes 0 to 31", cycle);
    load_slots(470);
    if (sw_off_lane_checks == 0)
      fail("switched lanes never checked");
    print_figures("sw_off_grant_utilization_pct", 0, 31);
  endtask

  task automatic test_random();
    lc_return_bound = HEAD_BOUND;
    randomize_lanes(0, 63);
    power_on(16 + rand_below(8));
    power_up();
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      $display("cycle %0d: random round %0d", cycle, round);
      if (drop_enabled)
        drop_new_hold();
      repeat (250) begin
        to_phase(rand_below(8));
        if (chance(50))
          ahb_read_discard(chance(500) ? ADDR_SLOT_COUNT : ADDR_GRANT_COUNT);
        if (chance(30))
          ahb_unlisted_random();
        if (chance(20))
          lc_own_restart(rand_below(64), 1 + rand_below(3));
        if (drop_enabled && chance(120))
          drop_write_random();
      end
      randomize_lanes(0, 63);
    end
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(200);
    $display("cycle %0d: %0d cells completed, longest %0d slots as head", cycle,
             lc_completed.sum(), lc_max_returns);
    $display("cycle %0d: %0d ERROR response cycles, %0d transfers in a second cycle",
             cycle, error_seen[SEEN_ERROR],
             error_seen[SEEN_AFTER_ERROR_LISTED] + error_seen[SEEN_AFTER_ERROR_UNLISTED]);
    if (error_seen[SEEN_ERROR] == 0)
      fail("no ERROR response in the random traffic");
  endtask

  task automatic test_fair();
    int broadcast_lane;
    int unicast_lane;
    int target;
    lc_return_bound = HEAD_BOUND;
    power_on(16);
    power_up();

    // Young unicast against a young broadcast on one output
    /* verilator unroll_disable */
    for (int round = 0; round < 12; round++) begin
      to_phase(0);
      broadcast_lane = (round < 4) ? (m_offset + 2) % 64 : rand_below(64);
      unicast_lane = (broadcast_lane + 1 + rand_below(63)) % 64;
      target = rand_below(64);
      lc_traffic[broadcast_lane] = TRAFFIC_SCRIPT;
      lc_traffic[unicast_lane] = TRAFFIC_SCRIPT;
      lc_script[broadcast_lane].push_back('1);
      lc_script[unicast_lane].push_back(mask_t'(1) << target);
      wait_idle(200);
      if (lc_last_returns[unicast_lane] != 1)
        fail($sformatf("young unicast of lane %0d lost output %0d to the broadcast of lane %0d",
                       unicast_lane, target, broadcast_lane));
    end
    $display("cycle %0d: young unicast cells won against young broadcast cells", cycle);

    // Equal cells on one output: the rotation decides
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      lc_traffic[lane] = TRAFFIC_SCRIPT;
      repeat (3) lc_script[lane].push_back(mask_t'(1) << 5);
    end
    wait_idle(600);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      lc_traffic[lane] = TRAFFIC_SCRIPT;
      repeat (2) lc_script[lane].push_back(64'h0000_00FF_0000_00FF);
    end
    wait_idle(600);
    $display("cycle %0d: ties on shared outputs done", cycle);

    // A broadcast cell under overload: every output is requested every slot
    // by half-fanout cells that have run for 60 slots before it arrives
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      broadcast_lane = (round == 0) ? 0 : (round == 1) ? 63 : 37;
      /* verilator unroll_disable */
      for (int lane = 0; lane < 64; lane++) begin
        lc_traffic[lane] = TRAFFIC_RANDOM;
        lc_density[lane] = 500;
        lc_rate[lane] = 1000;
        lc_outputs[lane] = '1;
      end
      lc_traffic[broadcast_lane] = TRAFFIC_IDLE;
      slots(60);
      while (lc_tx_active[broadcast_lane] || lc_flight_count[broadcast_lane] > 0)
        slots(1);
      lc_traffic[broadcast_lane] = TRAFFIC_SCRIPT;
      to_phase(2);
      lc_script[broadcast_lane].push_back('1);
      while (lc_script[broadcast_lane].size() > 0 || lc_tx_active[broadcast_lane] ||
             lc_flight_count[broadcast_lane] > 0)
        slots(1);
      $display("cycle %0d: broadcast cell of lane %0d fully granted after %0d slots as head",
               cycle, broadcast_lane, lc_last_returns[broadcast_lane]);
      if (lc_last_returns[broadcast_lane] > HEAD_BOUND)
        fail("broadcast cell past its bound");
      set_traffic(0, 63, TRAFFIC_IDLE);
      wait_idle(400);
    end

    // The same while tiles 4 to 7 are off, with the clamped bound
    power_down();
    lc_return_bound = HEAD_BOUND_CLAMPED;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 32; lane++) begin
      lc_traffic[lane] = TRAFFIC_RANDOM;
      lc_density[lane] = 500;
      lc_rate[lane] = 1000;
      lc_outputs[lane] = 64'h00000000FFFFFFFF;
    end
    lc_traffic[11] = TRAFFIC_IDLE;
    slots(60);
    while (lc_tx_active[11] || lc_flight_count[11] > 0)
      slots(1);
    broadcast_lane = 11;
    lc_outputs[broadcast_lane] = '1;
    lc_traffic[broadcast_lane] = TRAFFIC_SCRIPT;
    lc_script[broadcast_lane].push_back('1);
    while (lc_script[broadcast_lane].size() > 0 || lc_tx_active[broadcast_lane] ||
           lc_flight_count[broadcast_lane] > 0)
      slots(1);
    $display("cycle %0d: clamped broadcast cell of lane %0d fully granted after %0d slots as head",
             cycle, broadcast_lane, lc_last_returns[broadcast_lane]);
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(400);
  endtask

  // Hold partial cells of one to three beats across a reset, then resume with
  // four to seven beats without req_first, which the lane must drop.
  // kind 0: rst_n on lanes 0 to 31, 1: SW_RESET on lanes 32 to 63, 2: req_restart on all
  task automatic framing_across_reset(int kind);
    int first_lane = (kind == 1) ? 32 : 0;
    int last_lane = (kind == 0) ? 31 : 63;
    int waited = 0;
    bit holding;

    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    /* verilator unroll_disable */
    for (int lane = first_lane; lane <= last_lane; lane++) begin
      lc_traffic[lane] = TRAFFIC_SCRIPT;
      lc_stall[lane] = 0;
      lc_misuse[lane] = 0;
      lc_density[lane] = 100;
      lc_outputs[lane] = '1;
      lc_script[lane].push_back(lc_random_cell(lane) | (mask_t'(1) << rand_below(64)));
      lc_hold[lane] = 1 + rand_below(3);
      lc_resume_junk[lane] = 4 + rand_below(4);
    end

    // Wait until every lane holds its partial cell
    do begin
      cycles(1);
      waited++;
      holding = 1'b1;
      /* verilator unroll_disable */
      for (int lane = first_lane; lane <= last_lane; lane++)
        if (!lc_tx_active[lane] || lc_tx_beat[lane] != lc_hold[lane])
          holding = 1'b0;
    end while (!holding && waited < 40);
    if (!holding)
      fail("line cards did not reach their partial cells");
    to_phase(rand_below(8));
    $display("cycle %0d: partial cells held across reset kind %0d", cycle, kind);

    case (kind)
      0: begin
        apply_reset(16);
        wait_anchor();
      end
      1: begin
        ahb_write(ADDR_PWR_CTRL, 32'h2);
        slots(2);
        to_phase(rand_below(8));
        ahb_write(ADDR_PWR_CTRL, 32'h0);
      end
      default: begin
        /* verilator unroll_disable */
        for (int lane = first_lane; lane <= last_lane; lane++) begin
          int junk = lc_resume_junk[lane];
          lc_own_restart(lane, 1 + rand_below(2));
          lc_tx_junk[lane] = junk;
          lc_script[lane].push_back(mask_t'(1) << rand_below(64));
        end
      end
    endcase
    wait_idle(300);
    if (kind == 0)
      power_up();
  endtask

  // rst_n with a first beat on offer on every lane in every cycle. From the cycle
  // after rst_n falls the tiles are in reset, and no lane may take a beat.
  task automatic reset_with_first_beats();
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    set_traffic(0, 63, TRAFFIC_FIRST);
    slots(2);
    to_phase(rand_below(8));
    $display("cycle %0d: rst_n with a first beat offered on every lane", cycle);
    rst_n = 1'b0;
    /* verilator unroll_disable */
    for (int count = 1; count <= 16; count++) begin
      @(negedge sclk);
      if ((req_valid & req_ready) !== '0)
        fail($sformatf("beats taken on lanes %016h in cycle %0d after rst_n fell",
                       req_valid & req_ready, count));
    end
    set_traffic(0, 63, TRAFFIC_IDLE);
    rst_n = 1'b1;
    wait_anchor();
    power_up();
  endtask

  // SW_RESET alone with a first beat on offer on lanes 32 to 63 in every cycle.
  // req_ready[63:32] must be low from phase 0 of the first slot in reset.
  task automatic sw_reset_with_first_beats();
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    if (m_clamp_applied || m_tile_reset)
      fail("tiles 4 to 7 not running before SW_RESET");
    set_traffic(32, 63, TRAFFIC_FIRST);
    slots(2);
    to_phase(rand_below(8));
    $display("cycle %0d: SW_RESET with a first beat offered on lanes 32 to 63", cycle);
    ahb_write(ADDR_PWR_CTRL, 32'h2);
    to_phase(0);
    if (!m_tile_reset)
      fail("SW_RESET not applied at the next slot boundary");
    if (req_ready[63:32] !== '0)
      fail($sformatf("req_ready[63:32] %08h in phase 0 of the first slot of SW_RESET",
                     req_ready[63:32]));
    set_traffic(32, 63, TRAFFIC_IDLE);
    slots(2);
    ahb_write(ADDR_PWR_CTRL, 32'h0);
    slots(2);
  endtask

  // Cells on every lane across rst_n (software 0), or on lanes 32 to 63 across the
  // power-down writes (software 1), then the power-up writes. VDD_SW stays on, so
  // the line cards of lanes 32 to 63 keep their cells. Each line card must see
  // gnt_restart rise before its lane takes a beat (lc_observe checks every beat),
  // and every cell must then retire on both sides.
  task automatic reset_with_cells(bit software);
    int first_lane = software ? 32 : 0;
    string cause = software ? "SW_RESET under the clamp" : "rst_n";
    int rises[64];

    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      lc_traffic[lane] = TRAFFIC_FULL;
      lc_outputs[lane] = 64'hFF << (8 * (lane % 8));
      lc_stall[lane] = 0;
      lc_misuse[lane] = 0;
    end
    slots(4);
    to_phase(rand_below(8));
    /* verilator unroll_disable */
    for (int lane = first_lane; lane < 64; lane++) begin
      rises[lane] = lc_restart_rises[lane];
      if (lc_flight_count[lane] == 0)
        fail($sformatf("lane %0d holds no cell before the reset", lane));
    end

    if (software) begin
      $display("cycle %0d: power-down writes with cells on lanes 32 to 63, VDD_SW on", cycle);
      ahb_write(ADDR_PWR_CTRL, 32'h3);
      slots(3);
    end else begin
      $display("cycle %0d: rst_n with cells on every lane, VDD_SW on", cycle);
      apply_reset(16);
      wait_anchor();
    end
    power_up();

    /* verilator unroll_disable */
    for (int lane = first_lane; lane < 64; lane++)
      if (lc_restart_rises[lane] == rises[lane])
        fail($sformatf("lane %0d: cells dropped by %s, and gnt_restart never rose", lane, cause));
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++)
      lc_outputs[lane] = '1;
  endtask

  // rst_n with register writes in reset, then accesses from the first cycle of the first slot
  task automatic reset_with_accesses();
    apply_reset_with_writes(16 + rand_below(6));
    ahb_read_discard(ADDR_PWR_CTRL);
    cycles(reset_latency - 1);

    // Access the registers from the first cycle of the first slot
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_read_discard(ADDR_CTRL);
    ahb_read_discard(ADDR_PWR_CTRL);
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_read_discard(ADDR_SLOT_COUNT);
    if (drop_enabled) begin
      drop_read_both();
      ahb_write(drop_address(rand_below(2)), rand32());
    end
    wait_anchor();
    power_up();
  endtask

  // rst_n while the line cards of lanes 0 to 31 hold a cell after exactly the given
  // number of beats, with random traffic on lanes 32 to 63. Every cut cell must be
  // resent after gnt_restart and retire.
  task automatic reset_cutting_cells(int beats);
    int completed[32];
    int waited = 0;
    bit holding;

    // Script one cell a lane, held after its given beats
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    randomize_lanes(32, 63);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 32; lane++) begin
      lc_traffic[lane] = TRAFFIC_SCRIPT;
      lc_stall[lane] = 0;
      lc_misuse[lane] = 0;
      lc_density[lane] = 100;
      lc_outputs[lane] = '1;
      lc_script[lane].push_back(lc_random_cell(lane) | (mask_t'(1) << rand_below(64)));
      lc_hold[lane] = beats;
      completed[lane] = lc_completed[lane];
    end
    if (drop_enabled) begin
      drop_new_hold();
      drop_write_both();
    end

    // Wait until every lane holds its cell
    do begin
      cycles(1);
      waited++;
      holding = 1'b1;
      /* verilator unroll_disable */
      for (int lane = 0; lane < 32; lane++)
        if (!lc_tx_active[lane] || lc_tx_beat[lane] != beats)
          holding = 1'b0;
    end while (!holding && waited < 40);
    if (!holding)
      fail($sformatf("line cards did not hold their cells at beat %0d", beats));

    // Reset, then drain the resent cells
    to_phase(rand_below(8));
    $display("cycle %0d: rst_n cutting cells at beat %0d on lanes 0 to 31", cycle, beats);
    reset_with_accesses();
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 32; lane++)
      if (lc_completed[lane] != completed[lane] + 1)
        fail($sformatf("lane %0d: cell cut at beat %0d retired %0d times after the reset",
                       lane, beats, lc_completed[lane] - completed[lane]));
  endtask

  task automatic test_resets();
    lc_return_bound = HEAD_BOUND;

    // Minimum rst_n from a random start with every lane idle; stray beats
    // follow it on every lane and must be dropped until a first beat
    for (int lane = 0; lane < 64; lane++)
      lc_junk[lane] = 1000;
    power_on(16);
    randomize_lanes(0, 63);
    power_up();

    // rst_n alone in every phase, so at every beat of a cell and of a return
    /* verilator unroll_disable */
    for (int phase = 0; phase < 8; phase++) begin
      randomize_lanes(0, 63);
      if (drop_enabled) begin
        drop_new_hold();
        drop_write_both();
      end
      slots(3 + rand_below(3));
      to_phase(phase);
      $display("cycle %0d: rst_n in phase %0d under traffic", cycle, phase);
      reset_with_accesses();
    end

    // rst_n with cells cut at each beat, which random traffic need not reach
    /* verilator unroll_disable */
    for (int beats = 0; beats < 4; beats++)
      reset_cutting_cells(beats);
    foreach (cut_beat_seen[index])
      if (!cut_beat_seen[index])
        fail($sformatf("rst_n never cut a cell at beat %0d", index));

    // Beats on offer into each reset, and cells across rst_n
    reset_with_first_beats();
    sw_reset_with_first_beats();
    reset_with_cells(1'b0);

    // Partial cells across each reset
    /* verilator unroll_disable */
    for (int kind = 0; kind < 3; kind++)
      framing_across_reset(kind);

    // Line card resets in every phase
    randomize_lanes(0, 63);
    /* verilator unroll_disable */
    for (int phase = 0; phase < 8; phase++) begin
      slots(2);
      to_phase(phase);
      /* verilator unroll_disable */
      for (int count = 0; count < 6; count++)
        lc_own_restart(rand_below(64), 1 + rand_below(3));
    end
    $display("cycle %0d: line card restarts done", cycle);

    // SW_RESET alone, set and cleared in every phase
    /* verilator unroll_disable */
    for (int phase = 0; phase < 8; phase++) begin
      randomize_lanes(0, 63);
      slots(2);
      to_phase(phase);
      ahb_write(ADDR_PWR_CTRL, 32'h2);
      if (drop_enabled)
        drop_write_random();
      slots(2 + rand_below(2));
      to_phase((phase + 3) % 8);
      ahb_write(ADDR_PWR_CTRL, 32'h0);
      if (drop_enabled)
        drop_read_both();
    end
    $display("cycle %0d: SW_RESET alone done, %0d cells resent", cycle, lc_resent_total);
    if (lc_resent_total == 0)
      fail("no line card resent a cell after a reset");

    // Both resets together
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      randomize_lanes(0, 63);
      slots(3);
      to_phase(rand_below(8));
      if (drop_enabled)
        drop_write_both();
      ahb_write(ADDR_PWR_CTRL, 32'h2);
      cycles(round * 5);
      apply_reset(16);
      wait_anchor();
      if (drop_enabled)
        drop_read_both();
      power_up();
    end
    $display("cycle %0d: rst_n with SW_RESET done", cycle);

    // SW_RESET of its minimum length from a random state, every lane idle
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      randomize_lanes(0, 63);
      slots(4);
      to_phase(rand_below(8));
      set_traffic(0, 63, TRAFFIC_IDLE);
      /* verilator unroll_disable */
      for (int lane = 0; lane < 64; lane++)
        lc_script[lane].delete();
      slots(1);
      to_phase(rand_below(8));
      ahb_write(ADDR_PWR_CTRL, 32'h2);
      slots(2);
      to_phase(rand_below(8));
      ahb_write(ADDR_PWR_CTRL, 32'h0);
      randomize_lanes(0, 63);
      slots(6);
    end
    $display("cycle %0d: minimum SW_RESET done", cycle);

    // rst_n in test mode, which bypasses the two-stage synchronizer; the clamp
    // enables then come from scan_clamp, held at the value that CLAMP takes in reset
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    rst_n = 1'b0;
    cycles(RESET_RUNNING_CYCLES + 1);
    scan_mode = 1'b1;
    scan_clamp = 1'b1;
    cycles(16);
    rst_n = 1'b1;
    wait_anchor();
    randomize_lanes(0, 31);
    slots(12);
    set_traffic(0, 31, TRAFFIC_IDLE);
    wait_idle(300);
    rst_n = 1'b0;
    cycles(RESET_RUNNING_CYCLES + 1);
    scan_mode = 1'b0;
    scan_clamp = 1'b0;
    cycles(16);
    rst_n = 1'b1;
    wait_anchor();
    power_up();
    $display("cycle %0d: rst_n in test mode done", cycle);

    // rst_n of its minimum length, every lane idle
    set_traffic(0, 63, TRAFFIC_IDLE);
    slots(3);
    to_phase(rand_below(8));
    apply_reset(16);
    wait_anchor();
    randomize_lanes(0, 31);
    power_up();
    randomize_lanes(32, 63);
    slots(20);
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    report_told();
  endtask

  // Line cards whose cells a reset dropped and that gnt_restart then told
  function automatic void report_told();
    $display("cycle %0d: %0d line cards told by gnt_restart of cells that a reset dropped",
             cycle, lc_told_total);
    if (lc_told_total == 0)
      fail("no reset dropped a line card's cells");
  endfunction

  task automatic test_clamp();
    power_on(16);
    power_up();
    lc_return_bound = HEAD_BOUND;

    // Lane 45 of tile 5 wins outputs 0 to 31 against broadcast load
    task_clamp_traffic();

    // CLAMP set and cleared in every phase
    /* verilator unroll_disable */
    for (int phase = 0; phase < 8; phase++) begin
      slots(2);
      to_phase(phase);
      ahb_write(ADDR_PWR_CTRL, 32'h1);
      if (drop_enabled)
        drop_write_random();
      slots(1 + rand_below(3));
      to_phase((phase + 5) % 8);
      ahb_write(ADDR_PWR_CTRL, 32'h0);
      if (drop_enabled)
        drop_write_random();
    end
    $display("cycle %0d: CLAMP in every phase done", cycle);

    // SW_RESET and CLAMP back to back in every phase
    /* verilator unroll_disable */
    for (int phase = 0; phase < 8; phase++) begin
      slots(3);
      to_phase(phase);
      ahb_write(ADDR_PWR_CTRL, 32'h1);
      ahb_write(ADDR_PWR_CTRL, 32'h3);
      if (drop_enabled)
        drop_write_both();
      slots(2 + rand_below(2));
      to_phase((phase + 2) % 8);
      ahb_write(ADDR_PWR_CTRL, 32'h1);
      ahb_write(ADDR_PWR_CTRL, (phase % 2 == 0) ? 32'h0 : 32'h1);
      if (phase % 2 == 1) begin
        slots(2);
        to_phase(phase);
        ahb_write(ADDR_PWR_CTRL, 32'h0);
      end
      task_clamp_traffic();
    end
    $display("cycle %0d: SW_RESET and CLAMP back to back done", cycle);

    // Other orders of the two bits within one slot
    /* verilator unroll_disable */
    for (int phase = 0; phase < 8; phase++) begin
      slots(2);
      to_phase(phase);
      if (drop_enabled)
        drop_write_both();
      ahb_write(ADDR_PWR_CTRL, 32'h2);
      ahb_write(ADDR_PWR_CTRL, 32'h3);
      slots(2);
      to_phase((phase + 1) % 8);
      ahb_write(ADDR_PWR_CTRL, 32'h3);
      ahb_write(ADDR_PWR_CTRL, 32'h0);
      task_clamp_traffic();
    end

    // CLAMP alone for 260 slots: the switched heads age to saturation, then win.
    // With +drop a few outputs stay dropped all through it.
    slots(2);
    if (drop_enabled) begin
      drop_new_hold();
      drop_hold[rand_below(32)] = 1'b1;
      ahb_write(ADDR_OUT_DROP_LO, drop_hold[31:0]);
      ahb_write(ADDR_OUT_DROP_HI, drop_hold[63:32]);
    end
    ahb_write(ADDR_PWR_CTRL, 32'h1);
    slots(260);
    $display("cycle %0d: CLAMP held for 260 slots", cycle);
    ahb_write(ADDR_PWR_CTRL, 32'h0);
    slots(40);

    // Line card restarts under the clamp, and the power-down writes with VDD_SW on
    restart_under_clamp();
    reset_with_cells(1'b1);

    // Full power-down and power-up
    $display("cycle %0d: power-down", cycle);
    task_clamp_traffic();
    ahb_write(ADDR_PWR_CTRL, 32'h1);
    cycles(rand_below(8));
    ahb_write(ADDR_PWR_CTRL, 32'h3);
    if (drop_enabled)
      drop_write_random();
    slots(2);
    set_traffic(32, 63, TRAFFIC_IDLE);
    board_sw_off();
    slots(10);
    $display("cycle %0d: power-up", cycle);
    ahb_write(ADDR_PWR_CTRL, 32'h1);
    slots(2);
    ahb_write(ADDR_PWR_CTRL, 32'h0);
    task_clamp_traffic();
    slots(20);
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    report_told();
  endtask

  // req_restart under the clamp. Lanes 32 to 39 hold head and staged cells, which
  // SCHED_EN at 0 keeps there, and their line cards restart while CLAMP applies.
  // Once the clamp opens the lanes must hold none of the old cells.
  task automatic restart_under_clamp();
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    ahb_write(ADDR_CTRL, 32'h0);
    /* verilator unroll_disable */
    for (int lane = 32; lane < 40; lane++) begin
      lc_traffic[lane] = TRAFFIC_SCRIPT;
      lc_stall[lane] = 0;
      lc_misuse[lane] = 0;
      repeat (2) lc_script[lane].push_back('1);
    end
    slots(4);
    /* verilator unroll_disable */
    for (int lane = 32; lane < 40; lane++)
      if (lc_flight_count[lane] != 2 || m_staged[lane] !== 1'b1)
        fail($sformatf("lane %0d holds %0d cells before the clamp", lane, lc_flight_count[lane]));

    // Clamp, then restart the line cards in a clamped slot
    to_phase(rand_below(8));
    ahb_write(ADDR_PWR_CTRL, 32'h1);
    ahb_write(ADDR_CTRL, 32'h1);
    slots(1);
    to_phase(rand_below(8));
    if (!m_clamp_applied)
      fail("CLAMP not applied at the line card restarts");
    $display("cycle %0d: line cards of lanes 32 to 39 restart under the clamp", cycle);
    /* verilator unroll_disable */
    for (int lane = 32; lane < 40; lane++) begin
      lc_own_restart(lane, 3);
      lc_script[lane].push_back(mask_t'(1) << (lane - 32));
    end
    slots(2);
    to_phase(rand_below(8));
    ahb_write(ADDR_PWR_CTRL, 32'h0);

    // The drops fell in the clamped slots, so every return from the first open slot
    // on belongs to a new cell, and none can come before the slot after it
    to_phase(0);
    /* verilator unroll_disable */
    for (int lane = 32; lane < 40; lane++)
      lc_deaf[lane] = 1'b0;
    /* verilator unroll_disable */
    for (int phase = 0; phase < 8; phase++) begin
      if (gnt_valid[39:32] !== '0)
        fail($sformatf("lanes 32 to 39 return %02h in phase %0d of the first open slot, for cells that req_restart dropped under the clamp",
                       gnt_valid[39:32], phase));
      @(negedge sclk);
    end
    set_traffic(32, 39, TRAFFIC_IDLE);
    wait_idle(300);
  endtask

  task automatic task_clamp_traffic();
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      lc_traffic[lane] = TRAFFIC_RANDOM;
      lc_outputs[lane] = '1;
      lc_density[lane] = 700;
      lc_rate[lane] = 700;
      lc_stall[lane] = 100;
    end
    lc_outputs[45] = 64'h00000000FFFFFFFF;
    lc_density[45] = 60;
    lc_rate[45] = 1000;
    lc_stall[45] = 0;
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [11:0] unmapped;
    power_on(16);

    // Reset values
    ahb_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h", value));
    ahb_read_discard(ADDR_CTRL);
    ahb_read_discard(ADDR_PWR_CTRL);
    ahb_read_discard(ADDR_PWR_STATUS);
    ahb_read_discard(ADDR_SLOT_COUNT);
    ahb_read_discard(ADDR_GRANT_COUNT);
    ahb_read_discard(ADDR_OUT_DROP_LO);
    ahb_read_discard(ADDR_OUT_DROP_HI);
    power_up();
    randomize_lanes(0, 63);

    // Back-to-back accesses to one register
    /* verilator unroll_disable */
    for (int round = 0; round < 24; round++) begin
      to_phase(rand_below(8));
      ahb_write(ADDR_CTRL, {rand32() & 32'hFFFFFFFD} | 32'h1);
      ahb_read_discard(ADDR_CTRL);
      ahb_write(ADDR_PWR_CTRL, rand32() & 32'hFFFFFFFC);
      ahb_read_discard(ADDR_PWR_CTRL);
      ahb_read_discard(ADDR_PWR_STATUS);
      ahb_write(ADDR_CTRL, 32'h1);
      ahb_write(ADDR_CTRL, 32'h1);
      ahb_read_discard(ADDR_CTRL);
    end

    // Read-only and unmapped addresses
    /* verilator unroll_disable */
    for (int round = 0; round < 16; round++) begin
      unmapped = 12'h020 + 12'(4 * rand_below(1016));
      ahb_write(unmapped, rand32());
      ahb_read_discard(unmapped);
      ahb_write(ADDR_ID, rand32());
      ahb_write(ADDR_PWR_STATUS, rand32());
      ahb_write(ADDR_SLOT_COUNT, rand32());
      ahb_write(ADDR_GRANT_COUNT, rand32());
      ahb_read_discard(ADDR_ID);
      ahb_read_discard(ADDR_PWR_STATUS);
      ahb_read_discard(ADDR_SLOT_COUNT);
      ahb_read_discard(ADDR_GRANT_COUNT);
      ahb_read_discard(ADDR_CTRL);
      ahb_read_discard(ADDR_PWR_CTRL);
    end
    $display("cycle %0d: read-only and unmapped addresses done", cycle);

    // Counters read while counting, and COUNT_CLEAR in every phase
    /* verilator unroll_disable */
    for (int phase = 0; phase < 8; phase++) begin
      to_phase((phase + 7) % 8);
      ahb_read_discard(ADDR_SLOT_COUNT);
      ahb_read_discard(ADDR_GRANT_COUNT);
      to_phase((phase + 7) % 8);
      ahb_write(ADDR_CTRL, 32'h3);
      ahb_read_discard(ADDR_SLOT_COUNT);
      ahb_read_discard(ADDR_GRANT_COUNT);
      ahb_read_discard(ADDR_CTRL);
      /* verilator unroll_disable */
      for (int k = 0; k < 10; k++)
        ahb_read_discard(k % 2 ? ADDR_SLOT_COUNT : ADDR_GRANT_COUNT);
    end
    $display("cycle %0d: counters and COUNT_CLEAR done", cycle);

    // Both drop registers back to back in every phase, in each order, read at once
    if (drop_enabled) begin
      /* verilator unroll_disable */
      for (int phase = 0; phase < 8; phase++) begin
        drop_new_hold();
        to_phase(phase);
        ahb_write(ADDR_OUT_DROP_LO, drop_value(0));
        ahb_write(ADDR_OUT_DROP_HI, drop_value(1));
        drop_read_both();
        to_phase(phase);
        ahb_write(ADDR_OUT_DROP_HI, drop_value(1));
        ahb_read_discard(ADDR_OUT_DROP_HI);
        ahb_write(ADDR_OUT_DROP_LO, drop_value(0));
        ahb_read_discard(ADDR_OUT_DROP_LO);
        slots(1 + rand_below(3));
      end
      $display("cycle %0d: drop registers in every phase done", cycle);
    end

    // Transfers held by another slave, and IDLE or BUSY with HSEL high
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      ahb_after_foreign(1'b1, ADDR_PWR_CTRL, 32'(round % 4), 1 + rand_below(3));
      ahb_after_foreign(1'b0, ADDR_PWR_CTRL, '0, rand_below(3));
      ahb_non_transfers(ADDR_PWR_CTRL, 32'(~round % 4));
      ahb_read_discard(ADDR_PWR_CTRL);
      ahb_non_transfers(ADDR_CTRL, 32'h2);
      ahb_read_discard(ADDR_SLOT_COUNT);
      if (drop_enabled) begin
        ahb_after_foreign(1'b1, drop_address(round % 2), rand32(), 1 + rand_below(3));
        ahb_non_transfers(drop_address(round % 2), rand32());
        drop_read_both();
      end
      slots(1);
    end
    ahb_write(ADDR_PWR_CTRL, 32'h1);
    slots(2);
    ahb_write(ADDR_PWR_CTRL, 32'h0);
    $display("cycle %0d: held and idle transfers done", cycle);

    // SCHED_EN at 0: no grants, zero returns, ages advance
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      randomize_lanes(0, 63);
      slots(4);
      to_phase(rand_below(8));
      ahb_write(ADDR_CTRL, 32'h0);
      ahb_read_discard(ADDR_CTRL);
      slots(5 + 20 * round);
      to_phase(rand_below(8));
      ahb_read_discard(ADDR_GRANT_COUNT);
      ahb_write(ADDR_CTRL, 32'h1);
      slots(6);
    end
    $display("cycle %0d: SCHED_EN cleared and set done", cycle);
    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    ahb_read_discard(ADDR_SLOT_COUNT);
    ahb_read_discard(ADDR_GRANT_COUNT);
  endtask

  // Unlisted addresses: the ERROR response and everything around it
  task automatic test_errors();
    logic [11:0] address;
    logic [11:0] word;
    int start;
    power_on(16);
    power_up();
    randomize_lanes(0, 63);

    // Reads and writes, each bit of HADDR[11:5] alone and in patterns, over every
    // listed word's low bits; the listed word must not change
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      /* verilator unroll_disable */
      for (int bit_index = 5; bit_index <= 12; bit_index++) begin
        to_phase(rand_below(8));
        word = 12'(4 * rand_below(8));
        address = unlisted_address(bit_index);
        address[4:2] = word[4:2];
        ahb_write(address, (word == ADDR_CTRL) ? 32'h2 : ~model_read(word));
        ahb_read_discard(address);
        ahb_read_discard(word);
        ahb_write(address, rand32());
        ahb_read_discard(address);
      end
      ahb_read_all();
    end
    $display("cycle %0d: unlisted reads and writes done", cycle);

    // Transfers in the second cycle of a response, listed and unlisted
    /* verilator unroll_disable */
    for (int round = 0; round < 16; round++) begin
      to_phase(rand_below(8));
      ahb_read_discard(unlisted_address(5 + rand_below(8)));
      case (round % 4)
        0: ahb_read_discard(unlisted_address(5 + rand_below(8)));
        1: ahb_write(unlisted_address(5 + rand_below(8)), rand32());
        2: ahb_read_discard(chance(500) ? ADDR_SLOT_COUNT : ADDR_PWR_STATUS);
        default: ahb_write(drop_address(rand_below(2)), rand32());
      endcase
      ahb_write(ADDR_CTRL, 32'h1);
      ahb_read_discard(unlisted_address(5 + rand_below(8)));
      ahb_read_discard(ADDR_CTRL);
      ahb_read_discard(drop_address(rand_below(2)));
    end
    $display("cycle %0d: transfers in the second cycle done", cycle);

    // A master that cancels its next transfer with IDLE, in the first or the second cycle
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      to_phase(rand_below(8));
      ahb_write(unlisted_address(5 + rand_below(8)), rand32());
      HSEL = 1'b1;
      HADDR = unlisted_address(5 + rand_below(8));
      HWRITE = rand32() % 2;
      HTRANS = (round % 2 == 0) ? 2'b00 : 2'b10;
      @(negedge sclk);
      HTRANS = 2'b00;
      if (round % 4 < 2)
        HADDR = unlisted_address(5 + rand_below(8));
      @(negedge sclk);
      ahb_idle();
      ahb_read_discard(ADDR_PWR_CTRL);
    end
    $display("cycle %0d: cancelled transfers done", cycle);

    // HREADY low from another slave, HSEL low, and IDLE or BUSY, all with an unlisted address
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      to_phase(rand_below(8));
      ahb_after_foreign(round % 2, unlisted_address(5 + rand_below(8)), rand32(), 1 + rand_below(3));
      ahb_after_foreign(1'b1, ADDR_PWR_CTRL, 32'h0, rand_below(2));
      ahb_non_transfers(unlisted_address(5 + rand_below(8)), rand32());
      ahb_read_discard(unlisted_address(5 + rand_below(8)));
      ahb_non_transfers(unlisted_address(5 + rand_below(8)), rand32());
      ahb_read_all();
    end
    $display("cycle %0d: held, deselected and idle transfers done", cycle);

    // Writes to read-only registers take OKAY and change nothing
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      to_phase(rand_below(8));
      ahb_write(ADDR_ID | 12'(rand_below(4)), rand32());
      ahb_write(ADDR_PWR_STATUS | 12'(rand_below(4)), rand32());
      ahb_write(ADDR_SLOT_COUNT | 12'(rand_below(4)), rand32());
      ahb_write(ADDR_GRANT_COUNT | 12'(rand_below(4)), rand32());
      ahb_read_all();
    end
    $display("cycle %0d: read-only writes done", cycle);

    // rst_n asserted in the address phase, the first and the second cycle of a
    // response, with unlisted transfers back to back, in reset and just after it
    /* verilator unroll_disable */
    for (int round = 0; round < 6; round++) begin
      randomize_lanes(0, 63);
      slots(2);
      to_phase(rand_below(8));
      $display("cycle %0d: rst_n in cycle %0d of a response", cycle, round % 3);
      start = int'(cycle);
      case (round % 3)
        0: begin
          rst_n = 1'b0;
          ahb_read_discard(unlisted_address(5 + rand_below(8)));
        end
        1: begin
          ahb_write(unlisted_address(5 + rand_below(8)), rand32());
          rst_n = 1'b0;
        end
        default: begin
          ahb_write(unlisted_address(5 + rand_below(8)), rand32());
          cycles(1);
          rst_n = 1'b0;
        end
      endcase
      repeat (4) begin
        ahb_read_discard(unlisted_address(5 + rand_below(8)));
        ahb_write(unlisted_address(5 + rand_below(8)), rand32());
      end
      ahb_write(ADDR_PWR_CTRL, 32'h0);
      cycles(16 + rand_below(4) - (int'(cycle) - start));
      rst_n = 1'b1;
      ahb_read_discard(unlisted_address(5 + rand_below(8)));
      ahb_write(unlisted_address(5 + rand_below(8)), rand32());
      /* verilator unroll_disable */
      for (int count = 0; count < 6; count++)
        ahb_read_discard(unlisted_address(5 + rand_below(8)));
      wait_anchor();
      ahb_read_all();
      power_up();
    end
    $display("cycle %0d: rst_n during responses done", cycle);

    set_traffic(0, 63, TRAFFIC_IDLE);
    wait_idle(300);
    ahb_read_all();

    // Every case must have been seen
    $display("cycle %0d: ERROR cycles %0d, reads %0d, after it listed %0d unlisted %0d, held %0d",
             cycle, error_seen[SEEN_ERROR], error_seen[SEEN_ERROR_READ],
             error_seen[SEEN_AFTER_ERROR_LISTED], error_seen[SEEN_AFTER_ERROR_UNLISTED],
             error_seen[SEEN_HELD_BY_ERROR]);
    $display("cycle %0d: cancel first %0d second %0d, foreign %0d, HSEL low %0d, IDLE or BUSY %0d, read-only %0d",
             cycle, error_seen[SEEN_CANCEL_FIRST], error_seen[SEEN_CANCEL_SECOND],
             error_seen[SEEN_FOREIGN_HOLD], error_seen[SEEN_HSEL_LOW], error_seen[SEEN_IDLE_BUSY],
             error_seen[SEEN_READ_ONLY_WRITE]);
    $display("cycle %0d: rst_n in first %0d second %0d, reset cut first %0d second %0d, in reset %0d",
             cycle, error_seen[SEEN_RST_FIRST], error_seen[SEEN_RST_SECOND],
             error_seen[SEEN_CUT_FIRST], error_seen[SEEN_CUT_SECOND], error_seen[SEEN_IN_RESET]);
    /* verilator unroll_disable */
    for (int index = 0; index < int'(SEEN_COUNT); index++) begin
      error_seen_t kind = error_seen_t'(index);
      if (error_seen[index] == 0)
        fail($sformatf("case %s never seen", kind.name()));
    end
  endtask

  // Output drops of a +drop run, which must have reached the selects and retired cells
  function automatic void drop_report();
    int phases = 0;
    foreach (drop_phase_seen[index])
      phases += int'(drop_phase_seen[index]);
    $display("cycle %0d: %0d dropped grants, longest %0d on one output, %0d cells with a dropped grant retired",
             cycle, drop_granted, drop_run_longest, drop_cells_retired);
    $display("cycle %0d: drop writes in %0d of 8 phases, %0d slots with a power control write, %0d resets with a mask",
             cycle, phases, drop_beside_power, drop_resets);
    if (drop_granted == 0 || drop_cells_retired == 0 || phases < 8)
      fail("output drops not exercised");
    if (test_name == "clamp" && drop_beside_power == 0)
      fail("no drop write in the slot of a power control write");
    if (test_name == "resets" && drop_resets == 0)
      fail("no rst_n with a drop mask set");
  endfunction

  // Run

  initial begin
    sclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) sclk = ~sclk;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(rand32());

    error_count = 0;
    finished = 1'b0;
    if (!$value$plusargs("trace_lane=%d", trace_lane))
      trace_lane = -1;
    trace_ahb = $test$plusargs("trace_ahb");
    drop_enabled = $test$plusargs("drop");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    cycle = 0;
    watchdog_cycles = 60000;
    check_state = CHECK_IDLE;
    reset_latency = -1;
    reset_low_run = 0;
    assert_low_run = 0;
    cut_beat_seen = '{default: 1'b0};
    live_anchored = 1'b0;
    live_phase = 0;
    sw_off_lane_checks = 0;
    fig_granted = 0;
    fig_requested = 0;
    drop_hold = '0;
    drop_granted = 0;
    drop_cells_retired = 0;
    drop_run = '{default: 0};
    drop_run_longest = 0;
    drop_phase_seen = '{default: 1'b0};
    drop_slot_write = 1'b0;
    drop_slot_power_write = 1'b0;
    drop_beside_power = 0;
    drop_resets = 0;
    ahb_pending = 1'b0;
    m_error_first = 1'b0;
    m_error_second = 1'b0;
    m_error_held = 1'b0;
    error_seen = '{default: 0};
    model_reset();
    lc_init();

    rst_n = 1'b1;
    req_valid = '0;
    req_first = '0;
    req_data = '0;
    req_restart = '0;
    HWDATA = '0;
    ahb_idle();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_clamp = 1'b0;
    scan_in = '0;

    if (self_test() != 0)
      fail("reference model failed its own checks");
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (drop_enabled)
      $display("output drop mask written under traffic");

    case (test_name)
      "workload": test_workload();
      "sw_off":   test_sw_off();
      "random":   test_random();
      "fair":     test_fair();
      "resets":   test_resets();
      "clamp":    test_clamp();
      "regs": begin
        test_regs();
        test_errors();
      end
      "errors":   test_errors();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    if (drop_enabled)
      drop_report();

    cycles(4);
    $display("cycle %0d: test %s done, slot %0d", cycle, test_name, m_slot_index);
    finish_run();
  end

endmodule

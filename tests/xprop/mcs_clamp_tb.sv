// Clamp check with the switched supply off

module mcs_clamp_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int LIVE_LANES = 32;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 2400;
  localparam int WINDOW_START_SLOT = 16;
  localparam int SETTLE_CYCLES = 24;
  localparam logic [63:0] CELL_MASK = 64'h0000_0000_ffff_ffff;

  logic           sclk = 1'b0;
  logic           rst_n = 1'b1;
  logic [63:0]    req_valid = '0;
  logic [63:0]    req_first = '0;
  logic [1023:0]  req_data = '0;
  logic [63:0]    req_restart = '0;
  wire  [63:0]    req_ready;
  wire  [63:0]    gnt_valid;
  wire  [1023:0]  gnt_data;
  wire  [63:0]    gnt_restart;
  wire            xbar_valid;
  wire            xbar_half;
  wire  [223:0]   xbar_sel;
  wire  [31:0]    HRDATA;
  wire            HREADYOUT;
  wire            HRESP;
  wire  [35:0]    scan_out;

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
    .HSEL        (1'b0),
    .HADDR       (12'd0),
    .HTRANS      (2'd0),
    .HWRITE      (1'b0),
    .HSIZE       (3'd0),
    .HWDATA      (32'd0),
    .HREADY      (1'b1),
    .HRDATA      (HRDATA),
    .HREADYOUT   (HREADYOUT),
    .HRESP       (HRESP),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_clamp  (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  `include "aon_flops.svh"

  always #(PERIOD_NS / 2.0) sclk = ~sclk;

  // Line card state per lane
  int             beat [LIVE_LANES];
  int             cells [LIVE_LANES];
  logic [63:0]    residue [LIVE_LANES];
  logic           ready_seen [LIVE_LANES];
  int             return_beat [LIVE_LANES];
  logic [63:0]    return_bits [LIVE_LANES];
  logic [63:0]    requested;
  logic [63:0]    granted;
  logic [63:0][5:0] owner;

  int             errors = 0;
  int             cycle = 0;
  int             slot = 0;
  int             xbar_phase = -1;
  longint         requested_slots = 0;
  longint         granted_slots = 0;
  longint         window_slots = 0;
  longint         full_slots = 0;
  longint         cells_sent = 0;
  longint         cells_retired = 0;
  bit             settled = 1'b0;

  task automatic fail(string message);
    if (errors < 20) begin
      $display("CLAMP ERROR cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // Check every output but scan_out, which are known from the second edge of the reset on
  task automatic check_outputs();
    if ($isunknown({req_ready, gnt_valid, gnt_restart, xbar_valid, xbar_half, HREADYOUT, HRESP})) begin
      fail($sformatf("unknown control output: req_ready %h gnt_valid %h gnt_restart %h xbar %b%b HREADYOUT %b HRESP %b",
                     req_ready, gnt_valid, gnt_restart, xbar_valid, xbar_half, HREADYOUT, HRESP));
    end
    if ($isunknown({gnt_data, xbar_sel, HRDATA})) begin
      fail($sformatf("unknown block output:%s%s%s", $isunknown(gnt_data) ? " gnt_data" : "",
                     $isunknown(xbar_sel) ? " xbar_sel" : "", $isunknown(HRDATA) ? " HRDATA" : ""));
    end
    if ({req_ready[63:32], gnt_valid[63:32], gnt_restart[63:32], gnt_data[1023:512]} !== '0) begin
      fail("a clamped lane's output is not 0");
    end
  endtask

  // Check scan_out and every always-on flop once the first slot is complete, because the flops
  // without reset (and the chain ends among them) are loaded only then
  task automatic check_state();
    if ($isunknown(scan_out)) begin
      fail($sformatf("unknown block output: scan_out %h", scan_out));
    end
    if (!$isunknown(aon_flop_q)) begin
      return;
    end
    begin
      int unknown = 0;
      int first = -1;
      for (int index = 0; index < AON_FLOPS; index++) begin
        if ($isunknown(aon_flop_q[index])) begin
          unknown++;
          first = (first < 0) ? index : first;
        end
      end
      fail($sformatf("%0d always-on flops unknown, such as %s", unknown, aon_flop_name[first]));
    end
  endtask

  // Follow each lane's grant returns, as a line card does
  task automatic track_returns();
    for (int lane = 0; lane < LIVE_LANES; lane++) begin
      if (gnt_restart[lane]) begin
        return_beat[lane] = 0;
        continue;
      end
      if (!gnt_valid[lane]) begin
        if (return_beat[lane] != 0) begin
          fail($sformatf("lane %0d return of %0d beats", lane, return_beat[lane]));
        end
        return_beat[lane] = 0;
        continue;
      end
      return_bits[lane][16 * return_beat[lane] +: 16] = gnt_data[16 * lane +: 16];
      return_beat[lane]++;
      if (return_beat[lane] < 4) begin
        continue;
      end

      // Close the return on its head cell
      return_beat[lane] = 0;
      if (cells[lane] == 0) begin
        fail($sformatf("lane %0d return with no cell", lane));
        continue;
      end
      if ((return_bits[lane] & ~residue[lane]) != '0) begin
        fail($sformatf("lane %0d granted %h outside its residue %h", lane, return_bits[lane], residue[lane]));
      end
      if ((return_bits[lane] & granted) != '0) begin
        fail($sformatf("lane %0d granted %h, already granted to another lane", lane, return_bits[lane] & granted));
      end
      requested |= residue[lane];
      granted |= return_bits[lane];
      for (int output_index = 0; output_index < 64; output_index++) begin
        if (return_bits[lane][output_index]) begin
          owner[output_index] = 6'(lane);
        end
      end
      residue[lane] &= ~return_bits[lane];
      if (residue[lane] == '0) begin
        cells[lane]--;
        cells_retired++;
        residue[lane] = (cells[lane] > 0) ? CELL_MASK : '0;
      end
    end
  endtask

  // Compare the crossbar selects with the returns of the slot before
  task automatic track_selects();
    if (!xbar_valid) begin
      if (xbar_phase >= 0) begin
        fail("xbar_valid low in phase 0 or 1");
      end
      return;
    end
    if (xbar_half == 1'b0) begin
      logic [31:0] select_valid;
      for (int k = 0; k < 32; k++) begin
        logic [6:0] select;
        select = xbar_sel[7 * k +: 7];
        select_valid[k] = select[6];
        if (select[6] != granted[k] || (select[6] && select[5:0] != owner[k])) begin
          fail($sformatf("output %0d select %h, returns gave %b from lane %0d", k, select, granted[k], owner[k]));
        end
      end
      if (slot >= WINDOW_START_SLOT) begin
        window_slots++;
        requested_slots += $countones(requested[31:0]);
        granted_slots += $countones(select_valid);
        if (requested[31:0] == '1 && select_valid == '1) begin
          full_slots++;
        end
      end
      if (requested[63:32] != '0 || granted[63:32] != '0) begin
        fail("a grant or request on outputs 32 to 63");
      end
      requested = '0;
      granted = '0;
      slot++;
    end else if (xbar_sel != '0) begin
      fail("a select on outputs 32 to 63");
    end
  endtask

  // Drive each lane: full-fanout cells over outputs 0 to 31, offered whenever ready
  task automatic drive_lanes();
    for (int lane = 0; lane < LIVE_LANES; lane++) begin
      if (req_valid[lane] && ready_seen[lane]) begin
        if (beat[lane] == 3) begin
          cells[lane]++;
          cells_sent++;
          if (cells[lane] == 1) begin
            residue[lane] = CELL_MASK;
          end
          if (cells[lane] > 2) begin
            fail($sformatf("lane %0d took a third cell", lane));
          end
        end
        beat[lane] = (beat[lane] + 1) % 4;
      end
      if (gnt_restart[lane]) begin
        cells[lane] = 0;
        residue[lane] = '0;
        beat[lane] = 0;
      end
      req_valid[lane] = !gnt_restart[lane];
      req_first[lane] = (beat[lane] == 0);
      req_data[16 * lane +: 16] = CELL_MASK[16 * beat[lane] +: 16];
      ready_seen[lane] = req_ready[lane];
    end
  endtask

  initial begin
    $display("CLAMP start: tiles 4 to 7 unknown from time 0, %0d live lanes", LIVE_LANES);
    requested = '0;
    granted = '0;
    for (int lane = 0; lane < LIVE_LANES; lane++) begin
      beat[lane] = 0;
      cells[lane] = 0;
      residue[lane] = '0;
      ready_seen[lane] = 1'b0;
      return_beat[lane] = 0;
    end

    // Assert the block reset between edges, hold it, then release
    repeat (4) @(negedge sclk);
    #(PERIOD_NS / 4.0) rst_n = 1'b0;
    @(posedge sclk);
    @(posedge sclk);
    for (cycle = 2; cycle < RESET_CYCLES; cycle++) begin
      @(negedge sclk);
      check_outputs();
    end
    @(negedge sclk);
    rst_n = 1'b1;
    check_outputs();
    $display("CLAMP reset released after %0d cycles", RESET_CYCLES);

    // Run traffic, checking every output and always-on flop from the first complete slot on
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge sclk);
      check_outputs();
      if (!settled && xbar_valid === 1'b1) begin
        settled = 1'b1;
        $display("CLAMP first slot complete %0d cycles after release, %0d always-on flops checked from here on",
                 cycle + 1, AON_FLOPS);
      end
      if (settled) begin
        check_state();
      end else if (cycle >= SETTLE_CYCLES) begin
        fail("no complete slot after the reset");
        break;
      end
      if (xbar_valid && !xbar_half) begin
        xbar_phase = 0;
      end else if (xbar_phase >= 0) begin
        xbar_phase = (xbar_phase + 1) % 8;
      end
      track_returns();
      if (xbar_phase == 0 || xbar_phase == 1 || xbar_valid) begin
        track_selects();
      end
      drive_lanes();
      if ((cycle + 1) % 800 == 0) begin
        $display("CLAMP cycle %0d: %0d slots, %0d cells sent, %0d errors", cycle + 1, slot, cells_sent, errors);
      end
    end

    // Report
    $display("CLAMP traffic: %0d cells sent, %0d retired, %0d slots in the window from slot %0d",
             cells_sent, cells_retired, window_slots, WINDOW_START_SLOT);
    $display("CLAMP throughput: %0d of %0d requested output-slots granted (%0.2f%%), %0d of %0d slots with all 32 outputs requested and granted",
             granted_slots, requested_slots, requested_slots ? 100.0 * granted_slots / requested_slots : 0.0,
             full_slots, window_slots);
    $display("FIGURE clamp_sw_off_grant_utilization_pct %0.2f", requested_slots ? 100.0 * granted_slots / requested_slots : 0.0);
    if (window_slots == 0 || requested_slots != 32 * window_slots || granted_slots != requested_slots) begin
      fail("lanes 0 to 31 did not keep full throughput");
    end
    if (errors == 0) begin
      $display("CLAMP PASS: no unknown block output or always-on flop, full throughput on outputs 0 to 31");
    end else begin
      $error("CLAMP FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

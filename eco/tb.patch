diff -ru a/tb/mcs_model_pkg.sv b/tb/mcs_model_pkg.sv
--- a/tb/mcs_model_pkg.sv
+++ b/tb/mcs_model_pkg.sv
@@ -19,6 +19,8 @@
   localparam logic [11:0] ADDR_PWR_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_SLOT_COUNT = 12'h010;
   localparam logic [11:0] ADDR_GRANT_COUNT = 12'h014;
+  localparam logic [11:0] ADDR_OUT_DROP_LO = 12'h018;
+  localparam logic [11:0] ADDR_OUT_DROP_HI = 12'h01C;
   localparam logic [31:0] ID_VALUE = {24'h4D4300, 8'(WEIGHT_WIDTH)};
 
   typedef logic [63:0] mask_t;
@@ -101,6 +103,14 @@
     return any;
   endfunction
 
+  // Zero the selects of dropped outputs, as if not granted
+  function automatic void drop_selects(inout logic [6:0] select[64], input mask_t drop);
+    /* verilator unroll_disable */
+    for (int output_index = 0; output_index < 64; output_index++)
+      if (drop[output_index])
+        select[output_index] = '0;
+  endfunction
+
   // Select beat of one half: output 32h+k in bits 7k+6:7k
   function automatic logic [223:0] select_beat(input logic [6:0] select[64], input int half);
     logic [223:0] beat = '0;
@@ -171,6 +181,14 @@
     schedule(residue, age, count, 8'hFF, 1'b0, 7, grant, select);
     if (select[3] !== 7'h00 || grant[40] !== '0) failures++;
 
+    // Dropped outputs lose their selects and keep their grants
+    residue[10] = mask_t'(1) << 20;
+    count[10] = 1;
+    schedule(residue, age, count, 8'hFF, 1'b1, 7, grant, select);
+    drop_selects(select, (mask_t'(1) << 3) | (mask_t'(1) << 63));
+    if (select[3] !== 7'h00 || grant[40] !== mask_t'(1) << 3) failures++;
+    if (select[20] !== 7'h4A || grant[10] !== mask_t'(1) << 20) failures++;
+
     return failures;
   endfunction
 
diff -ru a/tb/mcs_tb.sv b/tb/mcs_tb.sv
--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -27,6 +27,7 @@
   int trace_lane;
   int max_errors;
   bit trace_ahb;
+  bit drop_enabled;
   longint watchdog_cycles;
 
   // Ports
@@ -117,6 +118,19 @@
 
   bit finished;
 
+  // Output drop mask of the current slot, and what the runs did with it
+  mask_t m_drop;
+  mask_t drop_hold;
+  int drop_granted;
+  int drop_cells_retired;
+  int drop_run[64];
+  int drop_run_longest;
+  bit drop_phase_seen[8];
+  bit drop_slot_write;
+  bit drop_slot_power_write;
+  int drop_beside_power;
+  int drop_resets;
+
   function automatic void fail(string message);
     if (finished)
       return;
@@ -156,6 +170,7 @@
   mask_t lc_flight_mask[64][3];
   mask_t lc_flight_residue[64][3];
   int lc_flight_returns[64][3];
+  bit lc_flight_dropped[64][3];
   int lc_flight_count[64];
   mask_t lc_resend[64][$];
 
@@ -315,6 +330,8 @@
                      lane, bits, lc_flight_residue[lane][0]));
     lc_flight_residue[lane][0] &= ~bits;
     lc_flight_returns[lane][0]++;
+    if ((bits & m_drop) != '0)
+      lc_flight_dropped[lane][0] = 1'b1;
     if (lc_return_bound > 0 && lc_flight_returns[lane][0] > lc_return_bound)
       fail($sformatf("lane %0d: cell %016h still unfinished after %0d returns", lane,
                      lc_flight_mask[lane][0], lc_flight_returns[lane][0]));
@@ -323,6 +340,8 @@
       if (m_slot_index >= 16)
         lc_completed_window[lane]++;
       lc_last_returns[lane] = lc_flight_returns[lane][0];
+      if (lc_flight_dropped[lane][0])
+        drop_cells_retired++;
       if (lc_flight_returns[lane][0] > lc_max_returns)
         lc_max_returns = lc_flight_returns[lane][0];
       /* verilator unroll_disable */
@@ -330,6 +349,7 @@
         lc_flight_mask[lane][index - 1] = lc_flight_mask[lane][index];
         lc_flight_residue[lane][index - 1] = lc_flight_residue[lane][index];
         lc_flight_returns[lane][index - 1] = lc_flight_returns[lane][index];
+        lc_flight_dropped[lane][index - 1] = lc_flight_dropped[lane][index];
       end
       lc_flight_count[lane]--;
     end
@@ -380,6 +400,7 @@
               lc_flight_mask[lane][lc_flight_count[lane]] = lc_tx_mask[lane];
               lc_flight_residue[lane][lc_flight_count[lane]] = lc_tx_mask[lane];
               lc_flight_returns[lane][lc_flight_count[lane]] = 0;
+              lc_flight_dropped[lane][lc_flight_count[lane]] = 1'b0;
               lc_flight_count[lane]++;
             end
           end
@@ -476,6 +497,10 @@
   bit m_reg_enable;
   bit m_reg_clamp;
   bit m_reg_sw;
+  mask_t m_reg_drop;
+  mask_t m_prev_drop;
+  mask_t m_return_bits;
+  mask_t m_prev_return_bits;
   logic [31:0] m_slot_count;
   logic [31:0] m_grant_count;
   int m_phase;
@@ -518,6 +543,11 @@
     m_reg_enable = 1'b1;
     m_reg_clamp = 1'b1;
     m_reg_sw = 1'b1;
+    m_reg_drop = '0;
+    m_drop = '0;
+    m_prev_drop = '0;
+    m_return_bits = '0;
+    m_prev_return_bits = '0;
     m_slot_count = '0;
     m_grant_count = '0;
     m_slot_index = 0;
@@ -547,6 +577,21 @@
     return lane >= 32 && m_sw_applied;
   endfunction
 
+  // Count dropped outputs that had a grant, and the longest run of them on one output
+  function automatic void note_drops();
+    /* verilator unroll_disable */
+    for (int index = 0; index < 64; index++) begin
+      if (!m_drop[index]) begin
+        drop_run[index] = 0;
+      end else if (m_select[index][6]) begin
+        drop_granted++;
+        drop_run[index]++;
+        if (drop_run[index] > drop_run_longest)
+          drop_run_longest = drop_run[index];
+      end
+    end
+  endfunction
+
   function automatic logic [31:0] model_read(logic [11:0] address);
     case (address)
       ADDR_ID:          return ID_VALUE;
@@ -555,6 +600,8 @@
       ADDR_PWR_STATUS:  return {30'b0, m_sw_applied, m_clamp_applied};
       ADDR_SLOT_COUNT:  return m_slot_count;
       ADDR_GRANT_COUNT: return m_grant_count;
+      ADDR_OUT_DROP_LO: return m_reg_drop[31:0];
+      ADDR_OUT_DROP_HI: return m_reg_drop[63:32];
       default:          return '0;
     endcase
   endfunction
@@ -572,6 +619,8 @@
         m_reg_clamp = value[0];
         m_reg_sw = value[1];
       end
+      ADDR_OUT_DROP_LO: m_reg_drop[31:0] = value;
+      ADDR_OUT_DROP_HI: m_reg_drop[63:32] = value;
       default: ;
     endcase
   endfunction
@@ -587,6 +636,11 @@
       if (m_select[index][6])
         m_slot_granted++;
     m_slot_requested = popcount(requested(m_residue, live));
+
+    // Zero the selects of outputs dropped in phase 0, leaving grants, returns and counts
+    m_drop = m_reg_drop;
+    note_drops();
+    drop_selects(m_select, m_drop);
     /* verilator unroll_disable */
     for (int lane = 0; lane < 64; lane++) begin
       m_returning[lane] = (m_residue[lane] != '0);
@@ -669,6 +723,9 @@
     for (int index = 0; index < 64; index++)
       m_prev_select[index] = m_select[index];
     m_prev_requested = m_slot_requested;
+    m_prev_drop = m_drop;
+    m_prev_return_bits = m_return_bits;
+    m_return_bits = '0;
     m_prev_complete = 1'b1;
     m_slot_index++;
   endfunction
@@ -827,12 +884,21 @@
     if (phase < 2 && m_prev_complete && m_slot_index - 1 >= 16) begin
       /* verilator unroll_disable */
       for (int k = 0; k < 32; k++)
-        if (sample.xbar_sel[7 * k + 6] === 1'b1)
+        if (sample.xbar_sel[7 * k + 6] === 1'b1 ||
+            (m_prev_drop[32 * phase + k] && m_prev_return_bits[32 * phase + k]))
           fig_granted++;
       if (phase == 1)
         fig_requested += m_prev_requested;
     end
 
+    // Collect the returned grant bits, which count a dropped output in the figures
+    if (phase >= 4) begin
+      /* verilator unroll_disable */
+      for (int lane = 0; lane < 64; lane++)
+        if (sample.gnt_valid[lane] === 1'b1)
+          m_return_bits[16 * (phase - 4) +: 16] |= sample.gnt_data[16 * lane +: 16];
+    end
+
     // Switched lanes stay silent while the tiles are off
     if (test_name == "sw_off") begin
       if (sample.gnt_valid[63:32] !== '0 || sample.req_ready[63:32] !== '0 ||
@@ -899,6 +965,21 @@
     if (ahb_write_now)
       model_write(ahb_write_address, sample.hwdata);
 
+    // Note drop writes by phase and beside power control writes
+    if (ahb_write_now && (ahb_write_address == ADDR_OUT_DROP_LO ||
+                          ahb_write_address == ADDR_OUT_DROP_HI)) begin
+      drop_phase_seen[phase] = 1'b1;
+      drop_slot_write = 1'b1;
+    end
+    if (ahb_write_now && ahb_write_address == ADDR_PWR_CTRL)
+      drop_slot_power_write = 1'b1;
+    if (phase == 7) begin
+      if (drop_slot_write && drop_slot_power_write)
+        drop_beside_power++;
+      drop_slot_write = 1'b0;
+      drop_slot_power_write = 1'b0;
+    end
+
     if (phase == 7)
       model_end_slot(staged_before);
     m_phase = (phase + 1) % 8;
@@ -906,6 +987,8 @@
 
   // Phase tracking: xbar_valid with xbar_half at 0 marks phase 0 of slot 1
   function automatic void check_sample(sample_t sample);
+    if (sample.reset_acting && check_state == CHECK_RUNNING && (m_reg_drop != '0 || m_drop != '0))
+      drop_resets++;
     if (sample.reset_acting) begin
       if (check_state == CHECK_PREFIX)
         foreach (prefix[index])
@@ -1207,7 +1290,9 @@
     cycles(1);
     ahb_write(ADDR_PWR_CTRL, 32'h0);
     ahb_write(ADDR_CTRL, 32'h2);
-    cycles(length - RESET_RUNNING_CYCLES - 3);
+    if (drop_enabled)
+      drop_write_both();
+    cycles(length - RESET_RUNNING_CYCLES - 3 - (drop_enabled ? 2 : 0));
     rst_n = 1'b1;
   endtask
 
@@ -1236,6 +1321,65 @@
     slots(2);
   endtask
 
+  // Output drop writes
+
+  function automatic logic [11:0] drop_address(int half);
+    return (half != 0) ? ADDR_OUT_DROP_HI : ADDR_OUT_DROP_LO;
+  endfunction
+
+  // A random mask, most often the held outputs and a few others
+  function automatic logic [31:0] drop_value(int half);
+    case (rand_below(10))
+      0: return '0;
+      1: return '1;
+      2, 3, 4: return rand32();
+      default: return drop_hold[32 * half +: 32] | (rand32() & rand32() & rand32());
+    endcase
+  endfunction
+
+  // Hold a few outputs dropped for long stretches
+  function automatic void drop_new_hold();
+    drop_hold = '0;
+    repeat (2 + rand_below(6))
+      drop_hold[rand_below(64)] = 1'b1;
+  endfunction
+
+  // One register, or both back to back in either order, some read back at once
+  task automatic drop_write_random();
+    int half = rand_below(2);
+    ahb_write(drop_address(half), drop_value(half));
+    if (chance(500))
+      ahb_write(drop_address(1 - half), drop_value(1 - half));
+    if (chance(300))
+      ahb_read_discard(drop_address(half));
+  endtask
+
+  task automatic drop_write_both();
+    ahb_write(ADDR_OUT_DROP_LO, drop_value(0));
+    ahb_write(ADDR_OUT_DROP_HI, drop_value(1));
+  endtask
+
+  task automatic drop_read_both();
+    ahb_read_discard(ADDR_OUT_DROP_LO);
+    ahb_read_discard(ADDR_OUT_DROP_HI);
+  endtask
+
+  // Run slots under load, with a new mask about once a slot under +drop
+  task automatic load_slots(int count);
+    int end_slot = m_slot_index + count;
+    if (!drop_enabled) begin
+      slots(count);
+      return;
+    end
+    while (m_slot_index + 1 < end_slot) begin
+      to_phase(rand_below(8));
+      if (chance(500))
+        drop_write_random();
+    end
+    while (m_slot_index < end_slot)
+      slots(1);
+  endtask
+
   task automatic wait_idle(int limit_slots);
     int waited = 0;
     while (!lc_all_idle()) begin
@@ -1315,7 +1459,7 @@
     power_on(16);
     power_up();
     $display("cycle %0d: tiles 4 to 7 powered up, full-fanout load on 64 lanes", cycle);
-    slots(470);
+    load_slots(470);
     print_figures("grant_utilization_pct", 0, 63);
   endtask
 
@@ -1326,7 +1470,7 @@
     set_traffic(0, 31, TRAFFIC_FULL);
     power_on(16);
     $display("cycle %0d: tiles 4 to 7 left off, full load on lanes 0 to 31", cycle);
-    slots(470);
+    load_slots(470);
     if (sw_off_lane_checks == 0)
       fail("switched lanes never checked");
     print_figures("sw_off_grant_utilization_pct", 0, 31);
@@ -1340,12 +1484,16 @@
     /* verilator unroll_disable */
     for (int round = 0; round < 8; round++) begin
       $display("cycle %0d: random round %0d", cycle, round);
+      if (drop_enabled)
+        drop_new_hold();
       repeat (250) begin
         to_phase(rand_below(8));
         if (chance(50))
           ahb_read_discard(chance(500) ? ADDR_SLOT_COUNT : ADDR_GRANT_COUNT);
         if (chance(20))
           lc_own_restart(rand_below(64), 1 + rand_below(3));
+        if (drop_enabled && chance(120))
+          drop_write_random();
       end
       randomize_lanes(0, 63);
     end
@@ -1532,6 +1680,10 @@
     /* verilator unroll_disable */
     for (int phase = 0; phase < 8; phase++) begin
       randomize_lanes(0, 63);
+      if (drop_enabled) begin
+        drop_new_hold();
+        drop_write_both();
+      end
       slots(3 + rand_below(3));
       to_phase(phase);
       $display("cycle %0d: rst_n in phase %0d under traffic", cycle, phase);
@@ -1545,6 +1697,10 @@
       ahb_read_discard(ADDR_PWR_CTRL);
       ahb_write(ADDR_CTRL, 32'h1);
       ahb_read_discard(ADDR_SLOT_COUNT);
+      if (drop_enabled) begin
+        drop_read_both();
+        ahb_write(drop_address(rand_below(2)), rand32());
+      end
       wait_anchor();
       power_up();
     end
@@ -1576,9 +1732,13 @@
       slots(2);
       to_phase(phase);
       ahb_write(ADDR_PWR_CTRL, 32'h2);
+      if (drop_enabled)
+        drop_write_random();
       slots(2 + rand_below(2));
       to_phase((phase + 3) % 8);
       ahb_write(ADDR_PWR_CTRL, 32'h0);
+      if (drop_enabled)
+        drop_read_both();
     end
     $display("cycle %0d: SW_RESET alone done, %0d cells resent", cycle, lc_resent_total);
     if (lc_resent_total == 0)
@@ -1590,10 +1750,14 @@
       randomize_lanes(0, 63);
       slots(3);
       to_phase(rand_below(8));
+      if (drop_enabled)
+        drop_write_both();
       ahb_write(ADDR_PWR_CTRL, 32'h2);
       cycles(round * 5);
       apply_reset(16);
       wait_anchor();
+      if (drop_enabled)
+        drop_read_both();
       power_up();
     end
     $display("cycle %0d: rst_n with SW_RESET done", cycle);
@@ -1672,9 +1836,13 @@
       slots(2);
       to_phase(phase);
       ahb_write(ADDR_PWR_CTRL, 32'h1);
+      if (drop_enabled)
+        drop_write_random();
       slots(1 + rand_below(3));
       to_phase((phase + 5) % 8);
       ahb_write(ADDR_PWR_CTRL, 32'h0);
+      if (drop_enabled)
+        drop_write_random();
     end
     $display("cycle %0d: CLAMP in every phase done", cycle);
 
@@ -1685,6 +1853,8 @@
       to_phase(phase);
       ahb_write(ADDR_PWR_CTRL, 32'h1);
       ahb_write(ADDR_PWR_CTRL, 32'h3);
+      if (drop_enabled)
+        drop_write_both();
       slots(2 + rand_below(2));
       to_phase((phase + 2) % 8);
       ahb_write(ADDR_PWR_CTRL, 32'h1);
@@ -1703,6 +1873,8 @@
     for (int phase = 0; phase < 8; phase++) begin
       slots(2);
       to_phase(phase);
+      if (drop_enabled)
+        drop_write_both();
       ahb_write(ADDR_PWR_CTRL, 32'h2);
       ahb_write(ADDR_PWR_CTRL, 32'h3);
       slots(2);
@@ -1712,8 +1884,15 @@
       task_clamp_traffic();
     end
 
-    // CLAMP alone for 260 slots: the switched heads age to saturation, then win
+    // CLAMP alone for 260 slots: the switched heads age to saturation, then win.
+    // With +drop a few outputs stay dropped all through it.
     slots(2);
+    if (drop_enabled) begin
+      drop_new_hold();
+      drop_hold[rand_below(32)] = 1'b1;
+      ahb_write(ADDR_OUT_DROP_LO, drop_hold[31:0]);
+      ahb_write(ADDR_OUT_DROP_HI, drop_hold[63:32]);
+    end
     ahb_write(ADDR_PWR_CTRL, 32'h1);
     slots(260);
     $display("cycle %0d: CLAMP held for 260 slots", cycle);
@@ -1725,6 +1904,8 @@
     ahb_write(ADDR_PWR_CTRL, 32'h1);
     cycles(rand_below(8));
     ahb_write(ADDR_PWR_CTRL, 32'h3);
+    if (drop_enabled)
+      drop_write_random();
     slots(2);
     set_traffic(32, 63, TRAFFIC_IDLE);
     slots(10);
@@ -1767,6 +1948,8 @@
     ahb_read_discard(ADDR_PWR_STATUS);
     ahb_read_discard(ADDR_SLOT_COUNT);
     ahb_read_discard(ADDR_GRANT_COUNT);
+    ahb_read_discard(ADDR_OUT_DROP_LO);
+    ahb_read_discard(ADDR_OUT_DROP_HI);
     power_up();
     randomize_lanes(0, 63);
 
@@ -1787,7 +1970,7 @@
     // Read-only and unmapped addresses
     /* verilator unroll_disable */
     for (int round = 0; round < 16; round++) begin
-      unmapped = 12'h018 + 12'(4 * rand_below(1018));
+      unmapped = 12'h020 + 12'(4 * rand_below(1016));
       ahb_write(unmapped, rand32());
       ahb_read_discard(unmapped);
       ahb_write(ADDR_ID, rand32());
@@ -1820,6 +2003,25 @@
     end
     $display("cycle %0d: counters and COUNT_CLEAR done", cycle);
 
+    // Both drop registers back to back in every phase, in each order, read at once
+    if (drop_enabled) begin
+      /* verilator unroll_disable */
+      for (int phase = 0; phase < 8; phase++) begin
+        drop_new_hold();
+        to_phase(phase);
+        ahb_write(ADDR_OUT_DROP_LO, drop_value(0));
+        ahb_write(ADDR_OUT_DROP_HI, drop_value(1));
+        drop_read_both();
+        to_phase(phase);
+        ahb_write(ADDR_OUT_DROP_HI, drop_value(1));
+        ahb_read_discard(ADDR_OUT_DROP_HI);
+        ahb_write(ADDR_OUT_DROP_LO, drop_value(0));
+        ahb_read_discard(ADDR_OUT_DROP_LO);
+        slots(1 + rand_below(3));
+      end
+      $display("cycle %0d: drop registers in every phase done", cycle);
+    end
+
     // Transfers held by another slave, and IDLE or BUSY with HSEL high
     /* verilator unroll_disable */
     for (int round = 0; round < 8; round++) begin
@@ -1829,6 +2031,11 @@
       ahb_read_discard(ADDR_PWR_CTRL);
       ahb_non_transfers(ADDR_CTRL, 32'h2);
       ahb_read_discard(ADDR_SLOT_COUNT);
+      if (drop_enabled) begin
+        ahb_after_foreign(1'b1, drop_address(round % 2), rand32(), 1 + rand_below(3));
+        ahb_non_transfers(drop_address(round % 2), rand32());
+        drop_read_both();
+      end
       slots(1);
     end
     ahb_write(ADDR_PWR_CTRL, 32'h1);
@@ -1857,6 +2064,23 @@
     ahb_read_discard(ADDR_GRANT_COUNT);
   endtask
 
+  // Output drops of a +drop run, which must have reached the selects and retired cells
+  function automatic void drop_report();
+    int phases = 0;
+    foreach (drop_phase_seen[index])
+      phases += int'(drop_phase_seen[index]);
+    $display("cycle %0d: %0d dropped grants, longest %0d on one output, %0d cells with a dropped grant retired",
+             cycle, drop_granted, drop_run_longest, drop_cells_retired);
+    $display("cycle %0d: drop writes in %0d of 8 phases, %0d slots with a power control write, %0d resets with a mask",
+             cycle, phases, drop_beside_power, drop_resets);
+    if (drop_granted == 0 || drop_cells_retired == 0 || phases < 8)
+      fail("output drops not exercised");
+    if (test_name == "clamp" && drop_beside_power == 0)
+      fail("no drop write in the slot of a power control write");
+    if (test_name == "resets" && drop_resets == 0)
+      fail("no rst_n with a drop mask set");
+  endfunction
+
   // Run
 
   initial begin
@@ -1879,6 +2103,7 @@
     if (!$value$plusargs("trace_lane=%d", trace_lane))
       trace_lane = -1;
     trace_ahb = $test$plusargs("trace_ahb");
+    drop_enabled = $test$plusargs("drop");
     if (!$value$plusargs("max_errors=%d", max_errors))
       max_errors = 20;
     cycle = 0;
@@ -1893,6 +2118,16 @@
     sw_off_lane_checks = 0;
     fig_granted = 0;
     fig_requested = 0;
+    drop_hold = '0;
+    drop_granted = 0;
+    drop_cells_retired = 0;
+    drop_run = '{default: 0};
+    drop_run_longest = 0;
+    drop_phase_seen = '{default: 1'b0};
+    drop_slot_write = 1'b0;
+    drop_slot_power_write = 1'b0;
+    drop_beside_power = 0;
+    drop_resets = 0;
     ahb_pending = 1'b0;
     model_reset();
     lc_init();
@@ -1912,6 +2147,8 @@
     if (self_test() != 0)
       fail("reference model failed its own checks");
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
+    if (drop_enabled)
+      $display("output drop mask written under traffic");
 
     case (test_name)
       "workload": test_workload();
@@ -1923,6 +2160,8 @@
       "regs":     test_regs();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
+    if (drop_enabled)
+      drop_report();
 
     cycles(4);
     $display("cycle %0d: test %s done, slot %0d", cycle, test_name, m_slot_index);

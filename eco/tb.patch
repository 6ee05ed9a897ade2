--- a/tb/mcs_model_pkg.sv
+++ b/tb/mcs_model_pkg.sv
@@ -23,6 +23,11 @@
   localparam logic [11:0] ADDR_OUT_DROP_HI = 12'h01C;
   localparam logic [31:0] ID_VALUE = {24'h4D4300, 8'(WEIGHT_WIDTH)};
 
+  // A transfer outside the map gets the two-cycle ERROR response
+  function automatic bit unlisted(logic [11:0] address);
+    return address[11:5] != '0;
+  endfunction
+
   typedef logic [63:0] mask_t;
 
   function automatic int popcount(mask_t value);
@@ -144,6 +149,10 @@
     if (next_offset(40, 1'b1) != 9) failures++;
     if (next_age(255) != 255) failures++;
 
+    // Check the edge of the register map
+    if (unlisted(12'h01F) || unlisted(12'h000)) failures++;
+    if (!unlisted(12'h020) || !unlisted(12'h800) || !unlisted(12'hFFC)) failures++;
+
     // Young unicast beats a young broadcast that has the better rotation
     /* verilator unroll_disable */
     for (int lane = 0; lane < 64; lane++) begin
--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -91,6 +91,17 @@
     .scan_out    (scan_out)
   );
 
+  // Interconnect: HREADY is this slave's HREADYOUT in its own data phase, and
+  // another slave's ready otherwise
+  logic ahb_other_ready;
+  bit ahb_selected;
+
+  assign HREADY = ahb_selected ? HREADYOUT : ahb_other_ready;
+
+  always @(posedge sclk)
+    if (HREADY === 1'b1)
+      ahb_selected <= (HSEL === 1'b1);
+
   // Random numbers
 
   bit [63:0] rng_state;
@@ -748,6 +759,10 @@
     logic xbar_valid;
     logic xbar_half;
     logic [223:0] xbar_sel;
+    int reset_run;
+    bit hsel;
+    bit hready;
+    bit htrans_active;
     bit address_phase;
     bit address_write;
     logic [11:0] address;
@@ -768,6 +783,24 @@
   logic [11:0] ahb_pending_address;
   int sw_off_lane_checks;
 
+  // ERROR response: first cycle, then second cycle
+  bit m_error_first;
+  bit m_error_second;
+  bit m_error_held;
+
+  typedef enum int {
+    SEEN_ERROR, SEEN_ERROR_READ, SEEN_AFTER_ERROR_LISTED, SEEN_AFTER_ERROR_UNLISTED,
+    SEEN_HELD_BY_ERROR, SEEN_CANCEL_FIRST, SEEN_CANCEL_SECOND, SEEN_FOREIGN_HOLD,
+    SEEN_HSEL_LOW, SEEN_IDLE_BUSY, SEEN_READ_ONLY_WRITE, SEEN_RST_FIRST, SEEN_RST_SECOND,
+    SEEN_CUT_FIRST, SEEN_CUT_SECOND, SEEN_IN_RESET, SEEN_COUNT
+  } error_seen_t;
+
+  int error_seen[SEEN_COUNT];
+
+  function automatic bit read_only(logic [11:0] address);
+    return address inside {ADDR_ID, ADDR_PWR_STATUS, ADDR_SLOT_COUNT, ADDR_GRANT_COUNT};
+  endfunction
+
   function automatic void compare64(string name, longint at_cycle, logic [63:0] seen,
                                     logic [63:0] expected, bit in_slot);
     if (seen !== expected) begin
@@ -797,7 +830,12 @@
     if (sample.hreadyout !== 1'b1 || sample.hresp !== 1'b0)
       fail($sformatf("AHB outputs in reset at cycle %0d: HREADYOUT %b HRESP %b", sample.cycle,
                      sample.hreadyout, sample.hresp));
+    if (sample.address_phase && unlisted(sample.address))
+      error_seen[SEEN_IN_RESET]++;
     ahb_pending = 1'b0;
+    m_error_first = 1'b0;
+    m_error_second = 1'b0;
+    m_error_held = 1'b0;
   endfunction
 
   function automatic void check_slot_sample(sample_t sample);
@@ -876,9 +914,10 @@
           break;
         end
     end
-    if (sample.hreadyout !== 1'b1 || sample.hresp !== 1'b0)
-      fail($sformatf("HREADYOUT %b HRESP %b at cycle %0d", sample.hreadyout, sample.hresp,
-                     sample.cycle));
+    if (sample.hreadyout !== !m_error_first || sample.hresp !== (m_error_first || m_error_second))
+      fail($sformatf("HREADYOUT %b HRESP %b at cycle %0d (slot %0d phase %0d): expected %b %b",
+                     sample.hreadyout, sample.hresp, sample.cycle, m_slot_index, phase,
+                     !m_error_first, m_error_first || m_error_second));
 
     // Figures from the selects, for slots 16 on
     if (phase < 2 && m_prev_complete && m_slot_index - 1 >= 16) begin
@@ -907,20 +946,59 @@
       sw_off_lane_checks++;
     end
 
-    // AHB data phase of the previous address phase
+    // Note what the bus does around a response
+    if (m_error_first)
+      error_seen[SEEN_ERROR]++;
+    if (sample.address_phase && m_error_second)
+      error_seen[unlisted(sample.address) ? SEEN_AFTER_ERROR_UNLISTED : SEEN_AFTER_ERROR_LISTED]++;
+    if (m_error_first && sample.hsel && !sample.hready && sample.htrans_active &&
+        unlisted(sample.address))
+      error_seen[SEEN_HELD_BY_ERROR]++;
+    if (m_error_first && sample.hsel && !sample.htrans_active)
+      error_seen[SEEN_CANCEL_FIRST]++;
+    if (m_error_second && m_error_held && sample.hsel && !sample.htrans_active)
+      error_seen[SEEN_CANCEL_SECOND]++;
+    if (!m_error_first && sample.hsel && !sample.hready && sample.htrans_active &&
+        unlisted(sample.address))
+      error_seen[SEEN_FOREIGN_HOLD]++;
+    if (!sample.hsel && sample.hready && sample.htrans_active && unlisted(sample.address))
+      error_seen[SEEN_HSEL_LOW]++;
+    if (sample.hsel && sample.hready && !sample.htrans_active && unlisted(sample.address))
+      error_seen[SEEN_IDLE_BUSY]++;
+    if (sample.address_phase && sample.address_write && read_only(sample.address))
+      error_seen[SEEN_READ_ONLY_WRITE]++;
+    if (sample.reset_run == 1)
+      error_seen[SEEN_RST_FIRST] += int'(m_error_first);
+    if (sample.reset_run == 1)
+      error_seen[SEEN_RST_SECOND] += int'(m_error_second);
+    if (sample.reset_run == RESET_RUNNING_CYCLES)
+      error_seen[SEEN_CUT_FIRST] += int'(m_error_first);
+    if (sample.reset_run == RESET_RUNNING_CYCLES)
+      error_seen[SEEN_CUT_SECOND] += int'(m_error_second);
+
+    // AHB data phase, which a low HREADY extends; a write lands in its last cycle
     if (ahb_pending) begin
       if (ahb_pending_write) begin
-        ahb_write_now = 1'b1;
+        ahb_write_now = sample.hready;
         ahb_write_address = ahb_pending_address;
       end else if (sample.hrdata !== model_read(ahb_pending_address)) begin
         fail($sformatf("HRDATA of %03h at cycle %0d (slot %0d phase %0d): seen %08h expected %08h",
                        ahb_pending_address, sample.cycle, m_slot_index, phase, sample.hrdata,
                        model_read(ahb_pending_address)));
+      end else if (m_error_first || m_error_second) begin
+        error_seen[SEEN_ERROR_READ]++;
       end
     end
-    ahb_pending = sample.address_phase;
-    ahb_pending_write = sample.address_write;
-    ahb_pending_address = sample.address;
+    if (sample.hready) begin
+      ahb_pending = sample.address_phase;
+      ahb_pending_write = sample.address_write;
+      ahb_pending_address = sample.address;
+    end
+
+    // An address phase outside the map starts a response, and the register reset ends it
+    m_error_held = m_error_first && sample.hsel && sample.htrans_active;
+    m_error_second = m_error_first;
+    m_error_first = sample.address_phase && unlisted(sample.address);
     if (trace_ahb && sample.address_phase)
       $display("trace cycle %0d slot %0d phase %0d: AHB %s %03h", sample.cycle, m_slot_index, phase,
                sample.address_write ? "write" : "read", sample.address);
@@ -1087,6 +1165,10 @@
     sample.xbar_valid = xbar_valid;
     sample.xbar_half = xbar_half;
     sample.xbar_sel = xbar_sel;
+    sample.reset_run = reset_low_run;
+    sample.hsel = (HSEL === 1'b1);
+    sample.hready = (HREADY === 1'b1);
+    sample.htrans_active = (HTRANS[1] === 1'b1);
     sample.address_phase = (HSEL === 1'b1) && (HREADY === 1'b1) && (HTRANS[1] === 1'b1);
     sample.address_write = (HWRITE === 1'b1);
     sample.address = {HADDR[11:2], 2'b00};
@@ -1202,9 +1284,27 @@
     HADDR = 12'(rand32()) & 12'hFFC;
     HWRITE = rand32() % 2;
     HSIZE = 3'b010;
-    HREADY = 1'b1;
+    ahb_other_ready = 1'b1;
+  endfunction
+
+  // HREADY of the cycle that has just begun
+  function automatic bit ahb_ready_now();
+    return ahb_selected ? (HREADYOUT === 1'b1) : (ahb_other_ready === 1'b1);
   endfunction
 
+  // Hold the address phase on the bus until HREADY is high
+  task automatic ahb_hold();
+    int guard = 0;
+    while (!ahb_ready_now()) begin
+      @(negedge sclk);
+      guard++;
+      if (guard > 8) begin
+        fail("HREADY low for more than 8 cycles");
+        finish_run();
+      end
+    end
+  endtask
+
   // One transfer: address phase in this cycle, data phase in the next
   task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] value,
                               output logic [31:0] read_value);
@@ -1213,7 +1313,8 @@
     HTRANS = chance(300) ? 2'b11 : 2'b10;
     HWRITE = write;
     HSIZE = 3'(rand_below(3));
-    HREADY = 1'b1;
+    ahb_other_ready = 1'b1;
+    ahb_hold();
     @(negedge sclk);
     HWDATA = write ? value : rand32();
     ahb_idle();
@@ -1242,11 +1343,12 @@
     HTRANS = 2'b10;
     HADDR = address;
     HWRITE = write;
-    HREADY = 1'b1;
+    ahb_other_ready = 1'b1;
+    ahb_hold();
     @(negedge sclk);
     HSEL = 1'b1;
     HTRANS = 2'b10;
-    HREADY = 1'b0;
+    ahb_other_ready = 1'b0;
     repeat (waits) @(negedge sclk);
     ahb_transfer(write, address, value, unused);
   endtask
@@ -1257,7 +1359,8 @@
     HADDR = address;
     HWRITE = 1'b1;
     HTRANS = 2'b00;
-    HREADY = 1'b1;
+    ahb_other_ready = 1'b1;
+    ahb_hold();
     @(negedge sclk);
     HWDATA = value;
     HTRANS = 2'b01;
@@ -1321,6 +1424,37 @@
     slots(2);
   endtask
 
+  // Transfers outside the register map
+
+  // One HADDR bit of 11:5 (index 5 to 11) or a random pattern (any other index),
+  // with random low bits
+  function automatic logic [11:0] unlisted_address(int bit_index);
+    logic [6:0] high = 7'(rand32());
+    if (bit_index >= 5 && bit_index <= 11)
+      high = 7'(1) << (bit_index - 5);
+    else if (high == '0)
+      high = 7'h40;
+    return {high, 5'(rand32())};
+  endfunction
+
+  // A read or write outside the map, sometimes followed at once by a counter read
+  task automatic ahb_unlisted_random();
+    logic [11:0] address = unlisted_address(rand_below(10));
+    if (chance(500))
+      ahb_write(address, rand32());
+    else
+      ahb_read_discard(address);
+    if (chance(500))
+      ahb_read_discard(chance(500) ? ADDR_SLOT_COUNT : ADDR_GRANT_COUNT);
+  endtask
+
+  // Read back every register
+  task automatic ahb_read_all();
+    /* verilator unroll_disable */
+    for (int word = 0; word < 8; word++)
+      ahb_read_discard(12'(4 * word));
+  endtask
+
   // Output drop writes
 
   function automatic logic [11:0] drop_address(int half);
@@ -1490,6 +1624,8 @@
         to_phase(rand_below(8));
         if (chance(50))
           ahb_read_discard(chance(500) ? ADDR_SLOT_COUNT : ADDR_GRANT_COUNT);
+        if (chance(30))
+          ahb_unlisted_random();
         if (chance(20))
           lc_own_restart(rand_below(64), 1 + rand_below(3));
         if (drop_enabled && chance(120))
@@ -1501,6 +1637,11 @@
     wait_idle(200);
     $display("cycle %0d: %0d cells completed, longest %0d slots as head", cycle,
              lc_completed.sum(), lc_max_returns);
+    $display("cycle %0d: %0d ERROR response cycles, %0d transfers in a second cycle",
+             cycle, error_seen[SEEN_ERROR],
+             error_seen[SEEN_AFTER_ERROR_LISTED] + error_seen[SEEN_AFTER_ERROR_UNLISTED]);
+    if (error_seen[SEEN_ERROR] == 0)
+      fail("no ERROR response in the random traffic");
   endtask
 
   task automatic test_fair();
@@ -2064,6 +2205,163 @@
     ahb_read_discard(ADDR_GRANT_COUNT);
   endtask
 
+  // Unlisted addresses: the ERROR response and everything around it
+  task automatic test_errors();
+    logic [11:0] address;
+    logic [11:0] word;
+    int start;
+    power_on(16);
+    power_up();
+    randomize_lanes(0, 63);
+
+    // Reads and writes, each bit of HADDR[11:5] alone and in patterns, over every
+    // listed word's low bits; the listed word must not change
+    /* verilator unroll_disable */
+    for (int round = 0; round < 3; round++) begin
+      /* verilator unroll_disable */
+      for (int bit_index = 5; bit_index <= 12; bit_index++) begin
+        to_phase(rand_below(8));
+        word = 12'(4 * rand_below(8));
+        address = unlisted_address(bit_index);
+        address[4:2] = word[4:2];
+        ahb_write(address, (word == ADDR_CTRL) ? 32'h2 : ~model_read(word));
+        ahb_read_discard(address);
+        ahb_read_discard(word);
+        ahb_write(address, rand32());
+        ahb_read_discard(address);
+      end
+      ahb_read_all();
+    end
+    $display("cycle %0d: unlisted reads and writes done", cycle);
+
+    // Transfers in the second cycle of a response, listed and unlisted
+    /* verilator unroll_disable */
+    for (int round = 0; round < 16; round++) begin
+      to_phase(rand_below(8));
+      ahb_read_discard(unlisted_address(5 + rand_below(8)));
+      case (round % 4)
+        0: ahb_read_discard(unlisted_address(5 + rand_below(8)));
+        1: ahb_write(unlisted_address(5 + rand_below(8)), rand32());
+        2: ahb_read_discard(chance(500) ? ADDR_SLOT_COUNT : ADDR_PWR_STATUS);
+        default: ahb_write(drop_address(rand_below(2)), rand32());
+      endcase
+      ahb_write(ADDR_CTRL, 32'h1);
+      ahb_read_discard(unlisted_address(5 + rand_below(8)));
+      ahb_read_discard(ADDR_CTRL);
+      ahb_read_discard(drop_address(rand_below(2)));
+    end
+    $display("cycle %0d: transfers in the second cycle done", cycle);
+
+    // A master that cancels its next transfer with IDLE, in the first or the second cycle
+    /* verilator unroll_disable */
+    for (int round = 0; round < 8; round++) begin
+      to_phase(rand_below(8));
+      ahb_write(unlisted_address(5 + rand_below(8)), rand32());
+      HSEL = 1'b1;
+      HADDR = unlisted_address(5 + rand_below(8));
+      HWRITE = rand32() % 2;
+      HTRANS = (round % 2 == 0) ? 2'b00 : 2'b10;
+      @(negedge sclk);
+      HTRANS = 2'b00;
+      if (round % 4 < 2)
+        HADDR = unlisted_address(5 + rand_below(8));
+      @(negedge sclk);
+      ahb_idle();
+      ahb_read_discard(ADDR_PWR_CTRL);
+    end
+    $display("cycle %0d: cancelled transfers done", cycle);
+
+    // HREADY low from another slave, HSEL low, and IDLE or BUSY, all with an unlisted address
+    /* verilator unroll_disable */
+    for (int round = 0; round < 8; round++) begin
+      to_phase(rand_below(8));
+      ahb_after_foreign(round % 2, unlisted_address(5 + rand_below(8)), rand32(), 1 + rand_below(3));
+      ahb_after_foreign(1'b1, ADDR_PWR_CTRL, 32'h0, rand_below(2));
+      ahb_non_transfers(unlisted_address(5 + rand_below(8)), rand32());
+      ahb_read_discard(unlisted_address(5 + rand_below(8)));
+      ahb_non_transfers(unlisted_address(5 + rand_below(8)), rand32());
+      ahb_read_all();
+    end
+    $display("cycle %0d: held, deselected and idle transfers done", cycle);
+
+    // Writes to read-only registers take OKAY and change nothing
+    /* verilator unroll_disable */
+    for (int round = 0; round < 4; round++) begin
+      to_phase(rand_below(8));
+      ahb_write(ADDR_ID | 12'(rand_below(4)), rand32());
+      ahb_write(ADDR_PWR_STATUS | 12'(rand_below(4)), rand32());
+      ahb_write(ADDR_SLOT_COUNT | 12'(rand_below(4)), rand32());
+      ahb_write(ADDR_GRANT_COUNT | 12'(rand_below(4)), rand32());
+      ahb_read_all();
+    end
+    $display("cycle %0d: read-only writes done", cycle);
+
+    // rst_n asserted in the address phase, the first and the second cycle of a
+    // response, with unlisted transfers back to back, in reset and just after it
+    /* verilator unroll_disable */
+    for (int round = 0; round < 6; round++) begin
+      randomize_lanes(0, 63);
+      slots(2);
+      to_phase(rand_below(8));
+      $display("cycle %0d: rst_n in cycle %0d of a response", cycle, round % 3);
+      start = int'(cycle);
+      case (round % 3)
+        0: begin
+          rst_n = 1'b0;
+          ahb_read_discard(unlisted_address(5 + rand_below(8)));
+        end
+        1: begin
+          ahb_write(unlisted_address(5 + rand_below(8)), rand32());
+          rst_n = 1'b0;
+        end
+        default: begin
+          ahb_write(unlisted_address(5 + rand_below(8)), rand32());
+          cycles(1);
+          rst_n = 1'b0;
+        end
+      endcase
+      repeat (4) begin
+        ahb_read_discard(unlisted_address(5 + rand_below(8)));
+        ahb_write(unlisted_address(5 + rand_below(8)), rand32());
+      end
+      ahb_write(ADDR_PWR_CTRL, 32'h0);
+      cycles(16 + rand_below(4) - (int'(cycle) - start));
+      rst_n = 1'b1;
+      ahb_read_discard(unlisted_address(5 + rand_below(8)));
+      ahb_write(unlisted_address(5 + rand_below(8)), rand32());
+      /* verilator unroll_disable */
+      for (int count = 0; count < 6; count++)
+        ahb_read_discard(unlisted_address(5 + rand_below(8)));
+      wait_anchor();
+      ahb_read_all();
+      power_up();
+    end
+    $display("cycle %0d: rst_n during responses done", cycle);
+
+    set_traffic(0, 63, TRAFFIC_IDLE);
+    wait_idle(300);
+    ahb_read_all();
+
+    // Every case must have been seen
+    $display("cycle %0d: ERROR cycles %0d, reads %0d, after it listed %0d unlisted %0d, held %0d",
+             cycle, error_seen[SEEN_ERROR], error_seen[SEEN_ERROR_READ],
+             error_seen[SEEN_AFTER_ERROR_LISTED], error_seen[SEEN_AFTER_ERROR_UNLISTED],
+             error_seen[SEEN_HELD_BY_ERROR]);
+    $display("cycle %0d: cancel first %0d second %0d, foreign %0d, HSEL low %0d, IDLE or BUSY %0d, read-only %0d",
+             cycle, error_seen[SEEN_CANCEL_FIRST], error_seen[SEEN_CANCEL_SECOND],
+             error_seen[SEEN_FOREIGN_HOLD], error_seen[SEEN_HSEL_LOW], error_seen[SEEN_IDLE_BUSY],
+             error_seen[SEEN_READ_ONLY_WRITE]);
+    $display("cycle %0d: rst_n in first %0d second %0d, reset cut first %0d second %0d, in reset %0d",
+             cycle, error_seen[SEEN_RST_FIRST], error_seen[SEEN_RST_SECOND],
+             error_seen[SEEN_CUT_FIRST], error_seen[SEEN_CUT_SECOND], error_seen[SEEN_IN_RESET]);
+    /* verilator unroll_disable */
+    for (int index = 0; index < int'(SEEN_COUNT); index++) begin
+      error_seen_t kind = error_seen_t'(index);
+      if (error_seen[index] == 0)
+        fail($sformatf("case %s never seen", kind.name()));
+    end
+  endtask
+
   // Output drops of a +drop run, which must have reached the selects and retired cells
   function automatic void drop_report();
     int phases = 0;
@@ -2129,6 +2427,10 @@
     drop_beside_power = 0;
     drop_resets = 0;
     ahb_pending = 1'b0;
+    m_error_first = 1'b0;
+    m_error_second = 1'b0;
+    m_error_held = 1'b0;
+    error_seen = '{default: 0};
     model_reset();
     lc_init();
 
@@ -2157,7 +2459,11 @@
       "fair":     test_fair();
       "resets":   test_resets();
       "clamp":    test_clamp();
-      "regs":     test_regs();
+      "regs": begin
+        test_regs();
+        test_errors();
+      end
+      "errors":   test_errors();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     if (drop_enabled)

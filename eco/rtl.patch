--- a/rtl/mcs_ahb_regs.sv
+++ b/rtl/mcs_ahb_regs.sv
@@ -5,6 +5,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        HSEL,
   input  logic [11:0] HADDR,
   input  logic [1:0]  HTRANS,
@@ -21,7 +22,8 @@
   output logic        sched_en_next,
   output logic        clamp_next,
   output logic        sw_reset_next,
-  output logic        count_clear
+  output logic        count_clear,
+  output logic [63:0] out_drop
 );
 
   localparam logic [9:0] ADDR_ID          = 10'h000;
@@ -30,6 +32,8 @@
   localparam logic [9:0] ADDR_PWR_STATUS  = 10'h003;
   localparam logic [9:0] ADDR_SLOT_COUNT  = 10'h004;
   localparam logic [9:0] ADDR_GRANT_COUNT = 10'h005;
+  localparam logic [9:0] ADDR_OUT_DROP_LO = 10'h006;
+  localparam logic [9:0] ADDR_OUT_DROP_HI = 10'h007;
 
   localparam logic [31:0] ID_VALUE = {24'h4D4300, 8'(WEIGHT_WIDTH)};
 
@@ -41,6 +45,14 @@
   logic       sw_reset_q;
   logic       ctrl_write;
   logic       pwr_ctrl_write;
+  logic       drop_lo_write;
+  logic       drop_hi_write;
+  logic       drop_lo_enable;
+  logic       drop_hi_enable;
+  logic       drop_lo_clk;
+  logic       drop_hi_clk;
+  logic [31:0] out_drop_lo_q;
+  logic [31:0] out_drop_hi_q;
 
   // Register the address phase
   always_ff @(posedge clk) begin
@@ -58,6 +70,8 @@
   // Decode the data phase
   assign ctrl_write = access_q & write_q & (address_q == ADDR_CTRL);
   assign pwr_ctrl_write = access_q & write_q & (address_q == ADDR_PWR_CTRL);
+  assign drop_lo_write = access_q & write_q & (address_q == ADDR_OUT_DROP_LO);
+  assign drop_hi_write = access_q & write_q & (address_q == ADDR_OUT_DROP_HI);
 
   // Pass a write in phase 7 straight to the applied registers, so writes in every phase of a slot act alike
   assign sched_en_next = ctrl_write ? HWDATA[0] : sched_en_q;
@@ -77,6 +91,42 @@
     end
   end
 
+  // Gate the output drop mask, open for a write or reset
+  assign drop_lo_enable = ~rst_n | drop_lo_write;
+  assign drop_hi_enable = ~rst_n | drop_hi_write;
+
+  mcs_clock_gate u_drop_lo_gate (
+    .clk(clk),
+    .enable(drop_lo_enable),
+    .test_enable(scan_en),
+    .gated_clk(drop_lo_clk)
+  );
+
+  mcs_clock_gate u_drop_hi_gate (
+    .clk(clk),
+    .enable(drop_hi_enable),
+    .test_enable(scan_en),
+    .gated_clk(drop_hi_clk)
+  );
+
+  always_ff @(posedge drop_lo_clk) begin
+    if (!rst_n) begin
+      out_drop_lo_q <= 32'd0;
+    end else begin
+      out_drop_lo_q <= HWDATA;
+    end
+  end
+
+  always_ff @(posedge drop_hi_clk) begin
+    if (!rst_n) begin
+      out_drop_hi_q <= 32'd0;
+    end else begin
+      out_drop_hi_q <= HWDATA;
+    end
+  end
+
+  assign out_drop = {out_drop_hi_q, out_drop_lo_q};
+
   // Select the read data
   always_comb begin
     HRDATA = 32'd0;
@@ -88,6 +138,8 @@
         ADDR_PWR_STATUS:  HRDATA = {30'd0, sw_reset_applied, clamp_applied};
         ADDR_SLOT_COUNT:  HRDATA = slot_count;
         ADDR_GRANT_COUNT: HRDATA = grant_count;
+        ADDR_OUT_DROP_LO: HRDATA = out_drop_lo_q;
+        ADDR_OUT_DROP_HI: HRDATA = out_drop_hi_q;
         default:          HRDATA = 32'd0;
       endcase
     end
diff -ru a/rtl/mcs_select.sv b/rtl/mcs_select.sv
--- a/rtl/mcs_select.sv
+++ b/rtl/mcs_select.sv
@@ -3,10 +3,12 @@
 module mcs_select (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             slot_end,
   input  logic [3:0][95:0] pair_index,
   input  logic [63:0]      grant_valid,
   input  logic [63:0][2:0] grant_tile,
+  input  logic [63:0]      out_drop,
   output logic             xbar_valid,
   output logic             xbar_half,
   output logic [223:0]     xbar_sel
@@ -16,6 +18,9 @@
   logic [31:0][2:0] index_q;
   logic             load_high;
   logic [223:0]     select;
+  logic [63:0]      drop_applied;
+  logic             applied_enable;
+  logic             applied_clk;
 
   // Take each output's index from the pair that won it, half 1 in the last phase
   always_comb begin
@@ -33,12 +38,33 @@
   // Follow a half 0 beat with half 1, so no beat goes out before a complete slot
   assign load_high = xbar_valid & ~xbar_half;
 
-  // Assemble the beat, all zeros for an output without a grant
+  // Take the drop mask at the end of phase 0, which holds the value of the slot's phase 0 over
+  // both beats of its selects. The first slot after reset sees no load and keeps the reset value 0.
+  assign applied_enable = ~rst_n | load_high;
+
+  mcs_clock_gate u_applied_gate (
+    .clk(clk),
+    .enable(applied_enable),
+    .test_enable(scan_en),
+    .gated_clk(applied_clk)
+  );
+
+  always_ff @(posedge applied_clk) begin
+    if (!rst_n) begin
+      drop_applied <= 64'd0;
+    end else begin
+      drop_applied <= out_drop;
+    end
+  end
+
+  // Assemble the beat, all zeros for an output without a grant or dropped
   always_comb begin
     for (int k = 0; k < 32; k++) begin
       logic       valid;
+      logic       drop;
       logic [2:0] tile;
-      valid = load_high ? grant_valid[32 + k] : grant_valid[k];
+      drop = load_high ? drop_applied[32 + k] : drop_applied[k];
+      valid = (load_high ? grant_valid[32 + k] : grant_valid[k]) & ~drop;
       tile = load_high ? grant_tile[32 + k] : grant_tile[k];
       select[7 * k +: 7] = valid ? {1'b1, tile, index_q[k]} : 7'd0;
     end
diff -ru a/rtl/mcs_top.sv b/rtl/mcs_top.sv
--- a/rtl/mcs_top.sv
+++ b/rtl/mcs_top.sv
@@ -53,6 +53,7 @@
   logic                            clamp_next;
   logic                            sw_reset_next;
   logic                            count_clear;
+  logic [63:0]                     out_drop;
   logic [7:4]                      clamp_en;
 
   logic [7:0][7:0]                 tile_req_valid;
@@ -114,6 +115,7 @@
   mcs_ahb_regs u_ahb_regs (
     .clk              (sclk),
     .rst_n            (top_rst_n),
+    .scan_en          (scan_en),
     .HSEL             (HSEL),
     .HADDR            (HADDR),
     .HTRANS           (HTRANS),
@@ -130,7 +132,8 @@
     .sched_en_next    (sched_en_next),
     .clamp_next       (clamp_next),
     .sw_reset_next    (sw_reset_next),
-    .count_clear      (count_clear)
+    .count_clear      (count_clear),
+    .out_drop         (out_drop)
   );
 
   // Clamp enables of the switched tiles
@@ -587,10 +590,12 @@
   mcs_select u_select (
     .clk         (sclk),
     .rst_n       (top_rst_n),
+    .scan_en     (scan_en),
     .slot_end    (slot_end),
     .pair_index  (pair_index),
     .grant_valid (grant_valid),
     .grant_tile  (grant_tile),
+    .out_drop    (out_drop),
     .xbar_valid  (xbar_valid),
     .xbar_half   (xbar_half),
     .xbar_sel    (xbar_sel)

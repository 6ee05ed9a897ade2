--- a/rtl/mcs_ahb_regs.sv
+++ b/rtl/mcs_ahb_regs.sv
@@ -53,6 +53,9 @@
   logic       drop_hi_clk;
   logic [31:0] out_drop_lo_q;
   logic [31:0] out_drop_hi_q;
+  logic       unlisted;
+  logic       err_first_q;
+  logic       err_second_q;
 
   // Register the address phase
   always_ff @(posedge clk) begin
@@ -145,7 +148,20 @@
     end
   end
 
-  assign HREADYOUT = 1'b1;
-  assign HRESP = 1'b0;
+  // Answer a transfer outside the register map with a two-cycle ERROR response
+  assign unlisted = |HADDR[11:5];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      err_first_q <= 1'b0;
+      err_second_q <= 1'b0;
+    end else begin
+      err_first_q <= HSEL & HTRANS[1] & HREADY & unlisted;
+      err_second_q <= err_first_q;
+    end
+  end
+
+  assign HREADYOUT = ~err_first_q;
+  assign HRESP = err_first_q | err_second_q;
 
 endmodule

--- a/rtl/mcs_link_ingress.sv
+++ b/rtl/mcs_link_ingress.sv
@@ -158,11 +158,12 @@
 
   // Register ready
   // Ready sits on the free clock, because it must rise after reset while the gate is closed.
+  // The lane takes no beat in the cycle after the retire phase.
   always_ff @(posedge sclk) begin
     if (!rst_n) begin
       req_ready <= 1'b0;
     end else begin
-      req_ready <= ~staged_valid_next & ~pending_next;
+      req_ready <= ~staged_valid_next & ~pending_next & ~phase_retire;
     end
   end
 

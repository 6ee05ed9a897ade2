--- a/tests/gating/mcs_gating_tb.sv
+++ b/tests/gating/mcs_gating_tb.sv
@@ -582,7 +582,7 @@
     HWRITE = !(ahb_address.kind inside {AHB_NONE, AHB_READ});
     HADDR = ahb_address.address;
     HSIZE = 3'b010;
-    HREADY = ahb_address.kind != AHB_HOLD;
+    HREADY = ahb_address.kind != AHB_HOLD && HREADYOUT !== 1'b0;
   endfunction
 `endif
 
@@ -948,7 +948,10 @@
         case (bus_rand_below(4))
           0:       queue_transfer(AHB_WRITE, ADDR_CTRL, 32'h1);
           1:       queue_transfer(AHB_WRITE, ADDR_SLOT_COUNT, bus_rand32());
-          2:       queue_transfer(AHB_WRITE, ADDR_UNLISTED, bus_rand32());
+          2: begin
+            queue_transfer(AHB_WRITE, ADDR_UNLISTED, bus_rand32());
+            queue_transfer(AHB_NONE, 12'h000);
+          end
           default: queue_transfer(AHB_READ, ADDR_PWR_STATUS);
         endcase
       end

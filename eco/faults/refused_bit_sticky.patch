deliberate test bug: a LINE_DEPTH write can set STATUS.DEPTH_REFUSED but never clear it, so the bit
stays set after an accepted write until the core reset

--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -76,7 +76,7 @@
         if (!rst_n) begin
             depth_refused <= 1'b0;
         end else if (depth_write) begin
-            depth_refused <= !depth_usable;
+            depth_refused <= depth_refused || !depth_usable;
         end
     end
 

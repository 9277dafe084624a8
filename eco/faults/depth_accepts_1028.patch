deliberate test bug: the top limit of the line depth checks only bits 9:3, so that 1,024 plus 4
(1,028) is stored as a usable depth and STATUS.DEPTH_REFUSED stays clear

--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -52,7 +52,7 @@
     // STATUS.DEPTH_REFUSED, which the next stored depth clears.
     assign depth_write = write_strobe && access_address == ADDRESS_LINE_DEPTH;
     assign depth_usable = access_write_data[1:0] == 2'b00 && access_write_data[10:2] != 9'd0
-                          && (!access_write_data[10] || access_write_data[9:0] == 10'd0);
+                          && (!access_write_data[10] || access_write_data[9:3] == 7'd0);
 
     // Every gated register with a reset keeps its gate open during reset, so
     // the reset value is also taken at a clock edge. A simulator that starts

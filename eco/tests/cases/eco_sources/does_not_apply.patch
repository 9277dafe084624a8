deliberate test bug: a change to a line that the top's register file does not hold

--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -1,1 +1,1 @@
-// Register file of another block
+// Register file

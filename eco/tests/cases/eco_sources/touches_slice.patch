deliberate test bug: a change to the slice's sources, which the ECO may not make

--- a/rtl/slice/slice_output.sv
+++ b/rtl/slice/slice_output.sv
@@ -1,1 +1,1 @@
-// Slice output stage
+// Slice output stage, changed

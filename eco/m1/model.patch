--- a/model/sse_model/frame.py
+++ b/model/sse_model/frame.py
@@ -19,9 +19,13 @@
 GRID_COLS     = 16
 KERNEL_LINES  = 256
 
+# Correlator lanes of the build the model follows
+LANES = 8
+
 # Reset value of SOLVE.ITERATIONS: the most iterations whose solve of a full
-# frame at the reset tap counts fits 32 x 16,384/8 cycles
-DEFAULT_ITERATIONS = 8
+# frame at the reset tap counts, 25,892 + 5,387 (I - 1) cycles, fits 32
+# strips of 16,384 / LANES cycles
+DEFAULT_ITERATIONS = (32 * 16384 // LANES - 25892) // 5387 + 1
 
 
 def measurement_word(u, mag):

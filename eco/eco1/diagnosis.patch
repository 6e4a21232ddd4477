--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -59,6 +59,9 @@
 # highest CH_INCR that the top accepts
 LAST_INCR = 0x0FFFFFFF
 
+# 9 Msymbol/s, more than an encoder can serve for four 256-QAM channels
+OVER_INCR = rate_incr(9e6)
+
 
 def labels_in(cycles, incr):
     return cycles * incr >> 32
@@ -405,7 +408,7 @@
         incr = FAST
         if channel < CHANNELS:
             depth = 0 if channel == 1 else depth
-            incr = LAST_INCR
+            incr = OVER_INCR
         run.add(Stream(channel, True, depth, incr, 10400, seed=17 + channel))
     return run
 
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -11,7 +11,7 @@
 `ifdef ECO1
   // ECO 1's bench is a patched copy under build/, run from the project root, and reads the
   // vectors made from the copy's own generator.
-  localparam string VECTORS = "build/eqam16/eco1/src/tb/vectors16";
+  localparam string VECTORS = "build/eqam16/eco1/diagnosis/tb/vectors16";
 `else
   localparam string VECTORS = "tb/vectors16";
 `endif

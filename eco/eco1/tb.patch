--- a/tb/eqam_tb.sv
+++ b/tb/eqam_tb.sv
@@ -836,8 +836,16 @@
     expect_reg(a_ch_ctrl(3), 0, 32'h1F);
     write_reg(a_ch_ctrl(3), ctrl_word(0, 1, 2));
     expect_reg(a_ch_ctrl(3), ctrl_word(0, 1, 2), 32'h1F);
-    write_reg(a_ch_incr(3), 32'h1234_5678);
-    expect_reg(a_ch_incr(3), 32'h1234_5678);
+    write_reg(a_ch_incr(3), 32'h0234_5678);
+    expect_reg(a_ch_incr(3), 32'h0234_5678);
+
+    // rate bound of CH_INCR
+    write_reg(a_ch_incr(3), LAST_INCR);
+    expect_reg(a_ch_incr(3), LAST_INCR);
+    write_reg(a_ch_incr(3), LAST_INCR + 32'd1, 1);
+    expect_reg(a_ch_incr(3), LAST_INCR);
+    write_reg(a_ch_incr(3), 32'hFFFF_FFFF, 1);
+    expect_reg(a_ch_incr(3), LAST_INCR);
 
     // an enabled channel keeps running through rejected writes
     s = current[0];
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -56,6 +56,9 @@
 NOM256 = rate_incr(5.360537e6)
 FAST = 247349212
 
+# highest CH_INCR that the top accepts
+LAST_INCR = 0x0FFFFFFF
+
 
 def labels_in(cycles, incr):
     return cycles * incr >> 32
@@ -394,10 +397,16 @@
 
 def throughput():
     run = Run("throughput")
-    # depth (8,16) on the first channel of every partition, the others mixed
+    # Depth (8,16) on the first channel of every partition, the others mixed. Partition 0 runs at
+    # the highest rate that CH_INCR takes, with (128,1) on its second channel, so that the busiest
+    # encoder that a configuration can ask for has both the deepest and the shallowest interleaver.
     for channel in range(NCH):
         depth = 4 if channel % CHANNELS == 0 else channel % 4
-        run.add(Stream(channel, True, depth, FAST, 10400, seed=17 + channel))
+        incr = FAST
+        if channel < CHANNELS:
+            depth = 0 if channel == 1 else depth
+            incr = LAST_INCR
+        run.add(Stream(channel, True, depth, incr, 10400, seed=17 + channel))
     return run
 
 
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -8,7 +8,13 @@
 `ifdef EQAM16
   localparam int CHANNELS   = 4;
   localparam int SCAN_TOP   = 5;
+`ifdef ECO1
+  // ECO 1's bench is a patched copy under build/, run from the project root, and reads the
+  // vectors made from the copy's own generator.
+  localparam string VECTORS = "build/eqam16/eco1/src/tb/vectors16";
+`else
   localparam string VECTORS = "tb/vectors16";
+`endif
 `else
   localparam int CHANNELS   = 3;
   localparam int SCAN_TOP   = 4;
@@ -23,6 +29,9 @@
   localparam int LATENCY_RESET = 160;
   localparam logic [31:0] BLOCK_ID = 32'h4551_414D;
 
+  // highest CH_INCR accepted, just under 6.5625 Msymbol/s
+  localparam logic [31:0] LAST_INCR = 32'h0FFF_FFFF;
+
   // register map
   localparam logic [11:0] A_ID          = 12'h000;
   localparam logic [11:0] A_LATENCY     = 12'h004;

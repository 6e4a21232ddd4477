--- a/rtl/eqam16/ahb_slave.sv
+++ b/rtl/eqam16/ahb_slave.sv
@@ -60,6 +60,10 @@
   localparam logic [9:0] WORD_COUNTER     = 10'd128;
   localparam logic [2:0] LAST_DEPTH       = 3'(DEPTH_CODES - 1);
 
+  // Highest strobe increment accepted, 6.5625 Msymbol/s less one step. Four 256-QAM channels at
+  // this rate use 81% of the encoder's turns, and C stays within 16 symbol periods.
+  localparam logic [31:0] LAST_INCR       = 32'h0FFF_FFFF;
+
   state_t      state;
   logic [11:0] address_q;
   logic        write_q;
@@ -134,7 +138,7 @@
       needs_crossing = hwdata_q[0];
       reject         = hwdata_q[0] && (!core_up || (|ctrl_enable) || bist_busy);
     end else if (incr_selected) begin
-      reject                = ctrl_enable[chan];
+      reject                = ctrl_enable[chan] || (hwdata_q > LAST_INCR);
       config_payload[31:0]  = hwdata_q;
     end else if (ctrl_enable[chan]) begin
       reject              = hwdata_q[0];

--- a/scripts/xcheck.sv
+++ b/scripts/xcheck.sv
@@ -8,7 +8,7 @@
     localparam real REG_PERIOD_NS = 10.0;
     localparam real RESET_NS = 200.0;
     localparam real WATCH_NS = 1000.0;
-    localparam int OUTPUTS = 6;
+    localparam int OUTPUTS = 7;
 
     logic clk_core = 1'b0;
     logic clk_fh = 1'b0;
@@ -70,10 +70,10 @@
         .scan_out   (scan_out)
     );
 
-    // control outputs, scan_out as one
+    // control outputs, scan_out as one, and the antenna mute register
     logic [OUTPUTS-1:0] control;
-    string names [OUTPUTS] = '{"sec_tready", "iq_ready", "ant_valid", "ant_first", "reg_ack", "scan_out"};
-    assign control = {sec_tready, iq_ready, ant_valid, ant_first, reg_ack, ^scan_out};
+    string names [OUTPUTS] = '{"sec_tready", "iq_ready", "ant_valid", "ant_first", "reg_ack", "scan_out", "ANT_MUTE"};
+    assign control = {sec_tready, iq_ready, ant_valid, ant_first, reg_ack, ^scan_out, ^dut.u_regs.config_ant_mute};
 
     bit    watching = 1'b0;
     bit    unknown [OUTPUTS];

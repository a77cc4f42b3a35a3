--- a/rtl/bfw_regs.sv
+++ b/rtl/bfw_regs.sv
@@ -41,7 +41,7 @@
     input  logic [31:0] beam_read_data
 );
 
-    localparam logic [31:0] IDENTIFIER = 32'hbf70_0200 + 32'(N_ANT);
+    localparam logic [31:0] IDENTIFIER = 32'hbf70_0300 + 32'(N_ANT);
 
     localparam logic [15:0] ADDRESS_ID = 16'h0000;
     localparam logic [15:0] ADDRESS_LAYERS = 16'h0001;
@@ -100,6 +100,9 @@
     logic          refused;
     logic [31:0]   register_value;
     logic          status_refused;
+    logic [4:1]    status_flags;
+    logic [4:1]    flag_events;
+    logic [4:1]    flag_clears;
     logic [15:0]   late_count;
     logic [15:0]   missing_count;
     logic [15:0]   drop_count;
@@ -363,6 +366,19 @@
         end
     end
 
+    // sticky event flags: an event sets its flag even where its counter is saturated or cleared in the
+    // same cycle, and a write of 1 clears a flag only where no event meets it
+    assign flag_events = {reset_increment, drop_increment, missing_increment, |late_increment};
+    assign flag_clears = (register_write && access_address == ADDRESS_STATUS) ? access_data[4:1] : 4'd0;
+
+    always_ff @(posedge clk_core) begin
+        if (core_reset) begin
+            status_flags <= '0;
+        end else begin
+            status_flags <= flag_events | (status_flags & ~flag_clears);
+        end
+    end
+
     // counters: a write clears, and wins over a count in the same cycle
     function automatic logic [15:0] count_up(input logic [15:0] count, input logic [1:0] increment);
         logic [16:0] sum;
@@ -414,7 +430,7 @@
             ADDRESS_LAYERS:    register_value = {28'd0, config_layers};
             ADDRESS_BAND:      register_value = {11'd0, config_bundle_prb, 7'd0, config_num_prb};
             ADDRESS_OUT_SHIFT: register_value = {27'd0, config_out_shift};
-            ADDRESS_STATUS:    register_value = {31'd0, status_refused};
+            ADDRESS_STATUS:    register_value = {27'd0, status_flags, status_refused};
             ADDRESS_ANT_MUTE:  register_value = 32'(config_ant_mute);
             ADDRESS_LATE:      register_value = {16'd0, late_count};
             ADDRESS_MISSING:   register_value = {16'd0, missing_count};

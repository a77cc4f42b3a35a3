--- a/rtl/bfw.sv
+++ b/rtl/bfw.sv
@@ -87,6 +87,7 @@
     logic         mac_first_re;
     logic [31:0]  mac_sample;
     logic [4:0]   mac_out_shift;
+    logic [N_ANT-1:0] mac_mute;
     logic [N_ANT-1:0] column_valid;
     logic [N_ANT-1:0] column_first;
 
@@ -95,6 +96,7 @@
     logic [8:0]   config_num_prb;
     logic [4:0]   config_bundle_prb;
     logic [4:0]   config_out_shift;
+    logic [N_ANT-1:0] config_ant_mute;
     logic [1:0]   late_increment;
     logic         missing_increment;
     logic         drop_increment;
@@ -249,7 +251,9 @@
         .read_weights (read_weights)
     );
 
-    bfw_apply_ctrl u_apply (
+    bfw_apply_ctrl #(
+        .N_ANT (N_ANT)
+    ) u_apply (
         .clk                (clk_core),
         .core_reset         (core_reset),
         .core_reset_request (core_reset_request),
@@ -263,6 +267,7 @@
         .config_num_prb     (config_num_prb),
         .config_bundle_prb  (config_bundle_prb),
         .config_out_shift   (config_out_shift),
+        .config_ant_mute    (config_ant_mute),
         .symbol_start       (symbol_start),
         .symbol_number      (symbol_number),
         .start_slot         (start_slot),
@@ -275,7 +280,8 @@
         .mac_last_layer     (mac_last_layer),
         .mac_first_re       (mac_first_re),
         .mac_sample         (mac_sample),
-        .mac_out_shift      (mac_out_shift)
+        .mac_out_shift      (mac_out_shift),
+        .mac_mute           (mac_mute)
     );
 
     for (genvar antenna = 0; antenna < N_ANT; antenna++) begin : g_column
@@ -290,6 +296,7 @@
             .in_sample      (mac_sample),
             .in_weight      (read_weights[32 * antenna +: 32]),
             .in_out_shift   (mac_out_shift),
+            .in_mute        (mac_mute[antenna]),
             .ant_sample     (ant_data[32 * antenna +: 32]),
             .ant_valid      (column_valid[antenna]),
             .ant_first      (column_first[antenna])
@@ -320,6 +327,7 @@
         .config_num_prb     (config_num_prb),
         .config_bundle_prb  (config_bundle_prb),
         .config_out_shift   (config_out_shift),
+        .config_ant_mute    (config_ant_mute),
         .late_increment     (late_increment),
         .missing_increment  (missing_increment),
         .drop_increment     (drop_increment),
--- a/rtl/bfw_apply_ctrl.sv
+++ b/rtl/bfw_apply_ctrl.sv
@@ -2,7 +2,9 @@
 // and sends the bank read for it in the cycle after it is accepted. The sample and its layer flags
 // follow a four-stage delay line, so they reach the MAC columns together with the weights.
 // Configuration is taken at each accepted iq_first, and after reset nothing is taken before one.
-module bfw_apply_ctrl (
+module bfw_apply_ctrl #(
+    parameter int N_ANT = 8
+) (
     input  logic        clk,
     input  logic        core_reset,
     input  logic        core_reset_request,
@@ -16,6 +18,7 @@
     input  logic [8:0]  config_num_prb,
     input  logic [4:0]  config_bundle_prb,
     input  logic [4:0]  config_out_shift,
+    input  logic [N_ANT-1:0] config_ant_mute,
     output logic        symbol_start,
     output logic [3:0]  symbol_number,
     input  logic        start_slot,
@@ -28,7 +31,8 @@
     output logic        mac_last_layer,
     output logic        mac_first_re,
     output logic [31:0] mac_sample,
-    output logic [4:0]  mac_out_shift
+    output logic [4:0]  mac_out_shift,
+    output logic [N_ANT-1:0] mac_mute
 );
 
     localparam int DELAY = 4;
@@ -60,6 +64,7 @@
     logic        position_clk;
     logic [31:0] sample;
     logic [4:0]  out_shift;
+    logic [N_ANT-1:0] ant_mute;
     logic [2:0]  layer;
     logic [2:0]  layer_last;
     logic [3:0]  subcarrier;
@@ -88,6 +93,7 @@
         if (iq_first) begin
             symbol_number <= iq_symbol;
             out_shift <= config_out_shift;
+            ant_mute <= config_ant_mute;
             layer_last <= 3'(config_layers - 4'd1);
             bundle_prb_last <= 4'(config_bundle_prb - 5'd1);
             prb_count <= config_num_prb;
@@ -141,6 +147,7 @@
 
     // delay line to the weights
     typedef struct packed {
+        logic [N_ANT-1:0] mute;
         logic        first_layer;
         logic        last_layer;
         logic        first_re;
@@ -157,6 +164,7 @@
     assign taken.last_layer = re_done;
     assign taken.first_re = first_re;
     assign taken.out_shift = out_shift;
+    assign taken.mute = ant_mute;
     assign taken.sample = sample;
 
     always_ff @(posedge clk) begin
@@ -188,5 +196,6 @@
     assign mac_first_re = delay_line[DELAY].first_re;
     assign mac_sample = delay_line[DELAY].sample;
     assign mac_out_shift = delay_line[DELAY].out_shift;
+    assign mac_mute = delay_line[DELAY].mute;
 
 endmodule
--- a/rtl/bfw_mac_column.sv
+++ b/rtl/bfw_mac_column.sv
@@ -14,6 +14,7 @@
     input  logic [31:0] in_sample,
     input  logic [31:0] in_weight,
     input  logic [4:0]  in_out_shift,
+    input  logic        in_mute,
     output logic [31:0] ant_sample,
     output logic        ant_valid,
     output logic        ant_first
@@ -170,6 +171,7 @@
     logic        w3_last_layer;
     logic        w3_first_re;
     logic [4:0]  w3_shift;
+    logic        w3_mute;
 
     always_ff @(posedge w3_clk) begin
         sample_i <= in_sample[15:0];
@@ -180,6 +182,7 @@
         w3_last_layer <= in_last_layer;
         w3_first_re <= in_first_re;
         w3_shift <= in_out_shift;
+        w3_mute <= in_mute;
     end
 
     // rounding constant, first layer only
@@ -197,21 +200,26 @@
     logic       m1_last_layer;
     logic       m1_first_re;
     logic [4:0] m1_shift;
+    logic       m1_mute;
     logic       m2_first_layer;
     logic       m2_last_layer;
     logic       m2_first_re;
     logic [4:0] m2_shift;
+    logic       m2_mute;
     logic       m3_first_layer;
     logic       m3_last_layer;
     logic       m3_first_re;
     logic [4:0] m3_shift;
+    logic       m3_mute;
     logic [4:0] acc_shift;
+    logic       acc_mute;
 
     always_ff @(posedge m1_clk) begin
         m1_first_layer <= w3_first_layer;
         m1_last_layer <= w3_last_layer;
         m1_first_re <= w3_first_re;
         m1_shift <= w3_shift;
+        m1_mute <= w3_mute;
     end
 
     always_ff @(posedge m2_clk) begin
@@ -219,6 +227,7 @@
         m2_last_layer <= m1_last_layer;
         m2_first_re <= m1_first_re;
         m2_shift <= m1_shift;
+        m2_mute <= m1_mute;
     end
 
     always_ff @(posedge m3_clk) begin
@@ -226,12 +235,14 @@
         m3_last_layer <= m2_last_layer;
         m3_first_re <= m2_first_re;
         m3_shift <= m2_shift;
+        m3_mute <= m2_mute;
     end
 
     always_ff @(posedge acc_clk) begin
         acc_last_layer <= m3_last_layer;
         acc_first_re <= m3_first_re;
         acc_shift <= m3_shift;
+        acc_mute <= m3_mute;
     end
 
     // I = sI*wI - sQ*wQ and Q = sI*wQ + sQ*wI
@@ -356,7 +367,7 @@
         end
 
         always_ff @(posedge out_clk) begin
-            ant_sample[16 * part +: 16] <= scale(accumulator, acc_shift);
+            ant_sample[16 * part +: 16] <= acc_mute ? 16'd0 : scale(accumulator, acc_shift);
         end
 
     end
--- a/rtl/bfw_regs.sv
+++ b/rtl/bfw_regs.sv
@@ -25,6 +25,7 @@
     output logic [8:0]  config_num_prb,
     output logic [4:0]  config_bundle_prb,
     output logic [4:0]  config_out_shift,
+    output logic [N_ANT-1:0] config_ant_mute,
     // counted events
     input  logic [1:0]  late_increment,
     input  logic        missing_increment,
@@ -40,13 +41,14 @@
     input  logic [31:0] beam_read_data
 );
 
-    localparam logic [31:0] IDENTIFIER = 32'hbf70_0100 + 32'(N_ANT);
+    localparam logic [31:0] IDENTIFIER = 32'hbf70_0200 + 32'(N_ANT);
 
     localparam logic [15:0] ADDRESS_ID = 16'h0000;
     localparam logic [15:0] ADDRESS_LAYERS = 16'h0001;
     localparam logic [15:0] ADDRESS_BAND = 16'h0002;
     localparam logic [15:0] ADDRESS_OUT_SHIFT = 16'h0003;
     localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
+    localparam logic [15:0] ADDRESS_ANT_MUTE = 16'h0005;
     localparam logic [15:0] ADDRESS_LATE = 16'h0008;
     localparam logic [15:0] ADDRESS_MISSING = 16'h0009;
     localparam logic [15:0] ADDRESS_DROP = 16'h000a;
@@ -94,6 +96,7 @@
     logic          layers_write;
     logic          band_write;
     logic          out_shift_write;
+    logic          ant_mute_write;
     logic          refused;
     logic [31:0]   register_value;
     logic          status_refused;
@@ -104,6 +107,7 @@
     logic          layers_clk;
     logic          band_clk;
     logic          out_shift_clk;
+    logic          ant_mute_clk;
 
     // reset handshake, register side
     bfw_sync u_core_request_sync (
@@ -280,6 +284,7 @@
     assign layers_write = register_write && access_address == ADDRESS_LAYERS && layers_valid;
     assign band_write = register_write && access_address == ADDRESS_BAND && band_valid;
     assign out_shift_write = register_write && access_address == ADDRESS_OUT_SHIFT;
+    assign ant_mute_write = register_write && access_address == ADDRESS_ANT_MUTE;
     assign refused = register_write
                   && ((access_address == ADDRESS_LAYERS && !layers_valid)
                       || (access_address == ADDRESS_BAND && !band_valid));
@@ -332,6 +337,21 @@
         end
     end
 
+    bfw_clock_gate u_ant_mute_gate (
+        .clk         (clk_core),
+        .enable      (ant_mute_write || core_reset),
+        .test_enable (scan_en),
+        .gated_clk   (ant_mute_clk)
+    );
+
+    always_ff @(posedge ant_mute_clk) begin
+        if (core_reset) begin
+            config_ant_mute <= '0;
+        end else begin
+            config_ant_mute <= access_data[N_ANT-1:0];
+        end
+    end
+
     // status
     always_ff @(posedge clk_core) begin
         if (core_reset) begin
@@ -395,6 +415,7 @@
             ADDRESS_BAND:      register_value = {11'd0, config_bundle_prb, 7'd0, config_num_prb};
             ADDRESS_OUT_SHIFT: register_value = {27'd0, config_out_shift};
             ADDRESS_STATUS:    register_value = {31'd0, status_refused};
+            ADDRESS_ANT_MUTE:  register_value = 32'(config_ant_mute);
             ADDRESS_LATE:      register_value = {16'd0, late_count};
             ADDRESS_MISSING:   register_value = {16'd0, missing_count};
             ADDRESS_DROP:      register_value = {16'd0, drop_count};

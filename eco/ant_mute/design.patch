--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "bfw",
   "files": [
-    "rtl/bfw_sync.sv",
-    "rtl/bfw_reset_sync.sv",
-    "rtl/bfw_clock_gate.sv",
-    "rtl/bfw_sram_256x128.sv",
-    "rtl/bfw_cdc_fifo.sv",
-    "rtl/bfw_ingress.sv",
-    "rtl/bfw_decompress.sv",
-    "rtl/bfw_beam_table.sv",
-    "rtl/bfw_expander.sv",
-    "rtl/bfw_bank_row.sv",
-    "rtl/bfw_weight_banks.sv",
-    "rtl/bfw_apply_ctrl.sv",
-    "rtl/bfw_mac_column.sv",
-    "rtl/bfw_regs.sv",
-    "rtl/bfw.sv"
+    "build/ant_mute/src/rtl/bfw_sync.sv",
+    "build/ant_mute/src/rtl/bfw_reset_sync.sv",
+    "build/ant_mute/src/rtl/bfw_clock_gate.sv",
+    "build/ant_mute/src/rtl/bfw_sram_256x128.sv",
+    "build/ant_mute/src/rtl/bfw_cdc_fifo.sv",
+    "build/ant_mute/src/rtl/bfw_ingress.sv",
+    "build/ant_mute/src/rtl/bfw_decompress.sv",
+    "build/ant_mute/src/rtl/bfw_beam_table.sv",
+    "build/ant_mute/src/rtl/bfw_expander.sv",
+    "build/ant_mute/src/rtl/bfw_bank_row.sv",
+    "build/ant_mute/src/rtl/bfw_weight_banks.sv",
+    "build/ant_mute/src/rtl/bfw_apply_ctrl.sv",
+    "build/ant_mute/src/rtl/bfw_mac_column.sv",
+    "build/ant_mute/src/rtl/bfw_regs.sv",
+    "build/ant_mute/src/rtl/bfw.sv"
   ],
   "inc": [],
   "clocks": [
@@ -59,27 +59,27 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/ant_mute/src/tests/cases"
     ],
     "seconds": 12,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=apply",
-      "+test=sections",
-      "+test=slots",
-      "+test=rewrite",
-      "+test=overlap",
-      "+test=rate",
-      "+test=registers",
-      "+test=reset_core",
-      "+test=reset_fh",
-      "+test=reset_reg",
-      "+test=reset_all"
+      "+test=workload +case_dir=build/ant_mute/src/tests/cases",
+      "+test=apply +case_dir=build/ant_mute/src/tests/cases",
+      "+test=sections +case_dir=build/ant_mute/src/tests/cases",
+      "+test=slots +case_dir=build/ant_mute/src/tests/cases",
+      "+test=rewrite +case_dir=build/ant_mute/src/tests/cases",
+      "+test=overlap +case_dir=build/ant_mute/src/tests/cases",
+      "+test=rate +case_dir=build/ant_mute/src/tests/cases",
+      "+test=registers +case_dir=build/ant_mute/src/tests/cases",
+      "+test=reset_core +case_dir=build/ant_mute/src/tests/cases",
+      "+test=reset_fh +case_dir=build/ant_mute/src/tests/cases",
+      "+test=reset_reg +case_dir=build/ant_mute/src/tests/cases",
+      "+test=reset_all +case_dir=build/ant_mute/src/tests/cases"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/bfw_model.py",
+  "model": "build/ant_mute/src/model/bfw_model.py",
   "macros": [
     "fakeram_256x128"
   ],

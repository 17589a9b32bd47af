--- a/rtl/files.f
+++ b/rtl/files.f
@@ -1,15 +1,15 @@
-rtl/ancd_reset_sync.sv
-rtl/ancd_clock_gate.sv
-rtl/ancd_sram_2p_256x32.sv
-rtl/ancd_sram_1p_256x64.sv
-rtl/ancd_sram_1p_64x64.sv
-rtl/ancd_reciprocal.sv
-rtl/ancd_log.sv
-rtl/ancd_lane.sv
-rtl/ancd_identifier.sv
-rtl/ancd_band_stats.sv
-rtl/ancd_evaluator.sv
-rtl/ancd_scheduler.sv
-rtl/ancd_bus_if.sv
-rtl/ancd_config.sv
-rtl/ancd.sv
+build/eco/src/rtl/ancd_reset_sync.sv
+build/eco/src/rtl/ancd_clock_gate.sv
+build/eco/src/rtl/ancd_sram_2p_256x32.sv
+build/eco/src/rtl/ancd_sram_1p_256x64.sv
+build/eco/src/rtl/ancd_sram_1p_64x64.sv
+build/eco/src/rtl/ancd_reciprocal.sv
+build/eco/src/rtl/ancd_log.sv
+build/eco/src/rtl/ancd_lane.sv
+build/eco/src/rtl/ancd_identifier.sv
+build/eco/src/rtl/ancd_band_stats.sv
+build/eco/src/rtl/ancd_evaluator.sv
+build/eco/src/rtl/ancd_scheduler.sv
+build/eco/src/rtl/ancd_bus_if.sv
+build/eco/src/rtl/ancd_config.sv
+build/eco/src/rtl/ancd.sv
--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "ancd",
   "files": [
-    "rtl/ancd_reset_sync.sv",
-    "rtl/ancd_clock_gate.sv",
-    "rtl/ancd_sram_2p_256x32.sv",
-    "rtl/ancd_sram_1p_256x64.sv",
-    "rtl/ancd_sram_1p_64x64.sv",
-    "rtl/ancd_reciprocal.sv",
-    "rtl/ancd_log.sv",
-    "rtl/ancd_lane.sv",
-    "rtl/ancd_identifier.sv",
-    "rtl/ancd_band_stats.sv",
-    "rtl/ancd_evaluator.sv",
-    "rtl/ancd_scheduler.sv",
-    "rtl/ancd_bus_if.sv",
-    "rtl/ancd_config.sv",
-    "rtl/ancd.sv"
+    "build/eco/src/rtl/ancd_reset_sync.sv",
+    "build/eco/src/rtl/ancd_clock_gate.sv",
+    "build/eco/src/rtl/ancd_sram_2p_256x32.sv",
+    "build/eco/src/rtl/ancd_sram_1p_256x64.sv",
+    "build/eco/src/rtl/ancd_sram_1p_64x64.sv",
+    "build/eco/src/rtl/ancd_reciprocal.sv",
+    "build/eco/src/rtl/ancd_log.sv",
+    "build/eco/src/rtl/ancd_lane.sv",
+    "build/eco/src/rtl/ancd_identifier.sv",
+    "build/eco/src/rtl/ancd_band_stats.sv",
+    "build/eco/src/rtl/ancd_evaluator.sv",
+    "build/eco/src/rtl/ancd_scheduler.sv",
+    "build/eco/src/rtl/ancd_bus_if.sv",
+    "build/eco/src/rtl/ancd_config.sv",
+    "build/eco/src/rtl/ancd.sv"
   ],
   "inc": [],
   "clocks": [
@@ -33,11 +33,11 @@
   "bench": {
     "top": "ancd_tb",
     "files": [
-      "tb/ancd_tb.sv"
+      "build/eco/src/tb/ancd_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "plusargs": [
       "+test=workload",

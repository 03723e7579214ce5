diff --git a/design.json b/design.json
index 5989b7f..3864e18 100644
--- a/design.json
+++ b/design.json
@@ -1,23 +1,23 @@
 {
   "top": "ime",
   "files": [
-    "rtl/sram_128x64.v",
-    "rtl/sram_64x256.v",
-    "rtl/sram_256x64.v",
-    "rtl/clock_gate.v",
-    "rtl/reset_sync.v",
-    "rtl/cost_column.v",
-    "rtl/cost_array.v",
-    "rtl/cost_select.v",
-    "rtl/window_buffer.v",
-    "rtl/current_buffer.v",
-    "rtl/divider.v",
-    "rtl/stats_estimator.v",
-    "rtl/search_control.v",
-    "rtl/result_queue.v",
-    "rtl/crossing_slice.v",
-    "rtl/axi_regs.v",
-    "rtl/ime.v"
+    "build/eco1/rtl/sram_128x64.v",
+    "build/eco1/rtl/sram_64x256.v",
+    "build/eco1/rtl/sram_256x64.v",
+    "build/eco1/rtl/clock_gate.v",
+    "build/eco1/rtl/reset_sync.v",
+    "build/eco1/rtl/cost_column.v",
+    "build/eco1/rtl/cost_array.v",
+    "build/eco1/rtl/cost_select.v",
+    "build/eco1/rtl/window_buffer.v",
+    "build/eco1/rtl/current_buffer.v",
+    "build/eco1/rtl/divider.v",
+    "build/eco1/rtl/stats_estimator.v",
+    "build/eco1/rtl/search_control.v",
+    "build/eco1/rtl/result_queue.v",
+    "build/eco1/rtl/crossing_slice.v",
+    "build/eco1/rtl/axi_regs.v",
+    "build/eco1/rtl/ime.v"
   ],
   "inc": [],
   "clocks": [
@@ -42,31 +42,31 @@
   "bench": {
     "top": "ime_tb",
     "files": [
-      "tb/ime_tb.sv"
+      "build/eco1/tb/ime_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=backpressure",
-      "+test=two_rows",
-      "+test=core_reset",
-      "+test=axi_reset",
-      "+test=registers",
-      "+test=lambda",
-      "+test=fade",
-      "+test=pan_fade",
-      "+test=gain_clamp",
-      "+test=long_row",
-      "+test=vectors"
+      "+test=workload +cases=build/eco1/tests/cases",
+      "+test=backpressure +cases=build/eco1/tests/cases",
+      "+test=two_rows +cases=build/eco1/tests/cases",
+      "+test=core_reset +cases=build/eco1/tests/cases",
+      "+test=axi_reset +cases=build/eco1/tests/cases",
+      "+test=registers +cases=build/eco1/tests/cases",
+      "+test=lambda +cases=build/eco1/tests/cases",
+      "+test=fade +cases=build/eco1/tests/cases",
+      "+test=pan_fade +cases=build/eco1/tests/cases",
+      "+test=gain_clamp +cases=build/eco1/tests/cases",
+      "+test=long_row +cases=build/eco1/tests/cases",
+      "+test=vectors +cases=build/eco1/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/ime_model.py",
+  "model": "build/eco1/model/ime_model.py",
   "macros": [
     "fakeram7_128x64",
     "fakeram7_64x256",
diff --git a/model/ime_model.py b/model/ime_model.py
index fa67c9e..805c6cc 100644
--- a/model/ime_model.py
+++ b/model/ime_model.py
@@ -29,6 +29,11 @@ def golomb_bits(v):
     return 2 * np.floor(np.log2(k + 1)).astype(np.int64) + 1
 
 
+def on_edge(vector):
+    dx, dy = vector
+    return int(dx in (-32, 31) or dy in (-16, 15))
+
+
 def block_stats(block):
     dc = int(block.astype(np.int64).sum())
     mean = (dc + 128) >> 8
@@ -89,6 +94,7 @@ class Result:
             dx, dy = self.plain_vector[ref]
             plain = head | ((2 * ref) << 61) | (self.compensated[ref] << 52)
             plain |= (self.plain_cost[ref] << 32) | ((dx & 0x3F) << 26) | ((dy & 0x1F) << 21)
+            plain |= (on_edge(self.plain_vector[ref]) << 20) | (on_edge(self.comp_vector[ref]) << 19)
             dx, dy = self.comp_vector[ref]
             comp = head | ((2 * ref + 1) << 61) | ((self.offset[ref] & 0x1FF) << 44)
             comp |= (self.gain[ref] << 36) | (self.comp_cost[ref] << 16)

diff -ru a/rtl/result_queue.v b/rtl/result_queue.v
--- a/rtl/result_queue.v
+++ b/rtl/result_queue.v
@@ -31,6 +31,17 @@
     localparam BEAT_BITS   = 59;
 
     // ------------------------------------------------------------------
+    // Range edge flags
+    // ------------------------------------------------------------------
+
+    wire plain_dx_edge = (result_plain_dx == 6'b100000) | (result_plain_dx == 6'b011111);
+    wire plain_dy_edge = (result_plain_dy == 5'b10000) | (result_plain_dy == 5'b01111);
+    wire comp_dx_edge  = (result_comp_dx == 6'b100000) | (result_comp_dx == 6'b011111);
+    wire comp_dy_edge  = (result_comp_dy == 5'b10000) | (result_comp_dy == 5'b01111);
+    wire plain_edge    = plain_dx_edge | plain_dy_edge;
+    wire comp_edge     = comp_dx_edge | comp_dy_edge;
+
+    // ------------------------------------------------------------------
     // Beat packing
     // ------------------------------------------------------------------
 
@@ -43,7 +54,9 @@
         result_plain_cost,
         result_plain_dx,
         result_plain_dy,
-        16'b0
+        plain_edge,
+        comp_edge,
+        14'b0
     };
 
     wire [BEAT_BITS-1:0] comp_beat = {

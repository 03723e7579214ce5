diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -6,6 +6,7 @@
     "build/eco1/rtl/sram_256x64.v",
     "build/eco1/rtl/clock_gate.v",
     "build/eco1/rtl/reset_sync.v",
+    "build/eco1/rtl/reset_crossing.v",
     "build/eco1/rtl/cost_column.v",
     "build/eco1/rtl/cost_array.v",
     "build/eco1/rtl/cost_select.v",
diff -ruN a/rtl/axi_regs.v b/rtl/axi_regs.v
--- a/rtl/axi_regs.v
+++ b/rtl/axi_regs.v
@@ -137,8 +137,7 @@
     wire       row_frame_start = s_axi_wdata[16] & s_axi_wstrb[2];
     wire       row_length_good = (row_length != 9'd0) & (row_length <= 9'd256);
     wire       taken           = (cmd_take != take_copy);
-    wire       buffer_free     = ~command_valid | taken;
-    wire       row_accept      = row_length_good & buffer_free & ~core_in_reset;
+    wire       row_accept      = row_length_good & ~command_valid & ~core_in_reset;
 
     reg [1:0] write_status;
 
diff -ruN a/rtl/ime.v b/rtl/ime.v
--- a/rtl/ime.v
+++ b/rtl/ime.v
@@ -99,6 +99,25 @@
     assign reset     = ~core_reset_n;
     assign axi_reset = ~axi_reset_n;
 
+    // Each domain takes the other's reset through two stages of its own
+    // clock. Both resets assert asynchronously, and the registers that
+    // sample the other domain's reset as data must all see it assert at
+    // the same edge.
+    wire core_reset_axi;
+    wire axi_reset_core;
+
+    reset_crossing u_core_reset_crossing (
+        .clk         (axi_clk),
+        .other_reset (reset),
+        .reset_seen  (core_reset_axi)
+    );
+
+    reset_crossing u_axi_reset_crossing (
+        .clk         (clk),
+        .other_reset (axi_reset),
+        .reset_seen  (axi_reset_core)
+    );
+
     // Port copies of the synchronizers, one set for each side, gate the
     // readies and valids at the pins. The main pair drives wide reset
     // trees, which left too little of the output budget for the gate.
@@ -207,7 +226,7 @@
         .s_axi_rresp     (s_axi_rresp),
         .s_axi_rvalid    (axi_rvalid),
         .s_axi_rready    (s_axi_rready),
-        .core_in_reset   (reset),
+        .core_in_reset   (core_reset_axi),
         .row_active      (row_active),
         .mb_index        (mb_index),
         .mb_count        (mb_count),
@@ -294,7 +313,7 @@
     ) u_search_control (
         .clk                (clk),
         .reset              (reset),
-        .axi_reset          (axi_reset),
+        .axi_reset          (axi_reset_core),
         .cmd_valid          (cmd_valid),
         .cmd_length         (cmd_length),
         .cmd_frame_start    (cmd_frame_start),
diff -ruN a/rtl/reset_crossing.v b/rtl/reset_crossing.v
--- a/rtl/reset_crossing.v
+++ b/rtl/reset_crossing.v
@@ -0,0 +1,22 @@
+// ----------------------------------------------------------------------
+// reset_crossing.v
+// Other domain's reset, taken at this domain's edges
+// ----------------------------------------------------------------------
+
+module reset_crossing (
+    input  wire clk,
+    input  wire other_reset,
+    output wire reset_seen
+);
+
+    reg first_stage;
+    reg second_stage;
+
+    always @(posedge clk) begin
+        first_stage  <= other_reset;
+        second_stage <= first_stage;
+    end
+
+    assign reset_seen = second_stage;
+
+endmodule

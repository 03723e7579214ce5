diff -ru a/rtl/axi_regs.v b/rtl/axi_regs.v
--- a/rtl/axi_regs.v
+++ b/rtl/axi_regs.v
@@ -33,6 +33,8 @@
     input  wire         row_active,
     input  wire [7:0]   mb_index,
     input  wire [31:0]  mb_count,
+    input  wire         stall_frame,
+    input  wire         stall_previous,
 
     // Search parameters
     output wire [7:0]   lambda,
@@ -74,7 +76,7 @@
     localparam [8:0] WORD_OFFSET_SEED1 = 9'd8;
     localparam [8:0] WORD_MB_COUNT     = 9'd9;
 
-    localparam [31:0] ID_VALUE = 32'h494D_4501;
+    localparam [31:0] ID_VALUE = 32'h494D_4502;
 
     // ------------------------------------------------------------------
     // State
@@ -251,7 +253,8 @@
         case (read_word)
             WORD_ID:           register_value = ID_VALUE;
             WORD_CONFIG:       register_value = COLUMNS;
-            WORD_STATUS:       register_value = {16'd0, mb_index, 5'd0, core_in_reset, command_valid, row_active};
+            WORD_STATUS:       register_value = {16'd0, mb_index, 3'd0, stall_previous, stall_frame,
+                                                 core_in_reset, command_valid, row_active};
             WORD_LAMBDA:       register_value = {24'd0, lambda_value};
             WORD_GAIN_SEED0:   register_value = {24'd0, gain_seed0_value};
             WORD_OFFSET_SEED0: register_value = {23'd0, offset_seed0_value};
diff -ru a/rtl/ime.v b/rtl/ime.v
--- a/rtl/ime.v
+++ b/rtl/ime.v
@@ -162,6 +162,8 @@
     wire        row_active;
     wire [7:0]  mb_index;
     wire [31:0] mb_count;
+    wire        stall_frame;
+    wire        stall_previous;
     wire [7:0]  lambda;
     wire [7:0]  gain_seed_0;
     wire [8:0]  offset_seed_0;
@@ -209,6 +211,8 @@
         .row_active      (row_active),
         .mb_index        (mb_index),
         .mb_count        (mb_count),
+        .stall_frame     (stall_frame),
+        .stall_previous  (stall_previous),
         .lambda          (lambda),
         .gain_seed0      (gain_seed_0),
         .offset_seed0    (offset_seed_0),
@@ -339,7 +343,9 @@
         .mb_index           (mb_index),
         .mb_count           (mb_count),
         .lambda             (lambda),
-        .lambda_shadow      (lambda_shadow)
+        .lambda_shadow      (lambda_shadow),
+        .stall_frame        (stall_frame),
+        .stall_previous     (stall_previous)
     );
 
     // ------------------------------------------------------------------
diff -ru a/rtl/search_control.v b/rtl/search_control.v
--- a/rtl/search_control.v
+++ b/rtl/search_control.v
@@ -71,7 +71,11 @@
     output reg  [7:0]  mb_index,
     output reg  [31:0] mb_count,
     input  wire [7:0]  lambda,
-    output reg  [7:0]  lambda_shadow
+    output reg  [7:0]  lambda_shadow,
+
+    // Result stall flags
+    output reg         stall_frame,
+    output reg         stall_previous
 );
 
     localparam integer GROUPS     = 64 / COLUMNS;
@@ -311,6 +315,28 @@
                 & (stripes_ready >= stripes_needed);
     assign reserve = swap;
 
+    // ------------------------------------------------------------------
+    // Result stall flags
+    // ------------------------------------------------------------------
+
+    // The next macroblock could start but the result queue cannot take
+    // its four beats. A take needs an idle row, so the set term and a
+    // frame-start take never meet.
+    wire stall_set = row_active & ~aborting & compensate_done & ~can_reserve
+                   & (stripes_ready >= stripes_needed);
+
+    always @(posedge clk) begin
+        if (reset) begin
+            stall_frame    <= 1'b0;
+            stall_previous <= 1'b0;
+        end else if (seed_start) begin
+            stall_frame    <= 1'b0;
+            stall_previous <= stall_frame | stall_set;
+        end else if (stall_set) begin
+            stall_frame    <= 1'b1;
+        end
+    end
+
     always @(posedge clk) begin
         if (reset | take) begin
             mb_next        <= 9'd0;

diff --git a/design.json b/design.json
index a82bdbd..37a1eff 100644
--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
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
-    "rtl/crossing_entry.v",
-    "rtl/stream_port.v",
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
+    "build/eco1/rtl/crossing_entry.v",
+    "build/eco1/rtl/stream_port.v",
+    "build/eco1/rtl/axi_regs.v",
+    "build/eco1/rtl/ime.v"
   ],
   "inc": [],
   "clocks": [
@@ -44,31 +44,31 @@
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
diff --git a/model/make_cases.py b/model/make_cases.py
index eae348b..69f7f32 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -404,7 +404,10 @@ def case_range_edges(rng):
     case.winners = []
     for pairs in EDGE_ROWS:
         picture, refs, cur = edge_row(rng, pairs, lambda_value=2)
-        case.add_row(picture, refs, cur, 0, True, lambda_value=2, seeds=EDGE_SEEDS, program=not case.rows)
+
+        # The testbench resets the core during a stall of the second row and runs it again
+        case.add_row(picture, refs, cur, 0, True, lambda_value=2, seeds=EDGE_SEEDS, program=not case.rows,
+                     core_reset_before=bool(case.rows))
         case.winners.append([[pair, pair[::-1]] for pair in pairs])
     return case
 
diff --git a/tb/ime_tb.sv b/tb/ime_tb.sv
index 94e521b..b30a07f 100644
--- a/tb/ime_tb.sv
+++ b/tb/ime_tb.sv
@@ -37,6 +37,8 @@ module ime_tb;
     localparam logic [12:0] ADDR_REF_STATS    = 13'h800;
     localparam logic [12:0] ADDR_MATCH_STATS  = 13'h1000;
 
+    localparam logic [31:0] IDENTIFIER        = 32'h494D4502;
+
     localparam logic [1:0] OKAY   = 2'b00;
     localparam logic [1:0] SLVERR = 2'b10;
     localparam logic [1:0] DECERR = 2'b11;
@@ -342,6 +344,10 @@ module ime_tb;
     longint result_taken_edge [0:1023];
     bit  strict_row_order;
 
+    // STATUS bits 4 and 3 as the runs so far make them certain
+    logic [1:0] stall_flags = 2'b00;
+    int  mb_bound;
+
     // Crossing traffic
     int  nbr_gap, nbr_out_stall;
     bit  nbr_enable, nbr_out_hold;
@@ -774,6 +780,7 @@ module ime_tb;
     task automatic core_reset_assert();
         @(negedge clk);
         rst_n = 1'b0;
+        stall_flags = 2'b00;
     endtask
 
     task automatic core_reset_release();
@@ -818,6 +825,15 @@ module ime_tb;
         end
     endtask
 
+    task automatic wait_search(input int index);
+        logic [31:0] status;
+        int waited = 0;
+        do begin
+            read_register(ADDR_STATUS, status);
+            if (++waited > 4000) abort($sformatf("STATUS never showed macroblock %0d in search", index));
+        end while (status[15:8] != index);
+    endtask
+
     task automatic wait_status_idle();
         logic [31:0] status;
         int waited = 0;
@@ -846,7 +862,7 @@ module ime_tb;
         wait_status_idle();
         check_statistics();
         read_expect(ADDR_MB_COUNT, params[1]);
-        read_expect(ADDR_STATUS, 32'd0, OKAY, 32'h7);
+        read_expect(ADDR_STATUS, {27'd0, stall_flags, 3'd0}, OKAY, 32'h1F);
     endtask
 
     // Rows of a case back to back, the second command waiting in the buffer
@@ -857,6 +873,81 @@ module ime_tb;
         end
     endtask
 
+    // ------------------------------------------------------------------
+    // Result stall flags
+    // ------------------------------------------------------------------
+
+    task automatic check_stall_flags(input string when, input bit at_once = 0);
+        logic [31:0] status;
+        logic [1:0] response;
+        axi_read(ADDR_STATUS, status, response, at_once, at_once);
+        if (response !== OKAY) begin
+            fail($sformatf("STATUS read %s answered %0d", when, response));
+        end else if (status[4:3] !== stall_flags) begin
+            fail($sformatf("stall flags %b %s, expected %b", status[4:3], when, stall_flags));
+        end else begin
+            $display("stall flags %b %s, cycle %0d", status[4:3], when, cycle);
+        end
+    endtask
+
+    task automatic stop_results(input int index);
+        result_stop = index;
+        wait_results(index);
+    endtask
+
+    task automatic wait_result_valid();
+        int waited = 0;
+        wait_cycles(4);
+        while (!res_valid) begin
+            @(posedge clk);
+            if (++waited > WAIT_LIMIT) abort($sformatf("result beat %0d never reached the stopped sink", result_next));
+        end
+    endtask
+
+    // The stopped sink holds at least two beats of a group, so the next
+    // macroblock's four fill the queue and the one after it must wait.
+    // Both happen within two macroblocks at the bound.
+    task automatic wait_for_stall();
+        cycle_limit += 2 * mb_bound;
+        wait_cycles(2 * mb_bound);
+        if (!res_valid) fail("no result beat waiting at the stopped sink");
+        stall_flags[0] = 1'b1;
+    endtask
+
+    // The read is taken at the edge that ends the cycle in which rst_n
+    // falls, which is also the edge that clears the flags, so it must
+    // still return them.
+    task automatic core_reset_under_read();
+        logic [31:0] status;
+        logic [1:0] response;
+        logic [1:0] held = stall_flags;
+        axi_edge();
+        fork
+            axi_read(ADDR_STATUS, status, response, 1, 1);
+            begin
+                @(posedge clk);
+                core_reset_assert();
+            end
+        join
+        if (response !== OKAY || status[4:3] !== held) begin
+            fail($sformatf("STATUS read at the core reset edge gave flags %b, answer %0d, expected %b",
+                           status[4:3], response, held));
+        end
+    endtask
+
+    // Returns at the axi_clk edge after which a read is taken in the first
+    // cycle out of the reset
+    task automatic axi_reset_pulse();
+        @(negedge clk);
+        s_axi_aresetn = 1'b0;
+        sources_blocked = 1;
+        wait_cycles(9);
+        @(negedge clk);
+        s_axi_aresetn = 1'b1;
+        axi_edge();
+        axi_edge();
+    endtask
+
     // ------------------------------------------------------------------
     // Set-up
     // ------------------------------------------------------------------
@@ -920,6 +1011,7 @@ module ime_tb;
         read_register(ADDR_CONFIG, config_word);
         columns = int'(config_word[7:0]);
         if (columns != 16 && columns != 8) abort($sformatf("CONFIG gives %0d columns", columns));
+        mb_bound = 65536 / columns + 200;
         load_case();
     endtask
 
@@ -1012,7 +1104,11 @@ module ime_tb;
         wait_results(6);
         wait_cycles(12000);
         if (!res_valid) fail("no result waiting after a long sink stop");
+        stall_flags[0] = 1'b1;
+        check_stall_flags("after a long sink stop");
         result_stop = 1 << 30;
+
+        // Row 1 is no frame start and keeps bit 3
         finish_case();
         if (crossing_count < 1000) fail($sformatf("only %0d crossing beats", crossing_count));
     endtask
@@ -1057,7 +1153,52 @@ module ime_tb;
         cycle_limit = cycle + CYCLE_LIMIT + CYCLES_PER_MB * result_limit / 4;
         core_reset_release();
         wait_cycles(4);
-        test_plain_case();
+        test_range_edges();
+    endtask
+
+    // Both rows start a frame, and the second command waits in the buffer
+    // while the first row runs. Each row stalls, and an AXI reset and then a
+    // core reset end the second, which then runs again.
+    task automatic test_range_edges();
+        int second = row_result_base(1);
+        nbr_enable = 1;
+        nbr_gap = 50;
+        nbr_out_stall = 20;
+        run_rows();
+
+        // Stall in the first frame
+        stop_results(6);
+        wait_for_stall();
+        check_stall_flags("after a stall in the first frame");
+        result_stop = 1 << 30;
+
+        // Second frame, before and after its own stall
+        stop_results(second);
+        wait_result_valid();
+        stall_flags = {stall_flags[0], 1'b0};
+        check_stall_flags("during the frame after a stall");
+        wait_for_stall();
+        check_stall_flags("after a stall in the second frame");
+
+        // AXI reset alone while the engine waits, which ends the row
+        axi_reset_pulse();
+        check_stall_flags("in the first cycle after the AXI reset", 1);
+
+        // Core reset with the queue full, then the second row again on its own registers
+        core_reset_under_read();
+        wait_cycles(6);
+        read_expect(ADDR_STATUS, 32'h4, OKAY, 32'h1F);
+        result_stop = 1 << 30;
+        restart_sources(1);
+        result_next = second;
+        rows_commanded = 1;
+        core_reset_release();
+        @(posedge clk);
+        @(posedge clk);
+        check_stall_flags("in the first cycle after the core reset", 1);
+        program_row(1);
+        command_row(1);
+        finish_case();
     endtask
 
     task automatic test_pan_fade();
@@ -1110,16 +1251,21 @@ module ime_tb;
         read_expect(ADDR_GAIN_SEED1, 32'd64);
         read_expect(ADDR_OFFSET_SEED0, 32'd0);
 
-        // AXI reset during the search of macroblock cut, with a command waiting that it must clear
+        // AXI reset during the search of macroblock cut, with a command waiting
+        // that it must clear. The sink holds the beats of the macroblock before,
+        // so the queue is full when the row ends, and the aborting row must not
+        // set bit 3.
         command_row(0);
         wait_cycles(50);
         write_expect(ADDR_ROW_CMD, row_command(1));
-        wait_results(4 * cut + 1);
+        stop_results(4 * cut - 4);
+        wait_search(cut);
+        wait_cycles(1000);
         @(negedge clk);
         s_axi_aresetn = 1'b0;
         sources_blocked = 1;
-        wait_results(4 * cut + 4);
-        wait_cycles(200);
+        cycle_limit += 2 * mb_bound;
+        wait_cycles(2 * mb_bound);
         if (ref_ready || cur_ready) fail("ref_ready or cur_ready high after the row was cut");
         @(negedge clk);
         s_axi_aresetn = 1'b1;
@@ -1127,10 +1273,29 @@ module ime_tb;
         axi_edge();
         axi_read(ADDR_LAMBDA, data, response, 1, 1);
         if (response !== OKAY || data !== 32'd4) fail($sformatf("LAMBDA %08h after the AXI reset", data));
-        read_expect(ADDR_STATUS, 32'd0, OKAY, 32'h3);
+        check_stall_flags("after a row cut with the queue full");
+        result_stop = 1 << 30;
+        wait_results(4 * cut + 4);
+        wait_cycles(200);
+        read_expect(ADDR_STATUS, 32'd0, OKAY, 32'h1F);
         wait_cycles(100);
         restart_sources(1);
+
+        // Row 1 starts the next frame and stalls
+        result_stop = row_result_base(1);
         command_row(1);
+        wait_result_valid();
+        wait_for_stall();
+        check_stall_flags("after a stall in the second frame");
+        result_stop = 1 << 30;
+
+        // AXI reset alone during the search of the last macroblock, which
+        // starts once four beats have left
+        wait_results(row_result_base(1) + 8);
+        wait_cycles(1000);
+        axi_reset_pulse();
+        check_stall_flags("in the first cycle after the AXI reset", 1);
+        read_expect(ADDR_LAMBDA, 32'd4);
         finish_case();
     endtask
 
@@ -1158,7 +1323,7 @@ module ime_tb;
         wait_cycles(6);
 
         // Register side during the reset
-        read_expect(ADDR_STATUS, 32'h4, OKAY, 32'h7);
+        read_expect(ADDR_STATUS, 32'h4, OKAY, 32'h1F);
         read_expect(ADDR_REF_STATS, 32'd0, SLVERR);
         write_expect(ADDR_ROW_CMD, row_command(1), SLVERR);
         read_expect(ADDR_MB_COUNT, 32'd0);
@@ -1196,7 +1361,7 @@ module ime_tb;
         logic [12:0] unmapped [5] = '{13'h028, 13'h100, 13'h7FC, 13'h1800, 13'h1FFC};
 
         // Reset values
-        read_expect(ADDR_ID, 32'h494D4501);
+        read_expect(ADDR_ID, IDENTIFIER);
         read_expect(ADDR_CONFIG, 32'(columns));
         read_expect(ADDR_STATUS, 32'd0);
         read_expect(ADDR_ROW_CMD, 32'd0);
@@ -1270,7 +1435,7 @@ module ime_tb;
         write_expect(ADDR_REF_STATS, 32'h5, SLVERR);
         write_expect(ADDR_REF_STATS + 13'h7FC, 32'h5, SLVERR);
         write_expect(ADDR_MATCH_STATS + 13'h10, 32'h5, SLVERR);
-        read_expect(ADDR_ID, 32'h494D4501);
+        read_expect(ADDR_ID, IDENTIFIER);
         read_expect(ADDR_CONFIG, 32'(columns));
         read_expect(ADDR_MB_COUNT, 32'd0);
         write_expect(ADDR_ROW_CMD, 32'h0001_0000, SLVERR);
@@ -1286,9 +1451,9 @@ module ime_tb;
         read_expect(ADDR_STATUS, 32'h3, OKAY, 32'h7);
         write_expect(ADDR_ROW_CMD, row_command(1), SLVERR);
         wait_results(5);
-        read_expect(ADDR_STATUS, 32'h0000_0103, OKAY, 32'h0000_FF07);
+        read_expect(ADDR_STATUS, 32'h0000_0103, OKAY, 32'h0000_FF1F);
         wait_results(9);
-        read_expect(ADDR_STATUS, 32'h0000_0001, OKAY, 32'h0000_FF07);
+        read_expect(ADDR_STATUS, 32'h0000_0001, OKAY, 32'h0000_FF1F);
         finish_case();
 
         // Back-to-back statistics reads with a core reset landing at different points
@@ -1313,7 +1478,7 @@ module ime_tb;
         // Statistics across a core reset
         core_reset_assert();
         wait_cycles(4);
-        read_expect(ADDR_STATUS, 32'h4, OKAY, 32'h7);
+        read_expect(ADDR_STATUS, 32'h4, OKAY, 32'h1F);
         read_expect(ADDR_REF_STATS, 32'd0, SLVERR);
         read_expect(ADDR_MATCH_STATS + 13'd4, 32'd0, SLVERR);
         read_expect(ADDR_MB_COUNT, 32'd0);
@@ -1347,7 +1512,7 @@ module ime_tb;
             // Macroblock index above 127 in STATUS, during the search of reference 1
             if (row == 0) begin
                 wait_results(4 * 200 + 1);
-                read_expect(ADDR_STATUS, 32'h0000_C801, OKAY, 32'h0000_FF07);
+                read_expect(ADDR_STATUS, 32'h0000_C801, OKAY, 32'h0000_FF1F);
                 wait_results(4 * last_mb);
                 wait_cycles(400);
                 cur_hold_release = 1;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 7eb8287..05c5121 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -10,36 +10,39 @@ model, with fixed seeds, and must not be edited by hand. The pictures are
 synthetic (gradients, texture, shapes, a moving object, pans and fades). The
 cases are listed below.
 
-==============  ===========================================================
-Case            Contents
-==============  ===========================================================
-``workload``    A frame-start row of six macroblocks and a following row of
-                three. It also serves the backpressure run.
-``two_rows``    Two rows of one frame with different texture, so that stale
-                reference statistics change macroblocks 0 to 2 of the
-                second row.
-``fade``        Fade to black with gain seeds of 0 and flat current blocks,
-                including a perfectly flat grid block of reference 0.
-``pan_fade``    A 16-pixel pan with fades of 0.75 and 0.85. Flat grid blocks
-                sit beside textured matches, and the running gain must stay
-                within 6 of the true gain from macroblock 2 on.
-``gain_clamp``  A flat dark grid region under a textured current block, so
-                the block gain reaches its clamp and the offset changes when
-                it is taken before the clamp.
-``lambda``      ``LAMBDA`` rises from 2 to 60 during the search of
-                macroblock 1.
-``axi_reset``   An AXI reset during macroblock 2 of a five-macroblock row,
-                then a frame-start row of three on the reset values.
-``core_reset``  A core reset during macroblock 1, then a row of three that
-                continues from the reset state (gain 64, offset 0).
-``registers``   Rows of two and one macroblocks behind the register checks.
-``long_row``    A frame-start row of 240 macroblocks, the width of a 4K
-                picture, then rows of one and two. Statistics entries from
-                128 on are written and read back, and the long row gives
-                the port figures of a sustained row.
-``vectors``     A different motion for every macroblock and reference, so
-                that winners of both kinds fall in every column and group.
-==============  ===========================================================
+================  ===========================================================
+Case              Contents
+================  ===========================================================
+``workload``      A frame-start row of six macroblocks and a following row of
+                  three. It also serves the backpressure run.
+``two_rows``      Two rows of one frame with different texture, so that stale
+                  reference statistics change macroblocks 0 to 2 of the
+                  second row.
+``fade``          Fade to black with gain seeds of 0 and flat current blocks,
+                  including a perfectly flat grid block of reference 0.
+``pan_fade``      A 16-pixel pan with fades of 0.75 and 0.85. Flat grid blocks
+                  sit beside textured matches, and the running gain must stay
+                  within 6 of the true gain from macroblock 2 on.
+``gain_clamp``    A flat dark grid region under a textured current block, so
+                  the block gain reaches its clamp and the offset changes when
+                  it is taken before the clamp.
+``lambda``        ``LAMBDA`` rises from 2 to 60 during the search of
+                  macroblock 1.
+``axi_reset``     An AXI reset during macroblock 2 of a five-macroblock row,
+                  then a frame-start row of three on the reset values.
+``core_reset``    A core reset during macroblock 1, then a row of three that
+                  continues from the reset state (gain 64, offset 0).
+``registers``     Rows of two and one macroblocks behind the register checks.
+``long_row``      A frame-start row of 240 macroblocks, the width of a 4K
+                  picture, then rows of one and two. Statistics entries from
+                  128 on are written and read back, and the long row gives
+                  the port figures of a sustained row.
+``vectors``       A different motion for every macroblock and reference, so
+                  that winners of both kinds fall in every column and group.
+``range_edges``   Two frame-start rows of 15 and 4 macroblocks whose best
+                  vectors lie on, beside and inside the edges of the search
+                  range. A core reset comes before the second row.
+================  ===========================================================
 
 2 Files
 =======

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "ime",
   "files": [
-    "build/eco1/rtl/sram_128x64.v",
-    "build/eco1/rtl/sram_64x256.v",
-    "build/eco1/rtl/sram_256x64.v",
-    "build/eco1/rtl/clock_gate.v",
-    "build/eco1/rtl/reset_sync.v",
-    "build/eco1/rtl/reset_crossing.v",
-    "build/eco1/rtl/cost_column.v",
-    "build/eco1/rtl/cost_array.v",
-    "build/eco1/rtl/cost_select.v",
-    "build/eco1/rtl/window_buffer.v",
-    "build/eco1/rtl/current_buffer.v",
-    "build/eco1/rtl/divider.v",
-    "build/eco1/rtl/stats_estimator.v",
-    "build/eco1/rtl/search_control.v",
-    "build/eco1/rtl/result_queue.v",
-    "build/eco1/rtl/crossing_slice.v",
-    "build/eco1/rtl/crossing_entry.v",
-    "build/eco1/rtl/stream_port.v",
-    "build/eco1/rtl/axi_regs.v",
-    "build/eco1/rtl/ime.v"
+    "build/sources/rtl/sram_128x64.v",
+    "build/sources/rtl/sram_64x256.v",
+    "build/sources/rtl/sram_256x64.v",
+    "build/sources/rtl/clock_gate.v",
+    "build/sources/rtl/reset_sync.v",
+    "build/sources/rtl/reset_crossing.v",
+    "build/sources/rtl/cost_column.v",
+    "build/sources/rtl/cost_array.v",
+    "build/sources/rtl/cost_select.v",
+    "build/sources/rtl/window_buffer.v",
+    "build/sources/rtl/current_buffer.v",
+    "build/sources/rtl/divider.v",
+    "build/sources/rtl/stats_estimator.v",
+    "build/sources/rtl/search_control.v",
+    "build/sources/rtl/result_queue.v",
+    "build/sources/rtl/crossing_slice.v",
+    "build/sources/rtl/crossing_entry.v",
+    "build/sources/rtl/stream_port.v",
+    "build/sources/rtl/axi_regs.v",
+    "build/sources/rtl/ime.v"
   ],
   "inc": [],
   "clocks": [
@@ -45,31 +45,31 @@
   "bench": {
     "top": "ime_tb",
     "files": [
-      "build/eco1/tb/ime_tb.sv"
+      "build/sources/tb/ime_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco1/tests/cases"
+      "build/sources/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +cases=build/eco1/tests/cases",
-      "+test=backpressure +cases=build/eco1/tests/cases",
-      "+test=two_rows +cases=build/eco1/tests/cases",
-      "+test=core_reset +cases=build/eco1/tests/cases",
-      "+test=axi_reset +cases=build/eco1/tests/cases",
-      "+test=registers +cases=build/eco1/tests/cases",
-      "+test=lambda +cases=build/eco1/tests/cases",
-      "+test=fade +cases=build/eco1/tests/cases",
-      "+test=pan_fade +cases=build/eco1/tests/cases",
-      "+test=gain_clamp +cases=build/eco1/tests/cases",
-      "+test=long_row +cases=build/eco1/tests/cases",
-      "+test=vectors +cases=build/eco1/tests/cases"
+      "+test=workload +cases=build/sources/tests/cases",
+      "+test=backpressure +cases=build/sources/tests/cases",
+      "+test=two_rows +cases=build/sources/tests/cases",
+      "+test=core_reset +cases=build/sources/tests/cases",
+      "+test=axi_reset +cases=build/sources/tests/cases",
+      "+test=registers +cases=build/sources/tests/cases",
+      "+test=lambda +cases=build/sources/tests/cases",
+      "+test=fade +cases=build/sources/tests/cases",
+      "+test=pan_fade +cases=build/sources/tests/cases",
+      "+test=gain_clamp +cases=build/sources/tests/cases",
+      "+test=long_row +cases=build/sources/tests/cases",
+      "+test=vectors +cases=build/sources/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/eco1/model/ime_model.py",
+  "model": "build/sources/model/ime_model.py",
   "macros": [
     "fakeram7_128x64",
     "fakeram7_64x256",
diff -ruN a/tb/ime_tb.sv b/tb/ime_tb.sv
--- a/tb/ime_tb.sv
+++ b/tb/ime_tb.sv
@@ -174,7 +174,7 @@
     logic [127:0] cur_memory   [0:4095];
     logic [63:0]  expect_beats [0:1023];
     logic [63:0]  stats_words  [0:511];
-    logic [31:0]  params       [0:127];
+    logic [31:0]  params       [0:1023];
 
     string test_name;
     string case_name;
@@ -226,6 +226,8 @@
     // Inputs change at the falling edge and outputs are read late in the cycle, so
     // the testbench never races a rising edge of a gated or buffered clock.
     logic axi_tick;
+    logic rst_n_seen;
+    logic s_axi_aresetn_seen;
     logic [15:0] scan_out_at_edge;
     logic [15:0] scan_out_last;
 
@@ -266,6 +268,8 @@
         s_axi_rvalid       = dut_s_axi_rvalid;
         scan_out           = dut_scan_out;
         axi_tick           = axi_phase;
+        rst_n_seen         = rst_n;
+        s_axi_aresetn_seen = s_axi_aresetn;
 
         // scan_out is a tie or the last flop of a chain, so it never follows an input
         if (cycle > 1 && scan_out !== scan_out_at_edge) begin
@@ -451,7 +455,7 @@
         in_reset = !rst_n || core_release_edges < 2;
 
         // Reset behaviour of the core-side ports
-        if (!rst_n && cycle > 1) begin
+        if (!rst_n_seen && cycle > 1) begin
             if (ref_ready || cur_ready || nbr_in_ready || res_valid || nbr_out_valid) begin
                 fail("a core-side ready or valid is high during the core reset");
             end
@@ -612,10 +616,13 @@
     // ------------------------------------------------------------------
 
     int axi_response_edges;
+    int reads_open;
+    longint write_handshake_edge;
+    longint read_handshake_edge;
 
     always @(posedge clk) begin
         if (axi_tick && cycle > 1) begin
-            if (!s_axi_aresetn && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
+            if (!s_axi_aresetn_seen && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
                 fail("an AXI ready or valid is high during the AXI reset");
             end
             if (s_axi_aresetn && (s_axi_awready !== s_axi_wready)) begin
@@ -624,6 +631,19 @@
         end
     end
 
+    // One R beat for every read address taken
+    always @(posedge clk) begin
+        if (!s_axi_aresetn) begin
+            reads_open = 0;
+        end else if (axi_tick && cycle > 1) begin
+            if (s_axi_rvalid && dut_s_axi_rready) begin
+                if (reads_open == 0) fail("R beat with no read outstanding");
+                else reads_open--;
+            end
+            if (dut_s_axi_arvalid && s_axi_arready) reads_open++;
+        end
+    end
+
     // Returns at an axi_clk edge
     task automatic axi_edge();
         do @(posedge clk); while (!axi_tick);
@@ -649,6 +669,7 @@
                 if (waited == data_delay - 1) s_axi_wvalid <= 1'b1;
             end
             if (s_axi_awvalid && s_axi_awready) begin
+                write_handshake_edge = cycle;
                 address_done = 1;
                 s_axi_awvalid <= 1'b0;
             end
@@ -691,6 +712,7 @@
             end
             if (++waited > 200) abort($sformatf("AXI read of %03h not accepted", address));
         end while (!s_axi_arready);
+        read_handshake_edge = cycle;
         s_axi_arvalid <= 1'b0;
         waited = 0;
         do begin
@@ -756,6 +778,23 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Take marker
+    // ------------------------------------------------------------------
+
+    // Set while the run drives resets across the cycle, for a second top
+    // that watches the reset crossings
+    bit crossing_watch;
+
+    // A source sees ref_ready one cycle after the take that raises it
+    longint ref_ready_rise = -1;
+    logic   ref_ready_last = 1'b0;
+
+    always @(posedge clk) begin
+        if (ref_ready === 1'b1 && ref_ready_last !== 1'b1) ref_ready_rise = cycle;
+        ref_ready_last = ref_ready;
+    end
+
+    // ------------------------------------------------------------------
     // Sequencing helpers
     // ------------------------------------------------------------------
 
@@ -843,6 +882,33 @@
         end while (status[1:0] != 2'b00);
     endtask
 
+    task automatic wait_command_free();
+        logic [31:0] status;
+        int waited = 0;
+        do begin
+            read_register(ADDR_STATUS, status);
+            if (++waited > 2000) abort("STATUS never showed an empty command buffer");
+        end while (status[1]);
+    endtask
+
+    // Called at the core's release, the second clk edge after rst_n rises.
+    // The register side sees the reset up to the second axi_clk edge after
+    // it, so a read at the first is refused and one at the third is served.
+    task automatic reads_after_release(input logic [12:0] address, input logic [31:0] expected);
+        logic [31:0] data;
+        logic [1:0] response;
+        axi_read(address, data, response, 1, 1);
+        if (response !== SLVERR || data !== 32'd0) begin
+            fail($sformatf("statistics read at the first axi_clk edge after the core's release gave %08h, answer %0d",
+                           data, response));
+        end
+        axi_read(address, data, response, 1, 1);
+        if (response !== OKAY || data !== expected) begin
+            fail($sformatf("statistics read at the third axi_clk edge after the core's release gave %08h, answer %0d",
+                           data, response));
+        end
+    endtask
+
     task automatic check_statistics();
         for (int entry = 0; entry < int'(params[5]); entry++) begin
             read_expect(ADDR_REF_STATS + 13'(8 * entry), stats_words[entry][31:0]);
@@ -1333,20 +1399,24 @@
         result_next = row1_base;
         wait_cycles(10);
 
-        // Release, then a crossing beat, a statistics read and the row command in the first cycle
+        // Release, then a crossing beat, statistics reads on either side of the
+        // register side's release and a row command at its last refused edge
         first_nbr_after_release = -1;
         core_reset_release();
         @(posedge clk);
         @(posedge clk);
         fork
+            reads_after_release(ADDR_REF_STATS + 13'd24, stats_words[3][31:0]);
             begin
-                axi_read(ADDR_REF_STATS + 13'd24, data, response, 1, 1);
-                if (response !== OKAY || data !== stats_words[3][31:0]) begin
-                    fail($sformatf("statistics read after the core reset gave %08h, answer %0d", data, response));
+                axi_write(ADDR_ROW_CMD, row_command(1), 4'hF, response, 1);
+                if (response !== SLVERR) begin
+                    fail($sformatf("row command at the second axi_clk edge after the core's release answered %0d",
+                                   response));
                 end
             end
-            command_row(1, 1);
         join
+        if (write_handshake_edge + 2 != read_handshake_edge) fail("row command not taken between the two reads");
+        command_row(1);
         if (first_nbr_release_edges < 2 || first_nbr_release_edges > 3) begin
             fail($sformatf("first crossing beat after the core reset taken at release edge %0d",
                            first_nbr_release_edges + 1));
@@ -1359,6 +1429,7 @@
         logic [1:0] response;
         logic [12:0] address;
         logic [12:0] unmapped [5] = '{13'h028, 13'h100, 13'h7FC, 13'h1800, 13'h1FFC};
+        crossing_watch = 1;
 
         // Reset values
         read_expect(ADDR_ID, IDENTIFIER);
@@ -1487,13 +1558,291 @@
         core_reset_release();
         @(posedge clk);
         @(posedge clk);
-        axi_read(ADDR_MATCH_STATS, data, response, 1, 1);
-        if (response !== OKAY || data !== stats_words[256][31:0]) begin
-            fail($sformatf("statistics read after the core reset gave %08h, answer %0d", data, response));
-        end
+        reads_after_release(ADDR_MATCH_STATS, stats_words[256][31:0]);
         read_expect(ADDR_STATUS, 32'd0, OKAY, 32'h7);
         read_expect(ADDR_MB_COUNT, 32'd0);
         check_statistics();
+
+        core_reset_sweep();
+        axi_reset_sweep();
+        axi_reset_at_take();
+        command_at_take();
+    endtask
+
+    // ------------------------------------------------------------------
+    // Resets across the clock domains
+    // ------------------------------------------------------------------
+
+    // Points after an axi_clk edge, two of them 1 ps before a clk edge
+    function automatic real reset_offset(input int step);
+        real fraction;
+        case (step % 4)
+            0:       fraction = period_ns / 8.0;
+            1:       fraction = period_ns / 2.0;
+            2:       fraction = period_ns * 7.0 / 8.0;
+            default: fraction = period_ns - 0.001;
+        endcase
+        return real'(step / 4) * period_ns + fraction;
+    endfunction
+
+    // rst_n falls and rises at each point, with a statistics read taken at
+    // one of the edges around each. Reads at the first and second axi_clk
+    // edge after the fall are taken and then refused. The register side
+    // sees the release at the third axi_clk edge after the one before the
+    // rise, so it serves reads from the fourth.
+    task automatic core_reset_sweep();
+        logic [31:0] data;
+        logic [1:0] response;
+        longint start_edge;
+        real offset;
+
+        for (int step = 0; step < 8; step++) begin
+            offset = reset_offset(step);
+            for (int read_edge = 0; read_edge < 4; read_edge++) begin
+
+                // Assertion
+                axi_edge();
+                fork
+                    begin
+                        axi_edge();
+                        start_edge = cycle;
+                        #(offset);
+                        rst_n = 1'b0;
+                        stall_flags = 2'b00;
+                    end
+                    begin
+                        repeat (read_edge) axi_edge();
+                        axi_read(ADDR_REF_STATS, data, response, 1);
+                    end
+                join
+                if (read_handshake_edge != start_edge + 2 * read_edge) fail("statistics read taken at the wrong edge");
+                if (read_edge == 0) begin
+                    check_stats_answer(ADDR_REF_STATS, data, response, stats_words[0][31:0]);
+                end else if (response !== SLVERR || data !== 32'd0) begin
+                    fail($sformatf("statistics read at axi_clk edge %0d after rst_n fell (%0.3f ns) gave %08h, answer %0d",
+                                   read_edge, offset, data, response));
+                end
+                wait_cycles(6);
+
+                // Release
+                axi_edge();
+                fork
+                    begin
+                        axi_edge();
+                        start_edge = cycle;
+                        #(offset);
+                        rst_n = 1'b1;
+                    end
+                    begin
+                        repeat (read_edge + 2) axi_edge();
+                        axi_read(ADDR_REF_STATS, data, response, 1);
+                    end
+                join
+                if (read_handshake_edge != start_edge + 2 * (read_edge + 2)) fail("statistics read taken at the wrong edge");
+                if (read_edge < 2 && (response !== SLVERR || data !== 32'd0)) begin
+                    fail($sformatf("statistics read at axi_clk edge %0d after rst_n rose (%0.3f ns) gave %08h, answer %0d",
+                                   read_edge + 2, offset, data, response));
+                end
+                if (read_edge >= 2 && (response !== OKAY || data !== stats_words[0][31:0])) begin
+                    fail($sformatf("statistics read at axi_clk edge %0d after rst_n rose (%0.3f ns) gave %08h, answer %0d",
+                                   read_edge + 2, offset, data, response));
+                end
+                wait_cycles(4);
+            end
+        end
+        if (reads_open != 0) fail($sformatf("%0d reads left without an R beat", reads_open));
+    endtask
+
+    task automatic axi_reset_sweep();
+        for (int step = 0; step < 8; step++) begin
+            axi_edge();
+            #(reset_offset(step));
+            s_axi_aresetn = 1'b0;
+            wait_cycles(6);
+            axi_edge();
+            #(reset_offset(step));
+            s_axi_aresetn = 1'b1;
+            axi_edge();
+            axi_edge();
+            read_expect(ADDR_LAMBDA, 32'd4);
+        end
+    endtask
+
+    // Row 0 runs from a core reset with a frame-start command of one
+    // macroblock waiting, whose row gets no beats. An AXI reset falls at a
+    // point near the take. The take happens if it falls at or before the
+    // first axi_clk edge after the reset asserts, since that edge clears the
+    // buffer. The aborted row has then loaded the seeds of row 0, and row 1
+    // runs on them with the results of macroblock 0 of row 0. Otherwise row 1
+    // continues from row 0 as in the case.
+    task automatic axi_reset_at_take();
+        longint take_delay = -1;
+        longint take_edge;
+        int shift;
+        bit late;
+        bit taken;
+
+        for (int trial = -1; trial < 8; trial++) begin
+            core_reset_assert();
+            sources_blocked = 1;
+            wait_cycles(6);
+            restart_sources(0);
+            result_next = 0;
+            rows_commanded = 0;
+            ref_count = row_ref_base(1);
+            cur_count = row_cur_base(1);
+            cycle_limit = cycle + CYCLE_LIMIT + CYCLES_PER_MB * 3;
+            core_reset_release();
+            wait_cycles(8);
+            program_row(0);
+            command_row(0);
+            wait_cycles(50);
+            rows_commanded = 2;
+            write_expect(ADDR_ROW_CMD, 32'h0001_0001);
+            wait_results(row_result_base(1));
+            ref_ready_rise = -1;
+
+            // Take time without a reset
+            if (trial < 0) begin
+                int waited = 0;
+                while (ref_ready_rise < 0) begin
+                    @(posedge clk);
+                    if (++waited > 1000) abort("the buffered frame-start command was never taken");
+                end
+                take_delay = ref_ready_rise - 1 - result_taken_edge[row_result_base(1) - 1];
+                $display("take %0d cycles after the last result beat of row 0", take_delay);
+                continue;
+            end
+
+            // Fall in the cycle that ends shift edges after the take. The readies
+            // sampled before the fall may still show the take.
+            shift = trial / 2 - 2;
+            late = trial % 2;
+            take_edge = result_taken_edge[row_result_base(1) - 1] + take_delay;
+            while (cycle < take_edge + shift - 1) @(posedge clk);
+            #(late ? period_ns - 0.001 : period_ns / 8.0);
+            s_axi_aresetn = 1'b0;
+            taken = take_edge <= take_edge + shift + (axi_phase ? 0 : 1);
+            @(negedge clk);
+            sources_blocked = 1;
+            $display("AXI reset %0s in the cycle ending %0d edges after the take: command %0s",
+                     late ? "late" : "early", shift, taken ? "taken" : "dropped");
+            wait_cycles(10);
+            @(negedge clk);
+            s_axi_aresetn = 1'b1;
+            axi_edge();
+            axi_edge();
+
+            // Row 1 on whatever the take left
+            wait_cycles(20);
+            read_expect(ADDR_STATUS, 32'd0, OKAY, 32'h3);
+            write_expect(ADDR_LAMBDA, row_param(1, 3));
+            ref_count = row_ref_end(1);
+            cur_count = row_cur_end(1);
+            restart_sources(1);
+            result_next = taken ? 0 : row_result_base(1);
+            command_row(1);
+            wait_results(result_next + 4);
+        end
+    endtask
+
+    // ------------------------------------------------------------------
+    // Row command at the take
+    // ------------------------------------------------------------------
+
+    localparam int TAKE_OFFSETS = 8;
+    localparam int TAKE_LEAD    = 13;
+
+    // A frame-start row of one macroblock on a copy of the data of row 1,
+    // with the seeds of row 0, gives the results of macroblock 0 of row 0
+    task automatic append_single_row(input bit sequence_bit);
+        int row = row_total;
+        int entry = 8 + 16 * row;
+        if (row_length(1) != 1 || entry + 16 > $size(params)) abort("no room for a row of one macroblock");
+        for (int field = 0; field < 16; field++) params[entry + field] = params[24 + field];
+        params[entry + 1] = 32'd1;
+        for (int field = 4; field < 8; field++) params[entry + field] = params[8 + field];
+        params[entry + 12] = 32'(row_ref_end(row - 1));
+        params[entry + 13] = 32'(row_cur_end(row - 1));
+        params[entry + 14] = 32'(result_total());
+        params[entry + 15] = 32'd4;
+        row_total++;
+        for (int beat = 0; beat < 96 * 5; beat++) ref_memory[row_ref_base(row) + beat] = ref_memory[row_ref_base(1) + beat];
+        for (int beat = 0; beat < 16; beat++) cur_memory[row_cur_base(row) + beat] = cur_memory[row_cur_base(1) + beat];
+        for (int beat = 0; beat < 4; beat++) expect_beats[row_result_base(row) + beat] = {sequence_bit, expect_beats[beat][62:0]};
+        ref_count = row_ref_end(row);
+        cur_count = row_cur_end(row);
+        result_limit = result_total();
+    endtask
+
+    // Rows of one macroblock follow each other, each with the next command
+    // waiting. Around each take a ROW_CMD write and a STATUS read are
+    // handshaken at one edge, one axi_clk edge later for every row. The write
+    // must be refused exactly while STATUS bit 1 is set, and one of them must
+    // fall at the first axi_clk edge after the take.
+    task automatic command_at_take();
+        logic [31:0] status;
+        logic [1:0] response;
+        logic [1:0] status_response;
+        int first = row_total;
+        int at_take = 0;
+        longint distance;
+
+        core_reset_assert();
+        sources_blocked = 1;
+        wait_cycles(6);
+        for (int row = 0; row < TAKE_OFFSETS + 2; row++) append_single_row(row % 2);
+        restart_sources(first);
+        result_next = row_result_base(first);
+        rows_commanded = first;
+        cycle_limit = cycle + CYCLE_LIMIT + CYCLES_PER_MB * (TAKE_OFFSETS + 2);
+        core_reset_release();
+        wait_cycles(8);
+        program_row(0);
+        command_row(first);
+        wait_cycles(50);
+        command_row(first + 1);
+
+        for (int offset = 0; offset < TAKE_OFFSETS; offset++) begin
+            int row = first + offset + 2;
+            wait_results(row_result_base(row - 2) + 4);
+            ref_ready_rise = -1;
+            repeat (offset + TAKE_LEAD) axi_edge();
+            rows_commanded = row + 1;
+            sources_blocked = 0;
+            fork
+                axi_write(ADDR_ROW_CMD, row_command(row), 4'hF, response, 1);
+                begin
+                    axi_edge();
+                    axi_read(ADDR_STATUS, status, status_response, 1);
+                end
+            join
+            if (write_handshake_edge != read_handshake_edge || status_response !== OKAY) begin
+                fail("STATUS read not taken at the edge of the row command");
+            end
+            if (response === OKAY && status[1]) begin
+                fail($sformatf("row command %0d accepted while STATUS bit 1 was set", row));
+            end
+            if (response !== OKAY) begin
+                if (response !== SLVERR || !status[1]) begin
+                    fail($sformatf("row command %0d answered %0d with STATUS bit 1 clear", row, response));
+                end
+                rows_commanded = row;
+                wait_command_free();
+            end
+
+            // The take is known by now, since the buffer has emptied
+            distance = write_handshake_edge - (ref_ready_rise - 1);
+            if (distance > 0 && distance <= 2) at_take++;
+            $display("row command %0d %0d cycles after the take: answer %0d, STATUS bit 1 %b",
+                     row, distance, response, status[1]);
+            if (response !== OKAY) command_row(row);
+        end
+
+        if (at_take == 0) fail("no row command fell at the first axi_clk edge after a take");
+        wait_results(result_total());
+        wait_status_idle();
+        read_expect(ADDR_MB_COUNT, TAKE_OFFSETS + 2);
     endtask
 
     task automatic test_long_row();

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
diff --git a/model/compare_cases.py b/model/compare_cases.py
new file mode 100755
index 0000000..2d3d143
--- /dev/null
+++ b/model/compare_cases.py
@@ -0,0 +1,71 @@
+#!/usr/bin/env python3
+# ----------------------------------------------------------------------
+# compare_cases.py
+# Checks regenerated cases against the locked release 1.1 cases
+# ----------------------------------------------------------------------
+
+import argparse
+import sys
+from pathlib import Path
+
+FLAGS = (1 << 20) | (1 << 19)
+
+
+def read_beats(path):
+    lines = path.read_text().splitlines()
+    return [int(line, 16) for line in lines if line and not line.startswith("//")]
+
+
+def compare_expect(old_path, new_path, problems):
+    old, new = read_beats(old_path), read_beats(new_path)
+    if len(old) != len(new):
+        problems.append(f"{new_path}: {len(new)} beats, locked {len(old)}")
+        return 0, len(old)
+    changed = 0
+    for index, (before, after) in enumerate(zip(old, new)):
+        difference = before ^ after
+        if not difference:
+            continue
+        changed += 1
+        plain = (before >> 61) & 1 == 0
+        if not plain or difference & ~FLAGS or before & FLAGS:
+            problems.append(f"{new_path}: beat {index} {before:016x} became {after:016x}")
+    return changed, len(old)
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Regenerated cases may differ from the locked ones "
+                                                 "only in the edge flags of plain beats.")
+    parser.add_argument("locked", help="case folder of release 1.1, such as tests/cases")
+    parser.add_argument("regenerated", help="case folder written by the patched model")
+    args = parser.parse_args()
+    locked, regenerated = Path(args.locked), Path(args.regenerated)
+
+    problems = []
+    for folder in sorted(path for path in locked.iterdir() if path.is_dir()):
+        counts = []
+        for old_file in sorted(folder.iterdir()):
+            new_file = regenerated / folder.name / old_file.name
+            if not new_file.exists():
+                problems.append(f"{new_file}: missing")
+            elif old_file.name.startswith("expect_"):
+                changed, total = compare_expect(old_file, new_file, problems)
+                counts.append(f"{old_file.stem[7:]} {changed} of {total}")
+            elif old_file.read_bytes() != new_file.read_bytes():
+                problems.append(f"{new_file}: differs from the locked file")
+        print(f"{folder.name:12s} changed beats: {', '.join(counts)}")
+    for folder in sorted(path for path in regenerated.iterdir() if path.is_dir()):
+        if not (locked / folder.name).is_dir():
+            print(f"{folder.name:12s} new case")
+
+    for problem in problems[:20]:
+        print(problem)
+    if problems:
+        print(f"FAIL: {len(problems)} differences beyond the edge flags")
+        return 1
+    print("PASS: only the edge flags of plain beats changed")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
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
diff --git a/model/make_cases.py b/model/make_cases.py
index 0537d39..eae348b 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -12,7 +12,7 @@ from pathlib import Path
 import numpy as np
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
-from ime_model import Engine, Row, pack_stats  # noqa: E402
+from ime_model import Engine, Row, compensate, pack_stats  # noqa: E402
 
 HEADER = "// made by model/make_cases.py, do not edit"
 NONE = 0xFFFF
@@ -293,8 +293,124 @@ def case_vectors(rng):
     return case
 
 
+# ----------------------------------------------------------------------
+# Range edge case
+# ----------------------------------------------------------------------
+
+# Best plain and compensated vectors of reference 0, one pair for each
+# macroblock of a row. Reference 1 has the same two places with the kinds
+# swapped.
+EDGE_ROWS = [
+    [((-32, 15), (-32, -16)), ((-32, -16), (-32, 15)), ((-31, -12), (-32, 9)), ((-32, 9), (-31, -12)),
+     ((-28, 15), (-28, -1)), ((-28, -1), (-28, 15)), ((-28, 14), (-28, -15)), ((-28, -15), (-28, 14)),
+     ((-1, -12), (-28, -16)), ((2, -16), (-1, 9)), ((31, -16), (0, 0)), ((0, 0), (30, 9)),
+     ((30, -12), (31, 15)), ((31, 15), (31, -12)), ((31, 9), (31, -16))],
+    [((-32, 7), (-2, -16)), ((10, 15), (31, -6)), ((31, -3), (-32, 10)), ((-28, -16), (28, 15))],
+]
+
+EDGE_SEEDS = (56, -30, 72, 30)
+
+
+def inside(dx, dy):
+    return -32 < dx < 31 and -16 < dy < 15
+
+
+# (0, 0) and the vectors at -1 catch a decode of the edges from their low bits
+EDGE_PLACES = {
+    "west edge": lambda dx, dy: dx == -32 and -16 < dy < 15,
+    "east edge": lambda dx, dy: dx == 31 and -16 < dy < 15,
+    "north edge": lambda dx, dy: dy == -16 and -32 < dx < 31,
+    "south edge": lambda dx, dy: dy == 15 and -32 < dx < 31,
+    "corner (-32, -16)": lambda dx, dy: (dx, dy) == (-32, -16),
+    "corner (31, -16)": lambda dx, dy: (dx, dy) == (31, -16),
+    "corner (-32, 15)": lambda dx, dy: (dx, dy) == (-32, 15),
+    "corner (31, 15)": lambda dx, dy: (dx, dy) == (31, 15),
+    "dx -31": lambda dx, dy: dx == -31 and inside(dx, dy),
+    "dx 30": lambda dx, dy: dx == 30 and inside(dx, dy),
+    "dy -15": lambda dx, dy: dy == -15 and inside(dx, dy),
+    "dy 14": lambda dx, dy: dy == 14 and inside(dx, dy),
+    "dx -1": lambda dx, dy: dx == -1 and inside(dx, dy),
+    "dy -1": lambda dx, dy: dy == -1 and inside(dx, dy),
+    "(0, 0)": lambda dx, dy: (dx, dy) == (0, 0),
+}
+
+
+def edge_sides(vector):
+    dx, dy = vector
+    return {side for side, hit in (("west", dx == -32), ("east", dx == 31), ("north", dy == -16),
+                                   ("south", dy == 15)) if hit}
+
+
+def check_edge_plan(rows):
+    """Every place for both kinds, kinds on different edges, no overlapping blocks."""
+    pairs = [pair for row in rows for pair in row]
+    for ref in range(2):
+        for kind, index in (("plain", ref), ("compensated", 1 - ref)):
+            for name, rule in EDGE_PLACES.items():
+                if not any(rule(*pair[index]) for pair in pairs):
+                    raise SystemExit(f"range_edges: no {kind} winner of reference {ref} at {name}")
+
+    crossed = [pair for pair in pairs if edge_sides(pair[0]) and edge_sides(pair[1])
+               and not edge_sides(pair[0]) & edge_sides(pair[1])]
+    if len(crossed) < 4:
+        raise SystemExit("range_edges: fewer than four macroblocks with the kinds on different edges")
+
+    for row in rows:
+        blocks = [(16 * n + dx, dy) for n, pair in enumerate(row) for dx, dy in pair]
+        for first in range(len(blocks)):
+            for second in range(first + 1, len(blocks)):
+                (x0, y0), (x1, y1) = blocks[first], blocks[second]
+                if abs(x0 - x1) < 16 and abs(y0 - y1) < 16:
+                    raise SystemExit(f"range_edges: pasted blocks at {blocks[first]} and {blocks[second]} overlap")
+
+
+def edge_row(rng, pairs, lambda_value):
+    """A frame-start row whose winners lie where pairs puts them.
+
+    Each current block is pasted twice into each reference, once as it is
+    and once compensated with the gain and offset of its macroblock. The
+    estimator derives those from the pictures, so the row is built again
+    until they repeat.
+    """
+    picture = Picture(1, len(pairs))
+    shape = picture.source_shape()
+    current = to_pixels(picture.view(scene(rng, *shape, low=50, high=190, detail=1.6)))
+    backgrounds = [picture.view(scene(rng, *shape, detail=1.6)) for _ in range(2)]
+    noise = rng.normal(size=(len(pairs), 2, 2, 16, 16))
+    running = [[EDGE_SEEDS[0:2], EDGE_SEEDS[2:4]] for _ in pairs]
+
+    for _ in range(20):
+        references = [frame.copy() for frame in backgrounds]
+        for n, (plain, comp) in enumerate(pairs):
+            block = current[16:32, 32 + 16 * n:48 + 16 * n]
+            for ref, (here, there) in enumerate(((plain, comp), (comp, plain))):
+                gain, offset = running[n][ref]
+                paste(references[ref], block + noise[n, ref, 0], 16 * n + here[0], here[1])
+                paste(references[ref], compensate(block, gain, offset) + noise[n, ref, 1],
+                      16 * n + there[0], there[1])
+        refs, cur = row_of(picture, pixels_of(references), current, 0)
+        row = Row(picture.length, True, refs, cur, [lambda_value] * picture.length, EDGE_SEEDS)
+        found = [[(result.gain[ref], result.offset[ref]) for ref in range(2)]
+                 for result in Engine(16).run_row(row)]
+        if found == running:
+            return picture, pixels_of(references), current
+        running = found
+    raise SystemExit("range_edges: the running gain and offset do not settle")
+
+
+def case_range_edges(rng):
+    case = Case("range_edges", "best vectors of both kinds on, beside and inside the edges of the search range")
+    check_edge_plan(EDGE_ROWS)
+    case.winners = []
+    for pairs in EDGE_ROWS:
+        picture, refs, cur = edge_row(rng, pairs, lambda_value=2)
+        case.add_row(picture, refs, cur, 0, True, lambda_value=2, seeds=EDGE_SEEDS, program=not case.rows)
+        case.winners.append([[pair, pair[::-1]] for pair in pairs])
+    return case
+
+
 CASES = [case_workload, case_two_rows, case_fade, case_pan_fade, case_gain_clamp, case_lambda,
-         case_axi_reset, case_core_reset, case_registers, case_long_row, case_vectors]
+         case_axi_reset, case_core_reset, case_registers, case_long_row, case_vectors, case_range_edges]
 
 
 # ----------------------------------------------------------------------
@@ -414,6 +530,17 @@ def check_case(case, variants):
                 found = [[getattr(r, kind)[ref] for r in results[0]] for ref in range(2)]
                 if found != [[tuple(v) for v in m] for m in motions]:
                     raise SystemExit(f"{case.name}: {kind} {found} are not the pasted motions")
+        winners = getattr(case, "winners", None)
+        if winners:
+            for row, (row_results, row_winners) in enumerate(zip(results, winners)):
+                for result, intended in zip(row_results, row_winners):
+                    for ref in range(2):
+                        found = (result.plain_vector[ref], result.comp_vector[ref])
+                        if found != intended[ref]:
+                            raise SystemExit(f"{case.name}: row {row} mb {result.index} reference {ref} "
+                                             f"won plain {found[0]} comp {found[1]}, not plain "
+                                             f"{intended[ref][0]} comp {intended[ref][1]} "
+                                             f"with {columns} columns")
         entries = getattr(case, "min_entries", 0)
         if entries and max(row.length for row in case.rows) < entries:
             raise SystemExit(f"{case.name}: no row of {entries} macroblocks")
diff --git a/tb/ime_tb.sv b/tb/ime_tb.sv
index ed5dd5d..94e521b 100644
--- a/tb/ime_tb.sv
+++ b/tb/ime_tb.sv
@@ -21,6 +21,8 @@ module ime_tb;
     localparam int CYCLES_PER_MB     = 4400;
     localparam int WAIT_LIMIT        = 40000;
     localparam int NONE              = 'hFFFF;
+    localparam int PLAIN_EDGE_BIT    = 20;
+    localparam int COMP_EDGE_BIT     = 19;
 
     localparam logic [12:0] ADDR_ID           = 13'h000;
     localparam logic [12:0] ADDR_CONFIG       = 13'h004;
@@ -275,6 +277,9 @@ module ime_tb;
 
     int errors = 0;
     int scan_out_changes = 0;
+    int plain_beats_seen = 0;
+    int plain_edges_seen = 0;
+    int comp_edges_seen = 0;
 
     task automatic fail(input string text);
         errors++;
@@ -289,6 +294,8 @@ module ime_tb;
         end else begin
             $display("scan_out changed at %0d edges", scan_out_changes);
         end
+        $display("edge flags set in %0d plain and %0d compensated of %0d plain beats",
+                 plain_edges_seen, comp_edges_seen, plain_beats_seen);
         if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
@@ -386,13 +393,35 @@ module ime_tb;
 
     task automatic check_result(input logic [63:0] beat);
         logic [63:0] expected;
+        logic [63:0] compared;
         int index = result_next;
         if (index >= result_limit) begin
             fail($sformatf("unexpected result beat %016h", beat));
             return;
         end
         expected = expect_beats[index];
-        if (beat !== expected) begin
+        compared = '1;
+
+        // Edge flags of a plain beat, each with its own message
+        if (expected[61] == 1'b0) begin
+            compared[PLAIN_EDGE_BIT] = 1'b0;
+            compared[COMP_EDGE_BIT] = 1'b0;
+            plain_beats_seen++;
+            if (beat[PLAIN_EDGE_BIT] === 1'b1) plain_edges_seen++;
+            if (beat[COMP_EDGE_BIT] === 1'b1) comp_edges_seen++;
+            if (beat[PLAIN_EDGE_BIT] !== expected[PLAIN_EDGE_BIT]) begin
+                fail($sformatf("plain edge flag (bit 20) of mb %0d reference %0d: got %b, expected %b for dx %0d dy %0d",
+                               expected[60:53], expected[62], beat[PLAIN_EDGE_BIT], expected[PLAIN_EDGE_BIT],
+                               $signed(expected[31:26]), $signed(expected[25:21])));
+            end
+            if (beat[COMP_EDGE_BIT] !== expected[COMP_EDGE_BIT]) begin
+                fail($sformatf("compensated edge flag (bit 19) of mb %0d reference %0d: got %b, expected %b for dx %0d dy %0d",
+                               expected[60:53], expected[62], beat[COMP_EDGE_BIT], expected[COMP_EDGE_BIT],
+                               $signed(expect_beats[index + 1][15:10]), $signed(expect_beats[index + 1][9:5])));
+            end
+        end
+
+        if ((beat & compared) !== (expected & compared)) begin
             fail($sformatf("result beat %0d (mb %0d beat %0d): got %016h, expected %016h",
                            index, expected[60:53], expected[62:61], beat, expected));
             if (beat[62:61] == expected[62:61] && beat[61] == 1'b0) begin
@@ -1012,6 +1041,25 @@ module ime_tb;
         finish_case();
     endtask
 
+    // The range edge case follows the vectors case in the same run, from a core reset
+    task automatic test_vectors();
+        test_plain_case();
+        nbr_enable = 0;
+        core_reset_assert();
+        sources_blocked = 1;
+        wait_cycles(6);
+        case_name = "range_edges";
+        $display("case %s", case_name);
+        load_case();
+        restart_sources(0);
+        result_next = 0;
+        rows_commanded = 0;
+        cycle_limit = cycle + CYCLE_LIMIT + CYCLES_PER_MB * result_limit / 4;
+        core_reset_release();
+        wait_cycles(4);
+        test_plain_case();
+    endtask
+
     task automatic test_pan_fade();
         test_plain_case();
         for (int beat = 8; beat < result_total(); beat += 2) begin
@@ -1339,7 +1387,7 @@ module ime_tb;
             "two_rows":     test_two_rows();
             "fade":         test_plain_case();
             "gain_clamp":   test_plain_case();
-            "vectors":      test_plain_case();
+            "vectors":      test_vectors();
             "pan_fade":     test_pan_fade();
             "lambda":       test_lambda();
             "axi_reset":    test_axi_reset();

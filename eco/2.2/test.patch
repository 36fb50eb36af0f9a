diff --git a/tb/unit/ring/run.sh b/tb/unit/ring/run.sh
index 9aa4f25..7630f98 100755
--- a/tb/unit/ring/run.sh
+++ b/tb/unit/ring/run.sh
@@ -39,7 +39,7 @@ for run in "2 8695 25000 1" "2 8695 25000 5" "2 8695 25000 6" "2 8695 25000 7" "
   if "$build/obj_$1/tb_ring" +clk_ps=$2 +ring_ps=$3 +seed=$4 +verilator+seed+$4 \
       +verilator+rand+reset+2 > "$log" 2>&1; then
     passed=$((passed + 1))
-    grep -E "reset sweep:|frames checked" "$log" | sed "s/^/lanes $1: /"
+    grep -E "reset sweep:|commit in flight:|commits in rst_n:|frames checked" "$log" | sed "s/^/lanes $1: /"
   else
     failed=$((failed + 1))
     grep -m 20 -E "ERROR|FAILED|fatal|Error" "$log" || tail -n 20 "$log"
diff --git a/tb/unit/ring/tb_ring.sv b/tb/unit/ring/tb_ring.sv
index 4720f1b..e044fd5 100644
--- a/tb/unit/ring/tb_ring.sv
+++ b/tb/unit/ring/tb_ring.sv
@@ -860,6 +860,232 @@ module tb_ring #(
     end_test();
   endtask
 
+  // commits while rst_n is held
+  // The first set the clk side takes after the release must be the last one
+  // committed, never one from before or from earlier in the reset.
+  logic [31:0] rise_set;
+  logic [31:0] rise_seen = '0;
+  logic        rise_valid = 1'b0;
+  int          rises = 0;
+  int          set_changes = 0;
+  int          release_wait_longest = 0;
+  string       set_labels[logic [31:0]];
+
+  always @(posedge clk) begin
+    if (checking && cfg_valid && !rise_valid) begin
+      rise_set = cfg_set;
+      rises++;
+    end else if (checking && cfg_valid && cfg_set != rise_seen) begin
+      set_changes++;
+    end
+    rise_seen = cfg_set;
+    rise_valid = cfg_valid;
+  end
+
+  function automatic string describe(input logic [31:0] set);
+    if (set_labels.exists(set)) begin
+      return $sformatf("%08h (%s)", set, set_labels[set]);
+    end
+    return $sformatf("%08h", set);
+  endfunction
+
+  function automatic bit shares_field(input logic [31:0] set, input logic [31:0] other);
+    return set[31:20] == other[31:20] || set[19:16] == other[19:16] || set[15:12] == other[15:12]
+           || set[11:8] == other[11:8] || set[7:0] == other[7:0];
+  endfunction
+
+  // a set that differs in every field from each of the given ones
+  function automatic logic [31:0] set_apart(input logic [31:0] sets[$]);
+    logic [31:0] set;
+    bit clash;
+    do begin
+      set = fresh_set(sets[$]);
+      clash = 1'b0;
+      foreach (sets[index]) begin
+        clash |= shares_field(set, sets[index]);
+      end
+    end while (clash);
+    return set;
+  endfunction
+
+  task automatic commit_set(input logic [31:0] set, input string label);
+    set_labels[set] = label;
+    write_set(set);
+    write_register(8'h05, 16'h0001);
+  endtask
+
+  task automatic commit_and_wait(input logic [31:0] set, input string label);
+    commit_set(set, label);
+    wait_cfg(set);
+    ring_cycles(20);
+    expect_register(8'h05, 16'h0002);
+  endtask
+
+  task automatic assert_clk_reset();
+    #($urandom_range(clk_ps));
+    rst_n = 1'b0;
+  endtask
+
+  task automatic release_and_check(input logic [31:0] expected);
+    int count;
+    int changes;
+    int cycles;
+    #($urandom_range(clk_ps));
+    if (cfg_valid) begin
+      fail("cfg_valid high in rst_n");
+    end
+    count = rises;
+    rst_n = 1'b1;
+    cycles = 0;
+    while (rises == count && cycles < 1000) begin
+      @(posedge ring_clk);
+      cycles++;
+    end
+    changes = set_changes;
+    if (cycles > release_wait_longest) release_wait_longest = cycles;
+    if (rises == count) begin
+      fail($sformatf("cfg_valid still low %0d ring_clk cycles after rst_n", cycles));
+      return;
+    end
+    if (rise_set != expected) begin
+      fail($sformatf("after rst_n cfg_valid rose on %s, expected the last set committed, %s",
+                     describe(rise_set), describe(expected)));
+    end
+
+    ring_cycles(100);
+    if (set_changes != changes || !cfg_valid || cfg_set != expected) begin
+      fail($sformatf("clk side then moved to %s (valid %0b) with no commit", describe(cfg_set),
+                     cfg_valid));
+    end
+    expect_register(8'h05, 16'h0002);
+  endtask
+
+  task automatic test_commit_in_clk_reset();
+    logic [31:0] before_set;
+    logic [31:0] reset_set;
+    begin_test("commit_in_clk_reset");
+    set_labels.delete();
+    before_set = fresh_set(cfg_set);
+    commit_and_wait(before_set, "committed before rst_n");
+
+    assert_clk_reset();
+    ring_cycles(1 + $urandom_range(40));
+    reset_set = fresh_set(before_set);
+    commit_set(reset_set, "committed in rst_n");
+    expect_register(8'h05, 16'h0003);
+    ring_cycles(1 + $urandom_range(40));
+    release_and_check(reset_set);
+    end_test();
+  endtask
+
+  task automatic test_two_commits_in_clk_reset();
+    logic [31:0] sets[$];
+    begin_test("two_commits_in_clk_reset");
+    set_labels.delete();
+    sets = '{cfg_set};
+    sets.push_back(set_apart(sets));
+    commit_and_wait(sets[$], "committed before rst_n");
+
+    assert_clk_reset();
+    ring_cycles(1 + $urandom_range(40));
+    sets.push_back(set_apart(sets));
+    commit_set(sets[$], "first commit in rst_n");
+    expect_register(8'h05, 16'h0003);
+    ring_cycles($urandom_range(40));
+    sets.push_back(set_apart(sets));
+    commit_set(sets[$], "second commit in rst_n");
+    expect_register(8'h05, 16'h0003);
+    ring_cycles(1 + $urandom_range(40));
+    release_and_check(sets[$]);
+    end_test();
+  endtask
+
+  // rst_n at each phase of the transfer of a COMMIT made just before it, then a
+  // commit in rst_n that lands while that transfer is still open
+  task automatic test_commit_in_flight();
+    logic [31:0] sets[$];
+    int taken;
+    int open;
+    begin_test("commit_in_flight");
+    taken = 0;
+    open = 0;
+    for (int step = 0; step < 24; step++) begin
+      set_labels.delete();
+      sets = '{cfg_set};
+      set_labels[cfg_set] = "held before";
+      sets.push_back(set_apart(sets));
+      set_labels[sets[$]] = "committed just before rst_n";
+      write_set(sets[$]);
+      send_frame(make_frame(2'd1, 4'd0, 8'h05, 16'h0001), 1);
+      model_write(8'h05, 16'h0001);
+
+      #(step * ring_ps / 2 + $urandom_range(ring_ps / 2));
+      if (cfg_valid && cfg_set == sets[$]) begin
+        taken++;
+      end else begin
+        open++;
+      end
+      rst_n = 1'b0;
+
+      sets.push_back(set_apart(sets));
+      commit_set(sets[$], "committed in rst_n");
+      ring_cycles(1 + $urandom_range(20));
+      release_and_check(sets[$]);
+    end
+    $display("commit in flight: clk side had the set at rst_n %0d times, not yet %0d times", taken,
+             open);
+    if (taken == 0 || open == 0) begin
+      fail("the sweep missed the transfer window");
+    end
+    end_test();
+  endtask
+
+  // random reset lengths and commit positions, some rounds with a transfer cut by rst_n
+  task automatic test_commits_in_clk_reset_random();
+    logic [31:0] sets[$];
+    longint reset_start;
+    longint shortest;
+    longint longest;
+    int commits;
+    begin_test("commits_in_clk_reset_random");
+    shortest = 0;
+    longest = 0;
+    for (int round = 0; round < 8; round++) begin
+      set_labels.delete();
+      sets = '{cfg_set};
+      set_labels[cfg_set] = "held before rst_n";
+      if ($urandom_range(1) == 1) begin
+        sets.push_back(set_apart(sets));
+        set_labels[sets[$]] = "committed just before rst_n";
+        write_set(sets[$]);
+        send_frame(make_frame(2'd1, 4'd0, 8'h05, 16'h0001), 1);
+        model_write(8'h05, 16'h0001);
+        #($urandom_range(12 * ring_ps));
+      end else begin
+        ring_cycles($urandom_range(20));
+      end
+
+      assert_clk_reset();
+      reset_start = ring_cycle;
+      commits = 1 + $urandom_range(2);
+      for (int index = 0; index < commits; index++) begin
+        ring_cycles($urandom_range(80));
+        sets.push_back(set_apart(sets));
+        commit_set(sets[$], $sformatf("commit %0d of %0d in rst_n", index + 1, commits));
+        if ($urandom_range(1) == 1) begin
+          expect_register(8'h05, 16'h0003);
+        end
+      end
+      ring_cycles(1 + $urandom_range(100));
+      if (shortest == 0 || ring_cycle - reset_start < shortest) shortest = ring_cycle - reset_start;
+      if (ring_cycle - reset_start > longest) longest = ring_cycle - reset_start;
+      release_and_check(sets[$]);
+    end
+    $display("commits in rst_n: rst_n held %0d to %0d ring_clk cycles, cfg_valid %0d at most after it",
+             shortest, longest, release_wait_longest);
+    end_test();
+  endtask
+
   // a ring reset at each phase of a commit: the clk side keeps the old set or takes the new one
   task automatic test_ring_reset_sweep();
     logic [31:0] old_set;
@@ -980,6 +1206,10 @@ module tb_ring #(
     test_clk_reset_during_ring_reset();
     test_ring_reset_then_clk_reset();
     test_commit_while_busy();
+    test_commit_in_clk_reset();
+    test_two_commits_in_clk_reset();
+    test_commit_in_flight();
+    test_commits_in_clk_reset_random();
     test_ring_reset_sweep();
     test_clk_reset_sweep();
     test_ring_reset_in_frame();
diff --git a/tb/unit/slice/tb_slice_gaps.sv b/tb/unit/slice/tb_slice_gaps.sv
index 9448251..32bfff2 100644
--- a/tb/unit/slice/tb_slice_gaps.sv
+++ b/tb/unit/slice/tb_slice_gaps.sv
@@ -19,6 +19,8 @@ module tb_slice_gaps;
   localparam logic [7:0] OP_WAIT_OUT = 8'h06;
   localparam logic [7:0] OP_RING = 8'h0A;
   localparam logic [7:0] OP_POLL = 8'h0B;
+  localparam logic [7:0] OP_RST_ASSERT = 8'h0D;
+  localparam logic [7:0] OP_RST_RELEASE = 8'h0E;
   localparam logic [7:0] OP_DELAY = 8'h0F;
   localparam logic [7:0] OP_IN_BELOW = 8'h10;
 
@@ -176,6 +178,9 @@ module tb_slice_gaps;
     level2_idle_before = dut.level2_idle;
     level2_closing_before = dut.level2_closing;
 
+    if (checks && !rst_n && smp_ready)
+      fail("smp_ready high while rst_n is asserted");
+
     // output against the model
     if (checks && cod_valid && cod_ready) begin
       if (out_pointer >= output_total)
@@ -270,6 +275,14 @@ module tb_slice_gaps;
         OP_WAIT_IN: while (accepted < int'(b)) @(negedge clk);
         OP_WAIT_OUT: while (out_pointer < int'(b)) @(negedge clk);
         OP_DELAY: repeat (int'(b)) @(negedge clk);
+        OP_RST_ASSERT: begin
+          @(negedge clk);
+          rst_n = 1'b0;
+        end
+        OP_RST_RELEASE: begin
+          @(negedge clk);
+          rst_n = 1'b1;
+        end
         OP_IN_BELOW: begin
           if (accepted >= int'(b))
             fail($sformatf("step %0d finished after word %0d was accepted", step - 1, b));
diff --git a/tests/cases/slice_gaps.json b/tests/cases/slice_gaps.json
index 8055e54..e2d068c 100644
--- a/tests/cases/slice_gaps.json
+++ b/tests/cases/slice_gaps.json
@@ -5,5 +5,23 @@
     "gap_after": 127,
     "budget": 1536,
     "tiles": [["texture"], ["texture_soft", "texture"], ["texture", "ramp", "texture_soft"]]
+  },
+  "commit_in_reset": {
+    "gap": 0,
+    "gap_period": 256,
+    "gap_after": 127,
+    "store_refusals": false,
+    "before_reset": {"budget": 1536, "plane_min": 0, "plane_max": 10, "plane_offset": 0, "tile_bands": 2},
+    "in_reset": {"budget": 1073, "plane_min": 2, "plane_max": 10, "tile_bands": 1},
+    "tiles": [["texture"], ["texture"]]
+  },
+  "commit_in_reset_same_tile": {
+    "gap": 0,
+    "gap_period": 256,
+    "gap_after": 127,
+    "store_refusals": false,
+    "before_reset": {"budget": 1536, "plane_min": 0, "plane_max": 10, "plane_offset": 0, "tile_bands": 1},
+    "in_reset": {"budget": 1073, "plane_min": 2, "plane_max": 10},
+    "tiles": [["texture"], ["texture"]]
   }
 }
diff --git a/tests/unit_slice.py b/tests/unit_slice.py
index 35aa28b..7d5bf45 100755
--- a/tests/unit_slice.py
+++ b/tests/unit_slice.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Build and run the slice with gaps in its sample input and check every output word against the model."""
+"""Build and run the slice on the cases in tests/cases and check every output word against the model."""
 
 import argparse
 import json
@@ -8,6 +8,7 @@ import re
 import subprocess
 import sys
 import time
+from dataclasses import replace
 from pathlib import Path
 
 ROOT = Path(__file__).resolve().parent.parent
@@ -21,7 +22,9 @@ BUILD = ROOT / "build" / "slice"
 # Each case gives its tiles (content names, one list a tile) and the budget of
 # every tile. The testbench keeps smp_valid low for `gap` cycles after each
 # accepted word whose index modulo `gap_period` is `gap_after`, and nowhere
-# else once the first word is in.
+# else once the first word is in. A case with `in_reset` commits the set
+# `before_reset`, asserts rst_n and commits the fields of `in_reset` over it,
+# then offers its tiles before the release.
 CASES = ROOT / "tests" / "cases" / "slice_gaps.json"
 TOP = "tb_slice_gaps"
 SRAM_MODELS = [
@@ -32,6 +35,8 @@ SRAM_MODELS = [
     "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
 ]
 BAND_WORDS = hte.WORDS_PER_BAND
+FIELD_REGISTERS = {"budget": 0x01, "plane_min": 0x02, "plane_max": 0x02, "plane_offset": 0x03, "tile_bands": 0x04}
+COMMIT_BUSY = 0x0003
 
 
 def build(folder, rtl_folder):
@@ -80,6 +85,54 @@ def make_run(name, case, encoder):
     return run
 
 
+def tiles_of(run, case):
+    words = []
+    first = 0
+    for names in case["tiles"]:
+        words += run.tile(names, first=first)
+        first += len(names)
+    return words
+
+
+def make_reset_run(name, case, encoder):
+    """Vectors of a commit made while rst_n is held.
+
+    Set A (before_reset) is committed and taken, rst_n is asserted, and set B (A with the in_reset
+    fields) is written and committed over the ring. The first tile word is offered before the release
+    and waits on smp_* through it. Returns the run and the output that set A would give.
+    """
+    run = make_vectors.Run(name, encoder)
+    before = hte.Config(**case["before_reset"])
+    after = replace(before, **case["in_reset"])
+    words = tiles_of(run, case)
+    run.commit(before)
+
+    run.op("RST_ASSERT")
+    run.op("DELAY", 0, 200)
+    for address in sorted({FIELD_REGISTERS[field] for field in case["in_reset"]}):
+        run.write(address, after.registers()[address])
+    run.write(0x05, 1)
+    run.op("RING", COMMIT_BUSY | make_vectors.RING_CHECK, make_vectors.frame(make_vectors.OP_READ, 0, 0x05, 0))
+
+    # first word held through the release
+    run.inputs.extend(words)
+    run.op("FEED", 0, len(run.inputs))
+    run.op("DELAY", 0, 200)
+    run.op("IN_BELOW", 0, 1)
+    run.op("RST_RELEASE")
+    run.committed = after
+    run.model = hte.SliceModel(after, encoder).run(words)
+    run.emitted = 0
+    run.take_bands()
+    assert len(run.bands) == sum(len(names) for names in case["tiles"])
+    run.finish(watchdog=len(words) + 40_000)
+
+    # set A must code the tiles otherwise, or the case could not tell the sets apart
+    kept = hte.output_words(hte.SliceModel(before, encoder).run(words).bands)
+    assert kept[0] != run.expected[0], "sets A and B give the same first header"
+    return run, kept
+
+
 def figures_of(output):
     return {m.group(1): int(m.group(2)) for m in re.finditer(r"^FIGURE (\w+) (\d+)$", output, re.MULTILINE)}
 
@@ -89,11 +142,13 @@ def main():
     parser.add_argument("--case", action="append", help="run only this case")
     parser.add_argument("--gap", type=int, help="another gap for every case, in cycles")
     parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="another RTL folder")
+    parser.add_argument("--build", type=Path, default=BUILD, help="build and vectors folder")
     parser.add_argument("--corrupt", action="store_true", help="flip one expected output word, so the case must fail")
     args = parser.parse_args()
 
     cases = json.loads(CASES.read_text())
-    binary = build(BUILD if args.rtl == ROOT / "rtl" else BUILD / "other_rtl", args.rtl.resolve())
+    build_root = args.build.resolve()
+    binary = build(build_root if args.rtl == ROOT / "rtl" else build_root / "other_rtl", args.rtl.resolve())
     encoder = hte.Encoder()
     passed = 0
     failed = 0
@@ -101,8 +156,12 @@ def main():
         case = dict(cases[name])
         if args.gap is not None:
             case["gap"] = args.gap
-        folder = BUILD / name
-        run = make_run(name, case, encoder)
+        folder = build_root / name
+        kept = None
+        if "in_reset" in case:
+            run, kept = make_reset_run(name, case, encoder)
+        else:
+            run = make_run(name, case, encoder)
         if args.corrupt:
             word, last = run.expected[len(run.expected) // 2]
             run.expected[len(run.expected) // 2] = (word ^ 1, last)
@@ -119,9 +178,15 @@ def main():
 
         faults = [line for line in output.splitlines() if line.startswith("ERROR") or "%Error" in line]
         lines = [line for line in output.splitlines() if not line.startswith("- ")]
+        mismatch = re.search(r"output word (\d+): got ([0-9a-f]+) last (\d)", output)
+        if kept and mismatch:
+            index = int(mismatch.group(1))
+            if index < len(kept) and kept[index] == (int(mismatch.group(2), 16), mismatch.group(3) == "1"):
+                faults.append(f"output word {index} is the one set A gives, so the slice coded with the set "
+                              "committed before rst_n")
         if result.returncode != 0 or lines[-1:] != ["PASS"]:
             faults.append(f"the simulation did not end with PASS, see {folder / 'run.txt'}")
-        elif figures.get("refused_cycles", 0) == 0:
+        elif case.get("store_refusals", True) and figures.get("refused_cycles", 0) == 0:
             faults.append("the store never refused port 3, so the case does not reach the room flag")
 
         if faults:
@@ -131,6 +196,11 @@ def main():
                 print("  " + fault)
         else:
             passed += 1
+            if kept:
+                headers = ", ".join(f"{band.words[0]:016x}" for band in run.bands)
+                print(f"ok   {name} ({len(run.bands)} bands, {figures['words_out']} words out, {figures['cycles']} cycles "
+                      f"in {seconds:.1f} s; headers {headers} with set B, {kept[0][0]:016x} first with set A)")
+                continue
             print(f"ok   {name} ({len(run.bands)} bands, {figures['words_out']} words out, {figures['cycles']} cycles "
                   f"in {seconds:.1f} s; port 3 refused in {figures['refused_cycles']} cycles, at most "
                   f"{figures['refused_longest_run']} in a row, {figures['refused_in_16']} in 16 and "

diff --git a/rtl/hte_dwt.sv b/rtl/hte_dwt.sv
index 6286792..7c86511 100644
--- a/rtl/hte_dwt.sv
+++ b/rtl/hte_dwt.sv
@@ -45,7 +45,9 @@ module hte_dwt (
   output logic             level2_done,
   output logic             level2_done_half,
   output logic             level3_done,
-  output logic             level3_done_half
+  output logic             level3_done_half,
+  output logic             level2_idle,
+  output logic             level2_closing
 );
 
   // groups of six columns
@@ -266,6 +268,7 @@ module hte_dwt (
   logic [7:0]       deep_address;
   logic [1:0][63:0] deep_data;
   logic             deep_grant;
+  logic [2:0]       level2_jobs;
   logic [1:0]       second_ring_valid;
   logic [1:0][7:0]  second_ring_address;
   logic [1:0][63:0] second_ring_data;
@@ -309,9 +312,19 @@ module hte_dwt (
     .level2_done_half (level2_done_half),
     .level3_done      (level3_done),
     .level3_done_half (level3_done_half),
+    .level2_jobs      (level2_jobs),
     .active           (deep_active)
   );
 
+  // Level 1 writes LL1 row r from input row 2r + 2 on. For r even that
+  // overwrites row r - 4, which the job of rows r - 4 to r - 2 reads last, so
+  // the sample input holds input rows 2, 6, 10 and 14 of a band until no
+  // level-2 job is queued or running. Odd rows then need no wait. Row 0 of a
+  // tile goes to a slot that the tile before's closing job, its last, never
+  // reads, so there one job may be left.
+  assign level2_idle = !post_valid && level2_jobs == 3'd0;
+  assign level2_closing = 3'(post_valid) + level2_jobs <= 3'd1;
+
   // row-state memories
   hte_dwt_memory u_memory (
     .clk                 (clk),
diff --git a/rtl/hte_dwt_deep.sv b/rtl/hte_dwt_deep.sv
index 7cf0607..d1765cc 100644
--- a/rtl/hte_dwt_deep.sv
+++ b/rtl/hte_dwt_deep.sv
@@ -39,6 +39,7 @@ module hte_dwt_deep (
   output logic             level2_done_half,
   output logic             level3_done,
   output logic             level3_done_half,
+  output logic [2:0]       level2_jobs,
   output logic             active
 );
 
@@ -560,6 +561,10 @@ module hte_dwt_deep (
     level3_done_half <= write_half;
   end
 
+  // A level-2 job reads the LL1 ring until it ends, so it counts from its
+  // post until then.
+  assign level2_jobs = 3'(second_count) + 3'(job_valid && !job_level);
+
   assign active = post_valid || job_valid || second_count != 2'd0 || third_count != 2'd0
                || return_valid != '0 || pair_valid
                || drain != 3'd0 || ring_valid != 2'b00 || !output_empty
diff --git a/rtl/hte_slice.sv b/rtl/hte_slice.sv
index 05249c6..22b2c75 100644
--- a/rtl/hte_slice.sv
+++ b/rtl/hte_slice.sv
@@ -42,6 +42,11 @@ module hte_slice #(
 
   import hte_pkg::*;
 
+  // The ring's LAST register and the lane buffers' floorplan take one to three lanes.
+  if (LANES < 1 || LANES > 3) begin : g_lanes_range
+    $error("hte_slice: LANES is %0d, and the slice takes one to three lanes", LANES);
+  end
+
   // resets
   logic clk_reset_n;
   logic ring_reset_n;
@@ -107,6 +112,8 @@ module hte_slice #(
   logic [PLANE_BITS-1:0]      band_plane_offset;
   logic [TILE_BANDS_BITS-1:0] band_index;
   logic                       band_last;
+  logic                       level2_idle;
+  logic                       level2_closing;
   logic                       pix_valid;
   logic [19:0]                pix_data;
   logic                       pix_tile_start;
@@ -127,6 +134,8 @@ module hte_slice #(
     .half_taken        (half_taken),
     .level1_free       (level1_free),
     .half_free         (half_free),
+    .level2_idle       (level2_idle),
+    .level2_closing    (level2_closing),
     .band_start        (band_start),
     .band_half         (band_half),
     .band_budget       (band_budget),
@@ -175,7 +184,9 @@ module hte_slice #(
     .level2_done      (level2_done),
     .level2_done_half (level2_done_half),
     .level3_done      (level3_done),
-    .level3_done_half (level3_done_half)
+    .level3_done_half (level3_done_half),
+    .level2_idle      (level2_idle),
+    .level2_closing   (level2_closing)
   );
 
   // coefficient store
diff --git a/rtl/hte_smp.sv b/rtl/hte_smp.sv
index 53efc88..d71e907 100644
--- a/rtl/hte_smp.sv
+++ b/rtl/hte_smp.sv
@@ -3,7 +3,9 @@
 // leaves on pix_* at the next edge, because the lifting cannot wait. The ready
 // flop looks one word ahead and holds words 0, 256 and 768 of each band until
 // the band before in the same store half has been taken for coding, has had its
-// level-1 blocks read, and has been read completely.
+// level-1 blocks read, and has been read completely. It also holds the first
+// word of input rows 2, 6, 10 and 14 until the lifting has no level-2 job left
+// (at row 2 of a tile, none but the tile before's closing job).
 module hte_smp (
   input  logic        clk,
   input  logic        reset_n,
@@ -21,6 +23,8 @@ module hte_smp (
   input  logic [1:0]  half_taken,
   input  logic [1:0]  level1_free,
   input  logic [1:0]  half_free,
+  input  logic        level2_idle,
+  input  logic        level2_closing,
   output logic        band_start,
   output logic        band_half,
   output logic [11:0] band_budget,
@@ -47,6 +51,11 @@ module hte_smp (
   localparam logic [10:0] LEVEL1_WORD = 11'(2 * WORDS_PER_ROW);
   localparam logic [10:0] DEEP_WORD = 11'(6 * WORDS_PER_ROW);
 
+  // Input rows 2, 6, 10 and 14 start level 1's writes of an even LL1 row,
+  // which wait until the lifting has no level-2 job left, or at most the
+  // tile before's closing job at row 2 of a tile.
+  localparam logic [8:0] RING_WORD = 9'(2 * WORDS_PER_ROW);
+
   // framing state
   logic        in_tile;
   logic [10:0] word_count;
@@ -115,27 +124,44 @@ module hte_smp (
   end
 
   // ready, one word ahead
-  logic [10:0] next_word;
-  logic        opening_half;
+  // smp_valid and smp_data arrive late in the cycle, so each gate is worked
+  // out both for the word count as it stands and for one more, and the
+  // transfer picks between them last. The next word is 0 only with no band
+  // opened in this cycle, so the half it opens is the one after the current.
+  logic        counted;
   logic        current_half;
+  logic [10:0] word_on;
+  logic [1:0]  gate_for;
   logic        gate_open;
 
   // word_count is 0 outside a tile, so a tile start counts on to 1 like any word 0
+  assign counted = transfer & (in_tile | smp_data[31]);
+  assign current_half = ~next_half;
+  assign word_on = word_count + 11'd1;
+
   always_comb begin
-    next_word = (transfer & (in_tile | smp_data[31])) ? word_count + 11'd1 : word_count;
-    opening_half = next_half ^ first_word;
-    current_half = ~next_half;
-    if (next_word == '0) begin
-      gate_open = half_taken[opening_half];
-    end else if (next_word == LEVEL1_WORD) begin
-      gate_open = level1_free[current_half];
-    end else if (next_word == DEEP_WORD) begin
-      gate_open = half_free[current_half];
-    end else begin
-      gate_open = 1'b1;
+    for (int step = 0; step < 2; step++) begin
+      logic [10:0] word;
+      word = (step == 1) ? word_on : word_count;
+      if (word == '0) begin
+        gate_for[step] = half_taken[next_half];
+      end else if (word == LEVEL1_WORD) begin
+        gate_for[step] = level1_free[current_half];
+      end else if (word == DEEP_WORD) begin
+        gate_for[step] = half_free[current_half];
+      end else begin
+        gate_for[step] = 1'b1;
+      end
+      if (word == LEVEL1_WORD && band_count == '0) begin
+        gate_for[step] = gate_for[step] & level2_closing;
+      end else if (word[8:0] == RING_WORD) begin
+        gate_for[step] = gate_for[step] & level2_idle;
+      end
     end
   end
 
+  assign gate_open = counted ? gate_for[1] : gate_for[0];
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       smp_ready <= 1'b0;

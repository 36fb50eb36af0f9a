diff --git a/rtl/hte_rate.sv b/rtl/hte_rate.sv
index c382673..66154e1 100644
--- a/rtl/hte_rate.sv
+++ b/rtl/hte_rate.sv
@@ -1,11 +1,13 @@
 // Rate control: plane estimate, lane start and the choice of candidate.
 // On estimate_request we read the histogram from bin 15 down, one bin a cycle,
 // and keep the count and the bit sum of the coefficients above the plane, so
-// bytes(q) needs only additions. The smallest plane in the limits that fits
-// is offset, clamped and kept with its half. The lanes start when the store,
-// the estimate and the output are all ready, and once every lane has reported
-// we send the first candidate, deepest first, whose passes all fit the lane's
-// buffer and whose total fits the budget.
+// bytes(q) needs only additions. The smallest plane in the limits whose
+// estimate fits with a margin of 3/8 byte a bit is the safe plane; lane 0 goes
+// one plane deeper if the plain estimate fits there, so lane 1 always codes
+// at the safe plane or above. The result is offset, clamped and kept with its
+// half. The lanes start when the store, the estimate and the output are all
+// ready, and once every lane has reported we send the first candidate, deepest
+// first, whose passes all fit the lane's buffer and whose total fits the budget.
 module hte_rate #(
   parameter int LANES = 2
 ) (
@@ -69,18 +71,28 @@ module hte_rate #(
   logic [12:0] above_count;
   logic [16:0] above_bits;
 
-  logic [13:0] walk_bytes;
-  logic        walk_fits;
+  logic [16:0] next_bits;
+  logic [17:0] safe_bits;
+  logic        safe_fits;
+  logic        next_fits;
   logic        walk_in_limits;
+  logic        next_in_limits;
   logic [5:0]  offset_plane;
   logic [3:0]  final_plane;
 
   assign hist_bin = walk_bin;
 
-  // above_bits is S2(q) - (q - 2) * S1(q), kept directly
-  assign walk_bytes = above_bits[16:3];
-  assign walk_fits = walk_bytes <= {2'b00, walk_budget};
+  // above_bits is S2(q) - (q - 2) * S1(q), kept directly, and next_bits the same at q - 1
+  assign next_bits = above_bits + {4'd0, above_count} + {4'd0, hist_count} + {3'd0, hist_count, 1'b0};
+
+  // The plain estimate runs up to 1.7 times short of the cleanup bytes, and up to
+  // 2.2 times when the band before left no level-3 bins, so the safe plane
+  // takes it at 3 times: floor(3 * above_bits / 8) <= budget.
+  assign safe_bits = {1'b0, above_bits} + {above_bits, 1'b0};
+  assign safe_fits = safe_bits <= {3'b000, walk_budget, 3'b111};
+  assign next_fits = next_bits[16:3] <= {2'b00, walk_budget};
   assign walk_in_limits = walk_plane >= walk_plane_min && walk_plane <= walk_plane_max;
+  assign next_in_limits = walk_plane > walk_plane_min;
 
   // offset and clamp
   always_comb begin
@@ -151,10 +163,14 @@ module hte_rate #(
 
           // hist_count is the count of bin walk_plane here
           ESTIMATE_WALK: begin
-            if (walk_fits && walk_in_limits) begin
-              walk_best <= walk_plane;
+            if (safe_fits && walk_in_limits) begin
+              if (next_fits && next_in_limits) begin
+                walk_best <= walk_plane - 4'd1;
+              end else begin
+                walk_best <= walk_plane;
+              end
             end
-            above_bits <= above_bits + {4'd0, above_count} + {4'd0, hist_count} + {3'd0, hist_count, 1'b0};
+            above_bits <= next_bits;
             above_count <= above_count + hist_count;
             walk_bin <= walk_bin - 4'd1;
             walk_plane <= walk_plane - 4'd1;

diff --git a/model/slice.py b/model/slice.py
index b0699d8..db9cd9b 100644
--- a/model/slice.py
+++ b/model/slice.py
@@ -147,22 +147,40 @@ def histogram(blocks):
     return [int(count) for count in counts]
 
 
-def estimate_bytes(bins, plane):
+def estimate_bits(bins, plane):
+    """S2(q) - (q - 2) * S1(q): eight times the plain estimate."""
     above = [(e, count) for e, count in enumerate(bins) if e > plane]
-    count_sum = sum(count for _, count in above)
-    weighted_sum = sum(e * count for e, count in above)
-    return (weighted_sum - (plane - 2) * count_sum) // 8
+    return sum(e * count for e, count in above) - (plane - 2) * sum(count for _, count in above)
+
+
+def estimate_bytes(bins, plane):
+    return estimate_bits(bins, plane) // 8
+
+
+def safe_bytes(bins, plane):
+    """The plain estimate taken three times, the margin of the safe plane."""
+    return 3 * estimate_bits(bins, plane) // 8
 
 
 def choose_plane(bins, config):
-    """The band's plane p from its histogram and the snapshot's limits."""
+    """The band's plane p from its histogram and the snapshot's limits.
+
+    The safe plane is the smallest plane in the limits whose estimate fits
+    three times over. Lane 0 goes one plane deeper when the plain estimate
+    fits there and that plane is within the limits, so lane 1 always codes
+    at the safe plane or a coarser one.
+    """
     plane_min = config.plane_min & 0xF
     plane_max = max(plane_min, config.plane_max & 0xF)
     budget = min(config.budget, BUFFER_BYTES)
     estimate = plane_max
     for plane in range(plane_min, plane_max + 1):
-        if estimate_bytes(bins, plane) <= budget:
-            estimate = plane
+        if safe_bytes(bins, plane) <= budget:
+            deeper = plane - 1
+            if deeper >= plane_min and estimate_bytes(bins, deeper) <= budget:
+                estimate = deeper
+            else:
+                estimate = plane
             break
     plane = min(max(estimate + config.offset, plane_min), plane_max)
     return estimate, plane

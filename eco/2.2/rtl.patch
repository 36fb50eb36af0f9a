diff --git a/rtl/hte_ring.sv b/rtl/hte_ring.sv
index 0e34792..72524e7 100644
--- a/rtl/hte_ring.sv
+++ b/rtl/hte_ring.sv
@@ -393,7 +393,15 @@ module hte_ring #(
     .data_out (config_request_synced)
   );
 
-  // Every transfer answers a pending fetch, because it carries the committed set.
+  // A transfer whose request is already up in the last cycle of the settle may have been
+  // loaded before rst_n was released, so it can miss a commit made during the reset. We
+  // acknowledge it there without taking its set, and the fetch, still pending, brings a
+  // fresh transfer. A later transfer was loaded after the release, so it carries every
+  // such commit and answers the fetch.
+  logic clk_settle_last;
+
+  assign clk_settle_last = clk_settle_count == CLK_SETTLE_BITS'((1 << CLK_SETTLE_BITS) - 2);
+
   always_ff @(posedge clk or negedge clk_reset_n) begin
     if (!clk_reset_n) begin
       config_acknowledge <= 1'b0;
@@ -417,6 +425,8 @@ module hte_ring #(
       end else if (!config_request_synced && config_acknowledge) begin
         config_acknowledge <= 1'b0;
       end
+    end else if (clk_settle_last) begin
+      config_acknowledge <= config_request_synced;
     end
   end
 

--- a/rtl/mst_ingress.sv
+++ b/rtl/mst_ingress.sv
@@ -403,7 +403,7 @@
     end
 
     // Count malformed and dropped packets
-    // A clear by the register bus wins over a count at the same edge.
+    // A clear at the edge of a count leaves 1, so the event is kept
     assign malformed_selected = reg_address == ADDRESS_MALFORMED_COUNT;
 
     always_comb begin
@@ -415,7 +415,7 @@
         if (!reset_n_q)
             malformed_count <= '0;
         else if (reg_valid && reg_write && malformed_selected)
-            malformed_count <= '0;
+            malformed_count <= {15'd0, malformed_event};
         else if (malformed_event && malformed_count != COUNT_MAX)
             malformed_count <= malformed_count + 16'd1;
     end
@@ -425,7 +425,7 @@
             if (!reset_n_q)
                 drop_count[k] <= '0;
             else if (reg_valid && reg_write && drop_selected[k])
-                drop_count[k] <= '0;
+                drop_count[k] <= {15'd0, drop_event[k]};
             else if (drop_event[k] && drop_count[k] != COUNT_MAX)
                 drop_count[k] <= drop_count[k] + 16'd1;
         end
--- a/rtl/mst_slot_allocator.sv
+++ b/rtl/mst_slot_allocator.sv
@@ -304,8 +304,10 @@
   // Count underflows
   always_ff @(posedge clk) begin
     for (int k = 0; k < 4; k++) begin
-      if (!reset_n_q || (access_write && underflow_selected[k])) begin
+      if (!reset_n_q) begin
         underflow_count[k] <= '0;
+      end else if (access_write && underflow_selected[k]) begin
+        underflow_count[k] <= {15'd0, underflow[k]};
       end else if (underflow[k] && underflow_count[k] != 16'hFFFF) begin
         underflow_count[k] <= underflow_count[k] + 16'd1;
       end

diff --git a/rtl/position_solver.sv b/rtl/position_solver.sv
index b16444c..2f800a1 100644
--- a/rtl/position_solver.sv
+++ b/rtl/position_solver.sv
@@ -55,6 +55,7 @@ module position_solver (
   logic waiting;
   logic emit_done;
   logic pos_taken;
+  logic count_rst_n;
   logic take_left;
   logic take_top;
 
@@ -516,12 +517,22 @@ module position_solver (
   always_ff @(posedge clk) begin
     if (!rst_leaf_n) begin
       pos_taken <= 1'b0;
-      place_count <= 16'd0;
     end else begin
       pos_taken <= pos_valid & pos_ready;
-      if (pos_taken) begin
-        place_count <= place_count + 16'd1;
-      end
+    end
+  end
+
+  // Clear the count a stage after the leaf reset, so that a record taken as
+  // the port closes stays counted for two cycles, which a cfg_clk edge samples
+  always_ff @(posedge clk) begin
+    count_rst_n <= rst_leaf_n;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!count_rst_n) begin
+      place_count <= 16'd0;
+    end else if (pos_taken) begin
+      place_count <= place_count + 16'd1;
     end
   end
 

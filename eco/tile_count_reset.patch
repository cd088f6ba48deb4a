diff --git a/rtl/block_sequencer.sv b/rtl/block_sequencer.sv
index 4f15ae7..ace6f7c 100644
--- a/rtl/block_sequencer.sv
+++ b/rtl/block_sequencer.sv
@@ -84,6 +84,7 @@ module block_sequencer (
   logic        drain_block_issued;
   logic [4:0]  drain_in_flight;
   logic [10:0] sent_blocks;
+  logic        count_rst_n;
   logic        tile_done;
 
   // Saturation flags
@@ -244,7 +245,6 @@ module block_sequencer (
     if (!leaf_rst_n) begin
       tile_active <= 1'b0;
       sent_blocks <= '0;
-      tile_count <= '0;
     end else if (place_take) begin
       tile_active <= 1'b1;
       sent_blocks <= '0;
@@ -252,11 +252,24 @@ module block_sequencer (
       sent_blocks <= sent_blocks + 11'(drain_block_sent);
       if (tile_done) begin
         tile_active <= 1'b0;
-        tile_count <= tile_count + 16'd1;
       end
     end
   end
 
+  // Clear the count a stage after the leaf reset, so that a tile that ends as
+  // the reset arrives stays counted for two cycles, which a cfg_clk edge samples
+  always_ff @(posedge gclk) begin
+    count_rst_n <= leaf_rst_n;
+  end
+
+  always_ff @(posedge gclk) begin
+    if (!count_rst_n) begin
+      tile_count <= '0;
+    end else if (leaf_rst_n & ~place_take & tile_done) begin
+      tile_count <= tile_count + 16'd1;
+    end
+  end
+
   assign blend_busy = tile_active;
 
   // Clear a flag in the cycle after its toggle is seen, unless an event sets it

--- a/rtl/top/rast_video_fifo_read.sv
+++ b/rtl/top/rast_video_fifo_read.sv
@@ -30,6 +30,7 @@
   logic [10:0] write_gray_seen;
   logic        write_alive_synced;
   logic [10:0] write_binary_seen;
+  logic [10:0] level_next;
 
   logic [10:0] read_binary;
   logic [10:0] read_binary_next;
@@ -186,29 +187,30 @@
   end
 
   // LEVEL AND HIGH-WATER MARK
+  // Both registers load from the same next level at the same edge, so that a counter snapshot,
+  // which takes both in one cycle, never shows the level above the mark. A clear sets the mark to
+  // the words stored at that edge.
   always_comb begin
     for (int index = 0; index < 11; index++) begin
       write_binary_seen[index] = ^(write_gray_seen >> index);
     end
   end
 
+  assign level_next = flush ? 11'd0 : write_binary_seen - read_binary;
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       level <= 11'd0;
-    end else if (flush) begin
-      level <= 11'd0;
     end else begin
-      level <= write_binary_seen - read_binary;
+      level <= level_next;
     end
   end
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       high_water <= 11'd0;
-    end else if (clear_counters) begin
-      high_water <= 11'd0;
-    end else if (level > high_water) begin
-      high_water <= level;
+    end else if (clear_counters || level_next > high_water) begin
+      high_water <= level_next;
     end
   end
 

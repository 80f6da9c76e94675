--- a/tb/rast_top_tb.sv
+++ b/tb/rast_top_tb.sv
@@ -2318,6 +2318,141 @@
       fail($sformatf("after the held core reset: CHUNK_COUNT %0d", data));
   endtask
 
+  // FIFO LEVEL AGAINST ITS MARK
+  // Every FIFO_LEVEL read is checked in its own data phase while level_watch is set, so the reads
+  // can run back to back with other transfers between them.
+  localparam int LEVEL_FIRST_READS = 300;
+  localparam int LEVEL_STALL_SAMPLES = 1200;
+  localparam int LEVEL_STALL_MIN = 256;    // words that show the stream really stalled
+  // A mark that a clear left below the level would stand for one core cycle, and only a snapshot
+  // sent in that cycle shows it. A stalled stream keeps the counter handshake busy, so the clears
+  // are written 17 clk_fab cycles apart, which moves them against the handshake by one or two core
+  // cycles each time and passes every phase more than once.
+  localparam int LEVEL_CLEARS = 128;
+  localparam int LEVEL_CLEAR_SPACING = 17;
+
+  bit level_watch = 1'b0;
+  bit level_mark_rises = 1'b0;             // no clear while watched
+  bit level_read_phase = 1'b0;
+  int level_highest = 0;
+  int level_reads = 0;
+  logic [31:0] level_last = '0;
+  string level_label = "";
+
+  always @(posedge clk_fab)
+    level_read_phase = ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite && ahb_haddr[11:2] == FIFO_LEVEL[11:2];
+
+  always @(negedge clk_fab) begin
+    if (level_watch && level_read_phase) begin
+      level_reads++;
+      if (ahb_hrdata[10:0] > ahb_hrdata[26:16])
+        fail($sformatf("%s: FIFO_LEVEL %h, level %0d above its mark %0d", level_label, ahb_hrdata,
+                       ahb_hrdata[10:0], ahb_hrdata[26:16]));
+      else if (level_mark_rises && ahb_hrdata[26:16] < level_highest)
+        fail($sformatf("%s: FIFO_LEVEL %h, mark %0d below the level %0d read before", level_label, ahb_hrdata,
+                       ahb_hrdata[26:16], level_highest));
+      if (ahb_hrdata[10:0] > level_highest)
+        level_highest = ahb_hrdata[10:0];
+      level_last = ahb_hrdata;
+    end
+  end
+
+  // Both ends wait for a clk_fab edge, since a transfer's data is taken on the negedge at which
+  // ahb_execute returns.
+  task automatic level_watch_start(string label, bit mark_rises);
+    @(posedge clk_fab);
+    level_label = label;
+    level_mark_rises = mark_rises;
+    level_highest = 0;
+    level_reads = 0;
+    level_watch = 1'b1;
+  endtask
+
+  task automatic level_watch_stop(int expected_reads);
+    @(posedge clk_fab);
+    level_watch = 1'b0;
+    if (level_reads != expected_reads)
+      fail($sformatf("%s: %0d FIFO_LEVEL reads checked, %0d issued", level_label, level_reads, expected_reads));
+  endtask
+
+  task automatic level_reads_push(int count);
+    repeat (count)
+      ahb_ops.push_back(ahb_op(1'b0, FIFO_LEVEL));
+  endtask
+
+  // FIRST WORD AFTER A CLEAR
+  task automatic level_first_word();
+    string label = "first word after a clear";
+    clear_counters();
+    reg_expect(FIFO_LEVEL, 32'h0, label);
+    line_flat(6, y_for_level(100));
+
+    level_watch_start(label, 1'b1);
+    fork
+      begin
+        ahb_acquire();
+        level_reads_push(LEVEL_FIRST_READS);
+        ahb_execute();
+        ahb_lock = 1'b0;
+      end
+      begin
+        fab_cycles(20);
+        video_send_line(1'b0, 1'b0, 20);
+      end
+    join
+    level_watch_stop(LEVEL_FIRST_READS);
+    if (level_last[26:16] == 0 || level_last[26:16] < level_highest)
+      fail($sformatf("%s: FIFO_LEVEL %h at the end, the mark must count the words that passed", label, level_last));
+  endtask
+
+  // CLEAR WITH WORDS STORED
+  // A readout of one macro at every edge fills that partition's coalescing buffer, almost-full
+  // holds the stream, and the rest of the line piles up in the FIFO.
+  task automatic level_clear_stored();
+    string label = "clear_counters with words stored";
+    logic [31:0] data;
+    int reads = 0;
+    int standing;
+    hold_macro(0);
+    line_flat(LEVEL_STALL_SAMPLES, Y_BLACK);
+    video_send_line(1'b0, 1'b0, 20);
+    fab_cycles(SNAPSHOT_FAB_CYCLES + 16);
+
+    level_watch_start(label, 1'b0);
+    ahb_acquire();
+    level_reads_push(40);
+    reads += 40;
+    for (int clear = 0; clear < LEVEL_CLEARS; clear++) begin
+      ahb_ops.push_back(ahb_op(1'b1, COMMAND, 32'h2));
+      level_reads_push(LEVEL_CLEAR_SPACING - 1);
+      reads += LEVEL_CLEAR_SPACING - 1;
+    end
+    level_reads_push(2 * SNAPSHOT_FAB_CYCLES);
+    reads += 2 * SNAPSHOT_FAB_CYCLES;
+    ahb_execute();
+    ahb_lock = 1'b0;
+    level_watch_stop(reads);
+    standing = level_highest;
+    note($sformatf("%s: %0d words stood through %0d clears", label, standing, LEVEL_CLEARS));
+    if (standing < LEVEL_STALL_MIN)
+      fail($sformatf("%s: the level reached %0d words, the stream did not stall", label, standing));
+
+    // DRAIN
+    release_macro();
+    wait_settled(label);
+    counter_read(FIFO_LEVEL, data);
+    if (data[10:0] != 0 || data[26:16] < standing)
+      fail($sformatf("%s: FIFO_LEVEL %h after the drain, expected level 0 and a mark of at least %0d",
+                     label, data, standing));
+  endtask
+
+  task automatic test_fifo_level();
+    reset_all();
+    configure(CTRL_ENABLE);
+    level_first_word();
+    level_clear_stored();
+  endtask
+
   // RESETS OF ONE DOMAIN
   bit release_core_with_sample = 1'b0;
   bit release_vid_with_sample = 1'b0;
@@ -3408,6 +3543,7 @@
       "reset_alone": watchdog_us = 4000;
       "reset_min": watchdog_us = 6000;
       "reset_cross": watchdog_us = 6000;
+      "fifo_level": watchdog_us = 500;
       "timer_fill": watchdog_us = 200000;
       default: watchdog_us = 10;
     endcase
@@ -3419,7 +3555,7 @@
       end
     join_none
     if (!(test_name inside {"workload", "throughput", "idle", "gating", "sweeps", "hazards", "registers",
-                            "overflow", "reset_alone", "reset_min", "reset_cross", "timer_fill"})) begin
+                            "overflow", "reset_alone", "reset_min", "reset_cross", "fifo_level", "timer_fill"})) begin
       fail($sformatf("unknown run %s", test_name));
       run_done = 1'b1;
     end
@@ -3516,6 +3652,14 @@
       run_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "fifo_level") begin
+      test_fifo_level();
+      run_done = 1'b1;
+    end
+  end
 
   initial begin
     wait (run_chosen);

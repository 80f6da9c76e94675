diff -ruN a/tb/rast_top_tb.sv b/tb/rast_top_tb.sv
--- a/tb/rast_top_tb.sv
+++ b/tb/rast_top_tb.sv
@@ -25,6 +25,7 @@
 
   localparam logic [31:0] CTRL_ENABLE = 32'h1;
   localparam logic [31:0] CTRL_TIMER = 32'h8;
+  localparam logic [31:0] CTRL_HOLD = 32'h80;
 
   localparam int STATUS_SWEEP = 0;
   localparam int STATUS_IDLE = 1;
@@ -602,6 +603,8 @@
         read_hold = 1'b1;
       else if (word == 32'h4000_0002)
         read_hold = 1'b0;
+      else if (word[31:24] == 8'h41)
+        write_ctrl_now({8'h00, word[23:0]});
       else if (word[30])
         fail($sformatf("%s: unknown video word %h", path, word));
       else
@@ -970,6 +973,14 @@
     reg_write(CTRL, value);
   endtask
 
+  // Starts a CTRL write and returns at once, so the video goes on during the transfer.
+  task automatic write_ctrl_now(logic [31:0] value);
+    ctrl_value = value;
+    fork
+      reg_write(CTRL, value);
+    join_none
+  endtask
+
   function automatic logic [31:0] ctrl_word(bit enable, bit vector, bit decay, bit timer, int shift);
     return {25'h0, 3'(shift), timer, decay, vector, enable};
   endfunction
@@ -1770,7 +1781,7 @@
   // REGISTERS
   logic [11:0] register_address [13] = '{CTRL, H_SCALE, LUMA, CHROMA, TIMER_PERIOD, COMMAND, STATUS,
                                          OVERFLOW_COUNT, CHUNK_COUNT, WAIT_CYCLES, STALL_CYCLES, FIFO_LEVEL, ID};
-  logic [31:0] register_mask [5] = '{32'h0000_007F, 32'h0000_0FFF, 32'h0FFF_03FF, 32'h0FFF_0FFF, 32'h00FF_FFFF};
+  logic [31:0] register_mask [5] = '{32'h0000_00FF, 32'h0000_0FFF, 32'h0FFF_03FF, 32'h0FFF_0FFF, 32'h00FF_FFFF};
   logic [31:0] register_reset [5] = '{CTRL_RESET, H_SCALE_RESET, LUMA_RESET, CHROMA_RESET, TIMER_RESET};
 
   // Reads every writable register and compares with shadow values.
@@ -3371,6 +3382,622 @@
     mark("end of the resets from idle");
   endtask
 
+  // HOLD
+  // The hold bit exists only in the metal ECO build. Every run below expects it to read back and
+  // to stop drawing, so these runs fail on the frozen and late-kit builds.
+
+  // The hold run chains its parts, so a reset can follow a wait for a clk_core edge. The delay
+  // keeps it off that edge, where the reset would race the display port checks.
+  task automatic hold_reset();
+    #(INPUT_DELAY_NS);
+    reset_all();
+  endtask
+
+  // Runs every phase of a model case, with each phase's counters against the model's. The model
+  // starts every case from reset values and an empty raster.
+  task automatic run_hold_case(string name);
+    int phase = 0;
+    hold_reset();
+    if (!file_exists($sformatf("tests/cases/%s/p0/meta.hex", name)))
+      fail($sformatf("missing case tests/cases/%s", name));
+    while (file_exists($sformatf("tests/cases/%s/p%0d/meta.hex", name, phase))) begin
+      string label = $sformatf("%s p%0d", name, phase);
+      clear_counters();
+      run_case_phase(name, $sformatf("p%0d", phase));
+      check_meta_count(CHUNK_COUNT, 0, label);
+      check_meta_count(OVERFLOW_COUNT, 1, label);
+      phase++;
+    end
+  endtask
+
+  task automatic expect_counter(logic [11:0] address, logic [31:0] expected, string label);
+    logic [31:0] value;
+    counter_read(address, value);
+    if (value != expected)
+      fail($sformatf("%s: register %03h reads %0d, expected %0d", label, address, value, expected));
+  endtask
+
+  // Every row of the range holds nothing or exactly the flat line of `samples` drawn at its level.
+  task automatic check_lines_whole_or_absent(string label, int first_level, int last_level, int samples,
+                                             output int whole);
+    whole = 0;
+    read_rows(first_level, last_level);
+    for (int level = first_level; level <= last_level; level++) begin
+      expect_zero();
+      line_flat(samples, y_for_level(level));
+      void'(expect_wave_line(samples, 1'b1, 1'b1));
+      if (row_equals(level, 1'b1))
+        whole++;
+      else if (!row_zero(level))
+        fail($sformatf("%s: line at level %0d is neither whole nor absent (row sum %0d)", label, level,
+                       row_sum(level)));
+    end
+  endtask
+
+  // LINES WITH A BACKLOG
+  // A line that ends in full-height spans (waveform) or in jumps across the whole width
+  // (vectorscope) still has thousands of chunks to issue after its last sample, with its last
+  // words waiting in the FIFO. Hold written just after that sample reaches the core long before
+  // the next line's start word is read.
+  localparam int BACKLOG_HEAD = 312;    // flat samples before the heavy tail
+  localparam int BACKLOG_TAIL = 200;    // alternating samples, 16 chunks each
+  localparam int BACKLOG_POINTS = 120;  // flat vectorscope points before the jumps
+  localparam int BACKLOG_JUMPS = 12;    // points alternating between columns 0 and 255
+  localparam int FOLLOWER_SAMPLES = 400;
+
+  function automatic void line_backlog(bit vector, int level);
+    if (vector) begin
+      line_point(BACKLOG_POINTS, 512, 512);
+      for (int pair = 0; pair < BACKLOG_POINTS; pair++)
+        line_c[2 * pair + 1] = cr_for_level(level);
+      for (int jump = 0; jump < BACKLOG_JUMPS; jump++) begin
+        line_y.push_back(512);
+        line_c.push_back(jump % 2 == 0 ? 0 : 1023);
+        line_y.push_back(512);
+        line_c.push_back(cr_for_level(level));
+      end
+    end else begin
+      line_flat(BACKLOG_HEAD, y_for_level(level));
+      for (int sample = 0; sample < BACKLOG_TAIL; sample++) begin
+        line_y.push_back(y_for_level(sample % 2 == 0 ? 0 : 255));
+        line_c.push_back(512);
+      end
+    end
+  endfunction
+
+  function automatic void line_follower(bit vector, int level);
+    if (vector) begin
+      line_point(FOLLOWER_SAMPLES / 2, 512, cr_for_level(level));
+      for (int pair = 0; pair < FOLLOWER_SAMPLES / 2; pair++)
+        line_c[2 * pair] = 200 + 3 * pair;
+    end else begin
+      line_flat(FOLLOWER_SAMPLES, y_for_level(level));
+    end
+  endfunction
+
+  function automatic int cr_for_level(int level);
+    for (int cr = 0; cr < 1024; cr++)
+      if (vector_level(cr) == level)
+        return cr;
+    return 1023;
+  endfunction
+
+  // Adds the whole line to the bounds and returns its chunks.
+  function automatic int expect_line(bit vector);
+    if (vector)
+      return expect_vector_line(line_y.size() / 2);
+    return expect_wave_line(line_y.size(), 1'b1, 1'b1);
+  endfunction
+
+  // Vectorscope points from the interface note's segment rule, for any Cb and Cr.
+  function automatic int expect_vector_line(int pairs);
+    int chunks = 0;
+    int previous_column = 0;
+    int previous_level = 0;
+    for (int pair = 0; pair < pairs; pair++) begin
+      int column = vector_column(line_c[2 * pair]);
+      int level = vector_level(line_c[2 * pair + 1]);
+      int distance = column > previous_column ? column - previous_column : previous_column - column;
+      if (pair == 0 || distance == 0) begin
+        int low = pair == 0 ? level : (previous_level < level ? previous_level : level);
+        int high = pair == 0 ? level : (previous_level < level ? level : previous_level);
+        for (int row = low; row <= high; row++)
+          expect_add(row, column, 1, 1);
+        chunks += span_chunks(low, high);
+      end else begin
+        int rise = level > previous_level ? level - previous_level : previous_level - level;
+        int slope = rise * ((131072 + distance) / (2 * distance));
+        int last = previous_level;
+        for (int step = 1; step <= distance; step++) begin
+          int offset = (step * slope + 32768) >>> 16;
+          int here = step == distance ? level : (level > previous_level ? previous_level + offset
+                                                                         : previous_level - offset);
+          int low = last < here ? last : here;
+          int high = last < here ? here : last;
+          int place = column > previous_column ? previous_column + step : previous_column - step;
+          for (int row = low; row <= high; row++)
+            expect_add(row, place, 1, 1);
+          chunks += span_chunks(low, high);
+          last = here;
+        end
+      end
+      previous_column = column;
+      previous_level = level;
+    end
+    return chunks;
+  endfunction
+
+  task automatic hold_with_backlog(bit vector);
+    string mode = vector ? "vectorscope" : "waveform";
+    logic [31:0] drawn = ctrl_word(1, vector, 0, 0, 3);
+    int chunks = 0;
+    configure(drawn, 2048);
+    line_flat(2, 512);
+    video_send_line(1'b1, 1'b1, 100);
+    wait_settled({mode, " backlog: mode"});
+    clear_raster({mode, " backlog: clear"});
+    clear_counters();
+    expect_zero();
+
+    // SET BEHIND THE BACKLOG
+    line_backlog(vector, 40);
+    chunks += expect_line(vector);
+    video_send_line(1'b0, 1'b0, 0);
+    write_ctrl_now(drawn | CTRL_HOLD);
+    video_idle(150);
+    line_follower(vector, 70);
+    video_send_line(1'b0, 1'b0, 100);
+    wait_settled({mode, " backlog: hold set"});
+    check_raster($sformatf("%s: line with a backlog drawn whole, the next line held", mode));
+
+    // SET AND CLEARED INSIDE THE BACKLOG
+    // The next line passes the pins while hold is 1 but its start word is read after the release.
+    write_ctrl(drawn);
+    fab_cycles(100);
+    line_backlog(vector, 100);
+    chunks += expect_line(vector);
+    video_send_line(1'b0, 1'b0, 0);
+    write_ctrl_now(drawn | CTRL_HOLD);
+    video_idle(150);
+    line_follower(vector, 130);
+    chunks += expect_line(vector);
+    fork
+      video_send_line(1'b0, 1'b0, 100);
+      begin
+        vid_cycles(100);
+        write_ctrl(drawn);
+      end
+    join
+    wait_settled({mode, " backlog: hold set and cleared"});
+    check_raster($sformatf("%s: hold set and cleared while the next line waits in the FIFO", mode));
+    expect_counter(CHUNK_COUNT, chunks, {mode, " backlog"});
+    expect_counter(OVERFLOW_COUNT, 0, {mode, " backlog"});
+  endtask
+
+  // HOLD AROUND A LINE START
+  // The write is swept from 60 clk_vid cycles before the start of a short line to 60 after it,
+  // so that it reaches the core before the line start word is read, while the line is in the
+  // pipeline and after its last chunk. Each line is drawn whole or held whole, and both outcomes
+  // must occur.
+  localparam int EDGE_SAMPLES = 48;
+  localparam int EDGE_OFFSETS = 21;
+  localparam int EDGE_STEP = 6;          // clk_vid cycles between offsets
+  localparam int EDGE_LEAD = 70;         // clk_vid cycles from the sweep's start to the line start
+  localparam int EDGE_FIRST_LEVEL = 30;
+
+  task automatic hold_around_line_start();
+    int whole;
+    configure(CTRL_ENABLE);
+    line_flat(2, 512);
+    video_send_line(1'b1, 1'b1, 100);
+    wait_settled("waveform mode for the line start sweep");
+    clear_raster("clear before the line start sweep");
+    for (int direction = 0; direction < 2; direction++) begin
+      logic [31:0] old_value = direction == 0 ? CTRL_ENABLE : CTRL_ENABLE | CTRL_HOLD;
+      logic [31:0] new_value = direction == 0 ? CTRL_ENABLE | CTRL_HOLD : CTRL_ENABLE;
+      int first_level = EDGE_FIRST_LEVEL + 100 * direction;
+      string label = direction == 0 ? "hold set around a line start" : "hold cleared around a line start";
+      for (int offset = 0; offset < EDGE_OFFSETS; offset++) begin
+        write_ctrl(old_value);
+        fab_cycles(100);
+        line_flat(EDGE_SAMPLES, y_for_level(first_level + offset));
+        @(posedge clk_vid);
+        fork
+          begin
+            video_idle(EDGE_LEAD);
+            video_send_line(1'b0, 1'b0, 100);
+          end
+          begin
+            vid_cycles(EDGE_LEAD - 60 + EDGE_STEP * offset);
+            write_ctrl(new_value);
+          end
+        join
+      end
+      write_ctrl(CTRL_ENABLE);
+      wait_settled(label);
+      check_lines_whole_or_absent(label, first_level, first_level + EDGE_OFFSETS - 1, EDGE_SAMPLES, whole);
+      note($sformatf("%s: %0d of %0d lines drawn", label, whole, EDGE_OFFSETS));
+      if (whole == 0 || whole == EDGE_OFFSETS)
+        fail($sformatf("%s: all %0d lines came out alike, the sweep missed the line start", label, EDGE_OFFSETS));
+    end
+  endtask
+
+  task automatic test_hold_lines();
+    hold_reset();
+    reg_expect(CTRL, CTRL_RESET, "CTRL after reset");
+    write_ctrl(CTRL_RESET | CTRL_HOLD);
+    reg_expect(CTRL, CTRL_RESET | CTRL_HOLD, "CTRL with hold written");
+    write_ctrl(CTRL_RESET);
+    run_hold_case("hold_waveform");
+    run_hold_case("hold_vectorscope");
+    hold_with_backlog(1'b0);
+    hold_with_backlog(1'b1);
+    hold_around_line_start();
+  endtask
+
+  // SWEEPS WHILE HELD
+  // A marker pixel in column 0 (H_SCALE 0) shows each decay. Frame start lines carry one pair
+  // at level 255, which is read alone since its hits and the decay meet in either order.
+  localparam int HOLD_MARKER_LEVEL = 90;
+  localparam int HOLD_MARKER_HITS = 200;
+  localparam int QUIET_POLLS = 300;      // STATUS reads, about 1,000 clk_fab cycles
+
+  function automatic logic [31:0] decay_ctrl(bit hold, bit timer);
+    return ctrl_word(1, 0, 1, timer, 1) | (hold ? CTRL_HOLD : 32'h0);
+  endfunction
+
+  task automatic frame_start_line(int blank = 100);
+    line_flat(2, 1023);
+    video_send_line(1'b1, 1'b0, blank);
+  endtask
+
+  task automatic expect_no_sweep(string label, int polls = QUIET_POLLS);
+    logic [31:0] status;
+    for (int poll = 0; poll < polls; poll++) begin
+      status_read(status);
+      if (status[STATUS_SWEEP]) begin
+        fail($sformatf("%s: a sweep is running or pending (STATUS %h)", label, status));
+        break;
+      end
+    end
+  endtask
+
+  task automatic expect_marker(string label, int expected);
+    int value;
+    read_pixel(HOLD_MARKER_LEVEL, 0, value);
+    if (value != expected)
+      fail($sformatf("%s: marker reads %0d, expected %0d", label, value, expected));
+  endtask
+
+  task automatic hold_frame_starts();
+    int marker = HOLD_MARKER_HITS;
+    longint done;
+    logic [31:0] status;
+    configure(decay_ctrl(0, 0), 0);
+    clear_raster("clear before the held frame starts");
+    line_flat(HOLD_MARKER_HITS, y_for_level(HOLD_MARKER_LEVEL));
+    video_send_line(1'b0, 1'b0, 100);
+    wait_settled("marker for the held frame starts");
+    expect_marker("marker drawn", marker);
+
+    // ONE DECAY WITHOUT HOLD
+    frame_start_line();
+    wait_sweep("frame start before hold", done);
+    marker = decay_value(marker, 1);
+    expect_marker("one frame start without hold", marker);
+
+    // FRAME STARTS WHILE HELD, THEN RELEASE
+    write_ctrl(decay_ctrl(1, 0));
+    fab_cycles(100);
+    for (int line = 0; line < 4; line++) begin
+      frame_start_line(300);
+      expect_no_sweep($sformatf("held frame start %0d", line), 40);
+    end
+    expect_no_sweep("held frame starts");
+    write_ctrl(decay_ctrl(0, 0));
+    expect_no_sweep("release after held frame starts");
+    expect_marker("held frame starts", marker);
+
+    frame_start_line();
+    wait_sweep("frame start after the release", done);
+    marker = decay_value(marker, 1);
+    expect_marker("frame start after the release", marker);
+
+    // HOLD DURING A SWEEP WITH A DECAY WAITING
+    // The second frame start is read while the first one's sweep runs, and hold reaches the core
+    // at most 2.5 us later, long before that sweep can end.
+    frame_start_line(50);
+    frame_start_line(20);
+    write_ctrl(decay_ctrl(1, 0));
+    status_read(status);
+    if (!status[STATUS_SWEEP])
+      fail($sformatf("hold during a sweep: no sweep running when hold was written (STATUS %h)", status));
+    wait_sweep("sweep running when hold arrived", done);
+    expect_no_sweep("decay waiting when hold arrived");
+    marker = decay_value(marker, 1);
+    expect_marker("hold during a sweep with a decay waiting", marker);
+    write_ctrl(decay_ctrl(0, 0));
+    expect_no_sweep("release after the dropped decay");
+    expect_marker("release after the dropped decay", marker);
+
+    // CLEAR WHILE HELD
+    write_ctrl(decay_ctrl(1, 0));
+    fab_cycles(100);
+    clear_raster("clear while held");
+    expect_no_sweep("after the clear while held");
+    expect_zero();
+    check_raster("raster after a clear while held");
+    write_ctrl(decay_ctrl(0, 0));
+  endtask
+
+  // FRAME TIMER WHILE HELD
+  // The timer goes on counting while held, and a held frame start and every expiry restart it
+  // without a request. After a held frame start at T and a release at T + 2.5 periods, the next
+  // decay is due at T + 3 periods, not at the release.
+  localparam int HOLD_TIMER_PERIOD = 4000;
+  localparam int TIMER_EARLY = 100;      // core cycles, the frame start word read after its sample
+  localparam int TIMER_LATE = 300;       // the word read, the request, STATUS and the poll
+
+  task automatic hold_timer_period();
+    int marker = HOLD_MARKER_HITS;
+    longint frame_cycle;
+    longint seen_cycle;
+    longint done;
+    logic [31:0] status;
+    configure(decay_ctrl(0, 0), 0);
+    clear_raster("clear before the held timer");
+    line_flat(HOLD_MARKER_HITS, y_for_level(HOLD_MARKER_LEVEL));
+    video_send_line(1'b0, 1'b0, 100);
+    wait_settled("marker for the held timer");
+    reg_write(TIMER_PERIOD, HOLD_TIMER_PERIOD);
+    write_ctrl(decay_ctrl(1, 0));
+    fab_cycles(100);
+    write_ctrl(decay_ctrl(1, 1));
+    expect_no_sweep("timer while held", 3 * HOLD_TIMER_PERIOD / 6);
+    expect_marker("timer while held", marker);
+
+    frame_cycle = core_cycle;
+    frame_start_line(20);
+    while (core_cycle < frame_cycle + 5 * HOLD_TIMER_PERIOD / 2)
+      @(posedge clk_core);
+    write_ctrl(decay_ctrl(0, 1));
+    status[STATUS_SWEEP] = 1'b0;
+    while (!status[STATUS_SWEEP] && core_cycle < frame_cycle + 4 * HOLD_TIMER_PERIOD)
+      status_read(status);
+    seen_cycle = core_cycle;
+    write_ctrl(decay_ctrl(0, 0));
+    if (!status[STATUS_SWEEP])
+      fail("timer after the release: no decay within a period");
+    else if (seen_cycle < frame_cycle + 3 * HOLD_TIMER_PERIOD - TIMER_EARLY
+             || seen_cycle > frame_cycle + 3 * HOLD_TIMER_PERIOD + TIMER_LATE)
+      fail($sformatf("timer after the release: decay seen %0d core cycles after the held frame start, due at %0d",
+                     seen_cycle - frame_cycle, 3 * HOLD_TIMER_PERIOD));
+    else
+      note($sformatf("timer after the release: decay seen %0d core cycles after the held frame start",
+                     seen_cycle - frame_cycle));
+    wait_sweep("timer decay after the release", done);
+    marker = decay_value(marker, 1);
+    expect_marker("one timer decay after the release", marker);
+    reg_write(TIMER_PERIOD, TIMER_RESET);
+  endtask
+
+  task automatic test_hold_sweeps();
+    run_hold_case("hold_sweeps");
+    run_hold_case("hold_timer");
+    hold_frame_starts();
+    hold_timer_period();
+  endtask
+
+  // RESETS WITH HOLD SET
+  // Short flat lines with a frame start every eighth run in the background at the full sample
+  // rate, each at a level of its own, so a line drawn by mistake shows as a row.
+  bit traffic_on = 1'b0;
+  bit traffic_running = 1'b0;
+  int traffic_lines = 0;
+
+  task automatic hold_traffic(int first_level, int samples, int blank);
+    traffic_lines = 0;
+    traffic_running = 1'b1;
+    while (traffic_on) begin
+      line_flat(samples, y_for_level(first_level + traffic_lines % 64));
+      video_send_line(traffic_lines % 8 == 0, 1'b0, blank);
+      traffic_lines++;
+    end
+    video_idle(1);
+    traffic_running = 1'b0;
+  endtask
+
+  task automatic traffic_start(int first_level, int samples, int blank);
+    traffic_on = 1'b1;
+    fork
+      hold_traffic(first_level, samples, blank);
+    join_none
+    wait (traffic_running);
+  endtask
+
+  task automatic traffic_stop();
+    traffic_on = 1'b0;
+    wait (!traffic_running);
+  endtask
+
+  // Draws a flat line of 300 samples at the level and adds it to the bounds.
+  task automatic draw_reference(int level);
+    line_flat(300, y_for_level(level));
+    void'(expect_wave_line(300, 1'b1, 1'b1));
+    video_send_line(1'b0, 1'b0, 100);
+    wait_settled($sformatf("reference line at level %0d", level));
+  endtask
+
+  localparam int CORE_RESET_ROUNDS = 16;
+
+  task automatic test_hold_resets();
+    int whole;
+    logic [31:0] data;
+    hold_reset();
+
+    // CORE RESETS WITH HOLD SET AND VIDEO RUNNING
+    // Every line read before the configuration word is back counts as held, so the raster stays
+    // erased after each automatic clear. That time is short after a core reset alone, so the
+    // lines are one pair long, a line start reaches the FIFO every second clk_vid cycle, and the
+    // release is swept across a clk_fab period, which sets how soon the word is sent again.
+    configure(decay_ctrl(1, 0));
+    clear_counters();
+    traffic_start(100, 2, 0);
+    expect_zero();
+    for (int round = 0; round < CORE_RESET_ROUNDS; round++) begin
+      string label = $sformatf("core reset %0d with hold set", round);
+      vid_cycles(300 + 7 * round);
+      #(1.3);
+      rst_core_n = 1'b0;
+      core_release_readout({label, ", first readout"}, 14'h0123 + 14'h0411 * round);
+      #(RESET_MIN_NS);
+      @(posedge clk_fab);
+      #(0.3 + fab_period_ns * round / CORE_RESET_ROUNDS);
+      rst_core_n = 1'b1;
+      wait_ready(label);
+      check_first_readout(label);
+
+      // The next reset erases the raster again, so each round is checked before it.
+      vid_cycles(100);
+      expect_counter(CHUNK_COUNT, 0, label);
+      read_label = label;
+      for (int level = 100; level < 164; level++)
+        read_push(level, 0, 2'd1);
+      read_wait_empty();
+    end
+    vid_cycles(800);
+    traffic_stop();
+    wait_settled("lines after the core resets with hold set");
+    check_raster("raster after core resets with hold set");
+    expect_counter(CHUNK_COUNT, 0, "core resets with hold set");
+    expect_counter(OVERFLOW_COUNT, 0, "core resets with hold set");
+    reg_expect(CTRL, decay_ctrl(1, 0), "core resets keep CTRL with hold");
+
+    // VIDEO RESET WITH HOLD SET
+    // The held display keeps its content through the reset, and the line that starts in the
+    // first clk_vid cycle after it is held like the rest.
+    configure(decay_ctrl(0, 0));
+    draw_reference(200);
+    write_ctrl(decay_ctrl(1, 0));
+    fab_cycles(100);
+    clear_counters();
+    line_flat(400, y_for_level(60));
+    send_samples(0, 200, 1'b1);
+    #(0.7);
+    rst_vid_n = 1'b0;
+    send_samples(200, 21, 1'b0);
+    release_vid_with_sample = 1'b1;
+    for (int line = 0; line < 4; line++) begin
+      line_flat(200, y_for_level(62 + line));
+      video_send_line(1'b1, 1'b0, 100);
+    end
+    wait_settled("lines after a video reset with hold set");
+    check_raster("raster kept over a video reset with hold set");
+    expect_counter(CHUNK_COUNT, 0, "video reset with hold set");
+    expect_counter(OVERFLOW_COUNT, 0, "video reset with hold set");
+
+    // FABRIC RESET WITH HOLD SET
+    // CTRL returns to its reset value, so hold and enable are 0. Lines already past the write
+    // side are drawn or held whole, and none is written after the reset value arrives.
+    traffic_start(130, 24, 16);
+    vid_cycles(400);
+    #(2.1);
+    rst_fab_n = 1'b0;
+    #(RESET_MIN_NS);
+    fabric_release_reads("fabric reset with hold set", 1'b0, 1'b0);
+    check_reset_values("fabric reset with hold set");
+    vid_cycles(600);
+    traffic_stop();
+    wait_settled("lines after a fabric reset with hold set");
+    check_raster("reference line kept over a fabric reset with hold set", 195, 205);
+    check_lines_whole_or_absent("lines around a fabric reset with hold set", 130, 130 + 63, 24, whole);
+    note($sformatf("fabric reset with hold set: %0d lines drawn", whole));
+
+    // DRAWING AFTER THE RELEASE
+    clear_raster("clear after the resets with hold set");
+    expect_zero();
+    configure(decay_ctrl(0, 0), 546);
+    write_ctrl(decay_ctrl(1, 0));
+    reg_read(CTRL, data);
+    if (data != decay_ctrl(1, 0))
+      fail($sformatf("CTRL reads %h after a write with hold", data));
+    write_ctrl(decay_ctrl(0, 0));
+    fab_cycles(100);
+    draw_reference(20);
+    check_raster("line after the release", 15, 25);
+  endtask
+
+  // HELD VIDEO, THEN IDLE
+  // Lines that would overflow the FIFO if drawn are held at the full line rate, then the video
+  // stops. Held words leave the FIFO at one word a cycle, so the stream is idle a few cycles after
+  // the last sample and every gate can close within its bound. The gate check follows these runs
+  // with the gate probe bound in.
+  localparam int HELD_LINES = 3;
+  localparam int HELD_IDLE_READS = 8;    // STATUS reads, about 16 clk_fab cycles
+  localparam int HELD_HIGH_WATER = 16;   // words, where a drawn line of these would fill the FIFO
+
+  task automatic held_lines_idle(bit vector);
+    string mode = vector ? "vectorscope" : "waveform";
+    logic [31:0] status;
+    logic [31:0] level;
+    int waited = 0;
+    clear_counters();
+    write_ctrl(ctrl_word(1, vector, 0, 0, 3) | CTRL_HOLD);
+    fab_cycles(100);
+    mark({"held ", mode, " lines at the full rate"});
+    for (int line = 0; line < HELD_LINES; line++) begin
+      if (vector) begin
+        line_y.delete();
+        line_c.delete();
+        for (int sample = 0; sample < LINE_ACTIVE; sample++) begin
+          line_y.push_back(512);
+          line_c.push_back(sample % 4 == 0 ? 0 : (sample % 4 == 2 ? 1023 : 300 + sample % 400));
+        end
+      end else begin
+        line_overload();
+      end
+      video_send_line(line == 0, 1'b1, line == HELD_LINES - 1 ? 0 : LINE_BLANK);
+    end
+    video_idle(1);
+    status_read(status);
+    while (!status[STATUS_IDLE] && waited < 200) begin
+      status_read(status);
+      waited++;
+    end
+    if (!status[STATUS_IDLE] || waited > HELD_IDLE_READS)
+      fail($sformatf("held %s lines: STATUS.stream_idle after %0d reads once the video stopped", mode, waited));
+    core_cycles(IDLE_CORE_CYCLES);
+    mark({"held ", mode, " lines, video stopped"});
+    core_cycles(IDLE_CORE_CYCLES);
+    expect_counter(CHUNK_COUNT, 0, {"held ", mode, " lines"});
+    expect_counter(OVERFLOW_COUNT, 0, {"held ", mode, " lines"});
+    expect_counter(WAIT_CYCLES, 0, {"held ", mode, " lines"});
+    expect_counter(STALL_CYCLES, 0, {"held ", mode, " lines"});
+    reg_read(FIFO_LEVEL, level);
+    if (level[10:0] != 0 || level[26:16] == 0 || level[26:16] > HELD_HIGH_WATER)
+      fail($sformatf("held %s lines: FIFO_LEVEL %h, held words must drain as they arrive", mode, level));
+  endtask
+
+  task automatic test_hold_gating();
+    hold_reset();
+    configure(CTRL_ENABLE);
+    expect_zero();
+    draw_reference(50);
+    held_lines_idle(1'b0);
+    check_raster("readout while held after waveform lines", 45, 55);
+    held_lines_idle(1'b1);
+    check_raster("readout while held after vectorscope lines");
+
+    // RELEASE
+    configure(CTRL_ENABLE);
+    line_flat(2, 512);
+    void'(expect_wave_line(2, 1'b1, 1'b1));
+    video_send_line(1'b1, 1'b1, 100);
+    draw_reference(80);
+    check_raster("line after the release", 45, 85);
+    mark("end of the held lines");
+  endtask
+
   // RUN SELECTION
   // Each run has its own initial block. Verilator inlines every timed task
   // into the block that calls it, and with all runs in one block the C++
@@ -3384,7 +4011,7 @@
   // enabled. The run takes about 90 s of CPU, so it is kept out of the sign-off bench's list.
   task automatic test_timer_fill();
     longint done;
-    reset_all();
+    hold_reset();
     note("timer idle from reset");
     core_cycles(16_779_216);
     note("timer enabled after the count filled");
@@ -3409,6 +4036,11 @@
       "reset_min": watchdog_us = 6000;
       "reset_cross": watchdog_us = 6000;
       "timer_fill": watchdog_us = 200000;
+      "hold_lines": watchdog_us = 3000;
+      "hold_sweeps": watchdog_us = 3000;
+      "hold_resets": watchdog_us = 3000;
+      "hold_gating": watchdog_us = 3000;
+      "hold": watchdog_us = 10000;
       default: watchdog_us = 10;
     endcase
     fork
@@ -3419,7 +4051,8 @@
       end
     join_none
     if (!(test_name inside {"workload", "throughput", "idle", "gating", "sweeps", "hazards", "registers",
-                            "overflow", "reset_alone", "reset_min", "reset_cross", "timer_fill"})) begin
+                            "overflow", "reset_alone", "reset_min", "reset_cross", "timer_fill", "hold_lines",
+                            "hold_sweeps", "hold_resets", "hold_gating", "hold"})) begin
       fail($sformatf("unknown run %s", test_name));
       run_done = 1'b1;
     end
@@ -3525,4 +4158,51 @@
     end
   end
 
+  // The hold run takes the four hold parts in turn, each in a block of its own.
+  int hold_step = 0;
+
+  task automatic hold_part_done();
+    hold_step++;
+    if (test_name != "hold" || hold_step == 4)
+      run_done = 1'b1;
+  endtask
+
+  initial begin
+    wait (run_chosen);
+    if (test_name inside {"hold_lines", "hold"}) begin
+      test_hold_lines();
+      hold_part_done();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name inside {"hold_sweeps", "hold"}) begin
+      if (test_name == "hold")
+        wait (hold_step == 1);
+      test_hold_sweeps();
+      hold_part_done();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name inside {"hold_resets", "hold"}) begin
+      if (test_name == "hold")
+        wait (hold_step == 2);
+      test_hold_resets();
+      hold_part_done();
+    end
+  end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name inside {"hold_gating", "hold"}) begin
+      if (test_name == "hold")
+        wait (hold_step == 3);
+      test_hold_gating();
+      hold_part_done();
+    end
+  end
+
 endmodule

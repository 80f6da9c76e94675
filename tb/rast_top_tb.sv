`timescale 1ns/1ps
module rast_top_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] H_SCALE = 12'h004;
  localparam logic [11:0] LUMA = 12'h008;
  localparam logic [11:0] CHROMA = 12'h00C;
  localparam logic [11:0] TIMER_PERIOD = 12'h010;
  localparam logic [11:0] COMMAND = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] OVERFLOW_COUNT = 12'h01C;
  localparam logic [11:0] CHUNK_COUNT = 12'h020;
  localparam logic [11:0] WAIT_CYCLES = 12'h024;
  localparam logic [11:0] STALL_CYCLES = 12'h028;
  localparam logic [11:0] FIFO_LEVEL = 12'h02C;
  localparam logic [11:0] ID = 12'h030;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0030;
  localparam logic [31:0] H_SCALE_RESET = 32'd546;
  localparam logic [31:0] LUMA_RESET = 32'h012A_0040;
  localparam logic [31:0] CHROMA_RESET = 32'h0122_0122;
  localparam logic [31:0] TIMER_RESET = 32'd3_500_000;
  localparam logic [31:0] ID_VALUE = 32'h5241_5354;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_TIMER = 32'h8;

  localparam int STATUS_SWEEP = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_READY = 2;

  // VIDEO LEVELS
  localparam int Y_BLACK = 64;
  localparam int LINE_ACTIVE = 1920;
  localparam int LINE_BLANK = 280;

  // LIMITS FROM THE INTERFACE NOTE
  localparam int READ_LATENCY = 8;
  localparam int CLEAR_CYCLES_MAX = 2500;
  localparam int SNAPSHOT_FAB_CYCLES = 64;
  localparam int STATUS_FAB_CYCLES = 4;     // a core change reaches STATUS
  localparam int VIDEO_FLUSH_FAB_CYCLES = 16;
  localparam real RESET_MIN_NS = 200.0;
  // Every input changes 1 ns after its clock edge. A nonblocking drive right
  // after the edge races with the DUT's flip-flops in Verilator's scheduler.
  localparam real INPUT_DELAY_NS = 1.0;

  localparam int VIDEO_WORDS = 1 << 18;
  localparam int RASTER_WORDS = 16384;

  // CLOCKS AND RESETS
  real core_period_ns = 9.708;
  real vid_period_ns = 13.468;
  real fab_period_ns = 20.0;

  logic clk_core = 1'b0;
  logic clk_vid = 1'b0;
  logic clk_fab = 1'b0;
  // The resets start high so that their first assertion is an edge: a reset
  // held low from time zero never reaches flip-flops behind a closed clock gate.
  logic rst_core_n = 1'b1;
  logic rst_vid_n = 1'b1;
  logic rst_fab_n = 1'b1;

  // DUT PORTS
  logic        vid_valid = 1'b0;
  logic [9:0]  vid_y = '0;
  logic [9:0]  vid_c = '0;
  logic        vid_line_start = 1'b0;
  logic        vid_field_start = 1'b0;
  logic        vid_field = 1'b0;
  logic        disp_req = 1'b0;
  logic [13:0] disp_addr = '0;
  logic        disp_ready;
  logic        disp_valid;
  logic [31:0] disp_data;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  rast_top dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_vid         (clk_vid),
    .rst_vid_n       (rst_vid_n),
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .vid_valid       (vid_valid),
    .vid_y           (vid_y),
    .vid_c           (vid_c),
    .vid_line_start  (vid_line_start),
    .vid_field_start (vid_field_start),
    .vid_field       (vid_field),
    .disp_req        (disp_req),
    .disp_addr       (disp_addr),
    .disp_ready      (disp_ready),
    .disp_valid      (disp_valid),
    .disp_data       (disp_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 9.708;
    #($urandom_range(0, 999) * core_period_ns / 1000.0);
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #($urandom_range(0, 999) * vid_period_ns / 1000.0);
    forever #(vid_period_ns / 2.0) clk_vid = ~clk_vid;
  end

  initial begin
    #($urandom_range(0, 999) * fab_period_ns / 1000.0);
    forever #(fab_period_ns / 2.0) clk_fab = ~clk_fab;
  end

  longint core_cycle = 0;

  // ERRORS
  string test_name = "workload";
  int error_count = 0;
  bit checks_on = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.1f ns core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic vid_cycles(int count);
    repeat (count) @(posedge clk_vid);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge clk_fab);
  endtask

  // PROTOCOL ASSERTIONS
  bit core_reset_seen = 1'b0;
  bit disp_ready_last = 1'b0;

  always @(negedge rst_core_n) core_reset_seen = 1'b1;

  always @(posedge clk_fab) begin
    if (checks_on) begin
      assert (ahb_hreadyout === 1'b1) else fail("ahb_hreadyout is not 1");
      assert (ahb_hresp === 1'b0) else fail("ahb_hresp is not OKAY");
      assert (!$isunknown(ahb_hrdata)) else fail("ahb_hrdata is unknown");
      if (!rst_fab_n)
        assert (ahb_hrdata == 32'h0) else fail($sformatf("ahb_hrdata %h during rst_fab_n", ahb_hrdata));
    end
  end

  always @(posedge clk_core) begin
    if (checks_on) begin
      assert (!$isunknown({disp_ready, disp_valid, disp_data})) else fail("display outputs unknown");
      if (!rst_core_n)
        assert (disp_ready == 1'b0) else fail("disp_ready high during rst_core_n");
      if (disp_ready_last && !disp_ready)
        assert (core_reset_seen) else fail("disp_ready fell without a core reset");
    end
    disp_ready_last = disp_ready;
    core_reset_seen = !rst_core_n;
  end

  // READOUT ENGINE
  // Requests wait in read_queue and are held on the port until disp_ready accepts
  // them. Every accepted request expects its word at exactly READ_LATENCY edges.
  typedef struct packed {
    logic [13:0] address;
    logic [1:0]  check;  // 0 none, 1 lane bounds, 2 either bound word
    logic [4:0]  gap;    // idle cycles after the accept before it
  } read_request_t;

  typedef struct packed {
    longint      due;
    logic [13:0] address;
    logic [1:0]  check;
  } read_pending_t;

  read_request_t read_queue [$];
  read_pending_t read_pending [$];
  logic [31:0] read_data [0:RASTER_WORDS-1];
  bit read_gap_random = 1'b0;         // 0 to 3 idle cycles between requests
  bit read_hold = 1'b0;              // a request on read_hold_address every cycle
  logic [13:0] read_hold_address = '0;
  bit driving_queue = 1'b0;
  logic next_req = 1'b0;
  logic [13:0] next_addr = '0;
  int read_gap_left = 0;
  longint last_accept_cycle = 0;
  longint reads_returned = 0;
  longint reads_lost = 0;
  int read_mismatches = 0;
  int level_mismatches [256];
  string read_label = "";
  longint first_ready_cycle = -1;
  bit first_ready_armed = 1'b0;
  bit first_accept_pending = 1'b0;
  longint first_accept_cycle = -1;
  longint accept_cycles [$];
  bit accept_record = 1'b0;

  int expect_low [0:65535];         // per pixel, indexed {level, column}
  int expect_high [0:65535];

  function automatic int clamp_pixel(int value);
    return value > 255 ? 255 : (value < 0 ? 0 : value);
  endfunction

  function automatic logic [31:0] expected_word(int address, bit high);
    logic [31:0] word;
    for (int lane = 0; lane < 4; lane++)
      word[8*lane +: 8] = clamp_pixel(high ? expect_high[address * 4 + lane] : expect_low[address * 4 + lane]);
    return word;
  endfunction

  function automatic void check_read_word(logic [13:0] address, logic [31:0] data, logic [1:0] check);
    bit good = 1'b1;
    logic [31:0] low_word = expected_word(address, 1'b0);
    logic [31:0] high_word = expected_word(address, 1'b1);
    if (check == 2'd1) begin
      for (int lane = 0; lane < 4; lane++)
        if (data[8*lane +: 8] < low_word[8*lane +: 8] || data[8*lane +: 8] > high_word[8*lane +: 8])
          good = 1'b0;
    end else begin
      good = (data == low_word) || (data == high_word);
    end
    if (!good) begin
      read_mismatches++;
      level_mismatches[address[13:6]]++;
      if (read_mismatches <= 12)
        fail($sformatf("%s: word L=%0d C=%0d..%0d read %h, expected %h..%h", read_label,
                       address[13:6], address[5:0] * 4, address[5:0] * 4 + 3, data, low_word, high_word));
    end
  endfunction

  always @(posedge clk_core) begin
    bit due_now;
    read_pending_t entry;
    core_cycle++;

    if (!rst_core_n || core_reset_seen) begin
      reads_lost += read_pending.size();
      read_pending.delete();
    end

    // RESPONSE
    due_now = read_pending.size() > 0 && read_pending[0].due == core_cycle;
    if (checks_on) begin
      assert (disp_valid || !due_now)
        else fail($sformatf("disp_valid 0 where a word was due, %0d cycles after its request", READ_LATENCY));
      assert (!disp_valid || due_now)
        else fail($sformatf("disp_valid 1 with no word due, %0d cycles after the last accepted request",
                            core_cycle - last_accept_cycle));
      if (!disp_valid)
        assert (disp_data == 32'h0) else fail($sformatf("disp_data %h while disp_valid is 0", disp_data));
    end
    if (due_now) begin
      entry = read_pending.pop_front();
      read_data[entry.address] = disp_data;
      reads_returned++;
      if (entry.check != 2'd0) begin
        check_read_word(entry.address, disp_data, entry.check);
      end
    end

    // ACCEPT
    if (first_ready_armed && disp_ready && rst_core_n) begin
      first_ready_cycle = core_cycle;
      first_ready_armed = 1'b0;
      first_accept_pending = 1'b1;
    end
    if (disp_req && disp_ready && rst_core_n && first_accept_pending) begin
      first_accept_cycle = core_cycle;
      first_accept_pending = 1'b0;
    end
    if (disp_req && disp_ready && rst_core_n) begin
      read_pending.push_back('{due: core_cycle + READ_LATENCY, address: disp_addr,
                               check: driving_queue ? read_queue[0].check : 2'd0});
      if (driving_queue)
        void'(read_queue.pop_front());
      last_accept_cycle = core_cycle;
      if (accept_record)
        accept_cycles.push_back(core_cycle);
      if (read_gap_random)
        read_gap_left = $urandom_range(0, 3);
      else
        read_gap_left = read_queue.size() > 0 ? read_queue[0].gap : 0;
    end else if (read_gap_left > 0) begin
      read_gap_left--;
    end

    // DRIVE
    if (read_hold) begin
      next_req = 1'b1;
      next_addr = read_hold_address;
      driving_queue = 1'b0;
    end else if (read_queue.size() > 0 && (read_gap_left == 0 || (disp_req && !disp_ready && driving_queue))) begin
      next_req = 1'b1;
      next_addr = read_queue[0].address;
      driving_queue = 1'b1;
    end else begin
      next_req = 1'b0;
      next_addr = 14'($urandom);
      driving_queue = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    #(INPUT_DELAY_NS);
    disp_req = next_req;
    disp_addr = next_addr;
  end

  task automatic read_push(int level, int word, logic [1:0] check, int gap = 0);
    read_queue.push_back('{address: 14'({level[7:0], word[5:0]}), check: check, gap: 5'(gap)});
  endtask

  task automatic read_wait_empty(int limit_cycles = 400000);
    int waited = 0;
    while ((read_queue.size() > 0 || read_pending.size() > 0) && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("%s: readout did not drain (%0d queued)", read_label, read_queue.size()));
    @(posedge clk_core);
  endtask

  // Reads levels first..last, every word, against expect_low/expect_high.
  task automatic check_raster(string label, int first_level = 0, int last_level = 255, logic [1:0] check = 2'd1);
    int mismatches_before = read_mismatches;
    string levels = "";
    int listed = 0;
    read_label = label;
    for (int level = 0; level < 256; level++)
      level_mismatches[level] = 0;
    for (int level = first_level; level <= last_level; level++)
      for (int word = 0; word < 64; word++)
        read_push(level, word, check);
    read_wait_empty();
    for (int level = 0; level < 256 && listed < 24; level++)
      if (level_mismatches[level] > 0) begin
        levels = {levels, $sformatf(" %0d:%0d", level, level_mismatches[level])};
        listed++;
      end
    if (read_mismatches != mismatches_before)
      fail($sformatf("%s: %0d raster words out of bounds, level:words%s", label, read_mismatches - mismatches_before, levels));
    else
      note($sformatf("%s: levels %0d..%0d match", label, first_level, last_level));
  endtask

  task automatic read_pixel(int level, int column, output int value);
    int address = {level[7:0], column[7:2]};
    read_push(level, column / 4, 2'd0);
    read_wait_empty();
    value = read_data[address][8 * (column % 4) +: 8];
  endtask

  // Background display: one 64-word row every 1,527 core cycles.
  bit row_reader_on = 1'b0;
  logic [1:0] row_reader_check = 2'd0;
  int row_reader_levels [$];
  int row_reader_rows = 0;

  task automatic row_reader();
    int index = 0;
    int level = 0;
    while (row_reader_on) begin
      if (row_reader_levels.size() > 0) begin
        level = row_reader_levels[index % row_reader_levels.size()];
        index++;
      end else begin
        level = (level + 37) % 256;
      end
      for (int word = 0; word < 64; word++)
        read_push(level, word, row_reader_check);
      row_reader_rows++;
      core_cycles(1527);
    end
  endtask

  // EXPECTED RASTER
  function automatic void expect_zero();
    for (int index = 0; index < 65536; index++) begin
      expect_low[index] = 0;
      expect_high[index] = 0;
    end
  endfunction

  function automatic void expect_add(int level, int column, int low_hits, int high_hits);
    int index = level * 256 + column;
    expect_low[index] = clamp_pixel(expect_low[index] + low_hits);
    expect_high[index] = clamp_pixel(expect_high[index] + high_hits);
  endfunction

  function automatic int decay_value(int value, int shift);
    int step = shift == 0 ? 1 : shift;
    return value - ((value + (1 << step) - 1) >> step);
  endfunction

  // One decay sweep whose order against the hits is free widens the bounds.
  function automatic void expect_decay_once(int shift, bit certain);
    for (int index = 0; index < 65536; index++) begin
      expect_low[index] = decay_value(expect_low[index], shift);
      if (certain)
        expect_high[index] = decay_value(expect_high[index], shift);
    end
  endfunction

  // MAPPING, AS STATED IN THE INTERFACE NOTE
  logic [31:0] ctrl_value = CTRL_RESET;
  int h_scale = 546;
  int y_offset = 64;
  int y_gain = 298;
  int cb_gain = 290;
  int cr_gain = 290;

  function automatic int clamp_level(int value);
    return value < 0 ? 0 : (value > 255 ? 255 : value);
  endfunction

  function automatic int wave_column(int sample);
    int column = (sample * h_scale) >>> 12;
    return column > 255 ? 255 : column;
  endfunction

  function automatic int wave_level(int y);
    return clamp_level(((y - y_offset) * y_gain) >>> 10);
  endfunction

  function automatic int level_with(int y, int offset, int gain);
    return clamp_level(((y - offset) * gain) >>> 10);
  endfunction

  function automatic int vector_column(int cb);
    return clamp_level(128 + (((cb - 512) * cb_gain) >>> 10));
  endfunction

  function automatic int vector_level(int cr);
    return clamp_level(128 + (((cr - 512) * cr_gain) >>> 10));
  endfunction

  function automatic int span_chunks(int low, int high);
    return (high - low) / 16 + 1;
  endfunction

  // VIDEO DRIVER
  int line_y [$];
  int line_c [$];
  longint video_samples_sent = 0;
  longint video_first_sample_cycle = -1;

  task automatic video_drive(bit valid, bit line_start, bit field_start, bit field, int y, int c);
    @(posedge clk_vid);
    #(INPUT_DELAY_NS);
    vid_valid = valid;
    vid_line_start = valid & line_start;
    vid_field_start = valid & field_start;
    vid_field = field;
    vid_y = valid ? 10'(y) : 10'($urandom);
    vid_c = valid ? 10'(c) : 10'($urandom);
    if (valid) begin
      video_samples_sent++;
      if (video_first_sample_cycle < 0)
        video_first_sample_cycle = core_cycle;
    end
  endtask

  task automatic video_idle(int count);
    repeat (count) video_drive(1'b0, 1'b0, 1'b0, 1'b0, 0, 0);
  endtask

  // Sends line_y/line_c as one line, then blank idle cycles.
  task automatic video_send_line(bit field_start = 1'b0, bit field = 1'b0, int blank = LINE_BLANK);
    for (int sample = 0; sample < line_y.size(); sample++)
      video_drive(1'b1, sample == 0, sample == 0 && field_start, field, line_y[sample], line_c[sample]);
    video_idle(blank);
  endtask

  function automatic void line_flat(int samples, int y);
    line_y.delete();
    line_c.delete();
    for (int sample = 0; sample < samples; sample++) begin
      line_y.push_back(y);
      line_c.push_back(512);
    end
  endfunction

  function automatic void line_alternate(int samples, int first_y, int second_y);
    line_y.delete();
    line_c.delete();
    for (int sample = 0; sample < samples; sample++) begin
      line_y.push_back(sample % 2 == 0 ? first_y : second_y);
      line_c.push_back(512);
    end
  endfunction

  // Vectorscope line that holds one Cb/Cr point for every pair.
  function automatic void line_point(int pairs, int cb, int cr);
    line_y.delete();
    line_c.delete();
    for (int pair = 0; pair < pairs; pair++) begin
      line_y.push_back(512);
      line_c.push_back(cb);
      line_y.push_back(512);
      line_c.push_back(cr);
    end
  endfunction

  // Adds the first `samples` of the waveform line to the bounds, returns its chunks.
  function automatic int expect_wave_line(int samples, bit to_low, bit to_high);
    int chunks = 0;
    int previous = 0;
    for (int sample = 0; sample < samples; sample++) begin
      int level = wave_level(line_y[sample]);
      int column = wave_column(sample);
      int low = sample == 0 ? level : (previous < level ? previous : level);
      int high = sample == 0 ? level : (previous < level ? level : previous);
      for (int row = low; row <= high; row++)
        expect_add(row, column, to_low, to_high);
      chunks += span_chunks(low, high);
      previous = level;
    end
    return chunks;
  endfunction

  // Adds the first `pairs` points of a constant vectorscope line.
  function automatic int expect_point_line(int pairs, bit to_low, bit to_high);
    int column = vector_column(line_c[0]);
    int level = vector_level(line_c[1]);
    expect_add(level, column, to_low ? pairs : 0, to_high ? pairs : 0);
    return pairs;
  endfunction

  // Plays a model video file, idle run-length coded.
  logic [31:0] video_words [0:VIDEO_WORDS-1];

  task automatic play_video_file(string path);
    int index = 0;
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    for (int word = 0; word < VIDEO_WORDS; word++)
      video_words[word] = 32'h4000_0000;
    $readmemh(path, video_words);
    while (index < VIDEO_WORDS) begin
      logic [31:0] word = video_words[index];
      index++;
      if (word[31])
        video_drive(1'b1, word[30], word[29], word[28], word[19:10], word[9:0]);
      else if (word == 32'h4000_0000)
        break;
      else if (word == 32'h4000_0001)
        read_hold = 1'b1;
      else if (word == 32'h4000_0002)
        read_hold = 1'b0;
      else if (word[30])
        fail($sformatf("%s: unknown video word %h", path, word));
      else
        video_idle(word[23:0]);
    end
    video_idle(1);
  endtask

  // AHB-LITE MASTER
  // Transfers in ahb_ops run back to back: the address phase of one overlaps
  // the data phase of the one before. Read data is taken mid data phase.
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
    logic        ready;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  logic [31:0] ahb_rdata [$];
  bit ahb_lock = 1'b0;

  task automatic ahb_acquire();
    while (ahb_lock) @(posedge clk_fab);
    ahb_lock = 1'b1;
  endtask

  function automatic ahb_op_t ahb_op(logic write, logic [11:0] address, logic [31:0] wdata = 32'h0,
                                     logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                                     logic select = 1'b1, logic ready = 1'b1);
    return '{select: select, trans: trans, write: write, size: size, address: address, wdata: wdata, ready: ready};
  endfunction

  task automatic ahb_execute();
    int count = ahb_ops.size();
    ahb_rdata.delete();
    for (int index = 0; index <= count; index++) begin
      @(posedge clk_fab);
      #(INPUT_DELAY_NS);
      if (index < count) begin
        ahb_hsel = ahb_ops[index].select;
        ahb_htrans = ahb_ops[index].trans;
        ahb_hwrite = ahb_ops[index].write;
        ahb_hsize = ahb_ops[index].size;
        ahb_haddr = ahb_ops[index].address;
        ahb_hready = ahb_ops[index].ready;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'($urandom);
        ahb_hready = 1'b1;
      end
      if (index > 0) begin
        ahb_hwdata = ahb_ops[index - 1].write ? ahb_ops[index - 1].wdata : $urandom;
        @(negedge clk_fab);
        ahb_rdata.push_back(ahb_hrdata);
      end
    end
    ahb_ops.delete();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, address, data, size));
    ahb_execute();
    ahb_lock = 1'b0;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b0, address, 32'h0, size));
    ahb_execute();
    data = ahb_rdata[0];
    ahb_lock = 1'b0;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h read %h, expected %h", label, address, data, expected));
  endtask

  // Counters are snapshots no older than 64 clk_fab cycles.
  task automatic counter_read(logic [11:0] address, output logic [31:0] data);
    fab_cycles(SNAPSHOT_FAB_CYCLES + 16);
    reg_read(address, data);
  endtask

  task automatic status_read(output logic [31:0] data);
    reg_read(STATUS, data);
  endtask

  // Waits until the stream is idle and no sweep runs or waits, then lets the
  // partitions drain their coalescing buffers.
  task automatic wait_settled(string label, int limit_fab = 40000);
    logic [31:0] status;
    int quiet = 0;
    int waited = 0;
    core_cycles(200);
    while (quiet < 3 && waited < limit_fab) begin
      status_read(status);
      quiet = (status[STATUS_IDLE] && !status[STATUS_SWEEP]) ? quiet + 1 : 0;
      waited += 3;
    end
    if (quiet < 3)
      fail($sformatf("%s: stream or sweep still busy (STATUS %h)", label, status));
    core_cycles(300);
  endtask

  // Waits for a sweep to be seen and then for it to end.
  task automatic wait_sweep(string label, output longint end_cycle, input int limit_fab = 20000);
    logic [31:0] status;
    int waited = 0;
    status_read(status);
    while (!status[STATUS_SWEEP] && waited < 400) begin
      status_read(status);
      waited++;
    end
    if (!status[STATUS_SWEEP])
      fail($sformatf("%s: no sweep seen in STATUS", label));
    waited = 0;
    while (status[STATUS_SWEEP] && waited < limit_fab) begin
      status_read(status);
      waited++;
    end
    if (status[STATUS_SWEEP])
      fail($sformatf("%s: sweep did not end", label));
    end_cycle = core_cycle;
    core_cycles(100);
  endtask

  task automatic configure(logic [31:0] ctrl, int scale = 546, int offset = 64, int gain = 298,
                           int blue_gain = 290, int red_gain = 290);
    h_scale = scale;
    y_offset = offset;
    y_gain = gain;
    cb_gain = blue_gain;
    cr_gain = red_gain;
    reg_write(H_SCALE, scale);
    reg_write(LUMA, {4'h0, 12'(gain), 6'h0, 10'(offset)});
    reg_write(CHROMA, {4'h0, 12'(red_gain), 4'h0, 12'(blue_gain)});
    reg_write(CTRL, ctrl);
    fab_cycles(100);
  endtask

  task automatic clear_raster(string label);
    longint done;
    reg_write(COMMAND, 32'h1);
    wait_sweep(label, done);
  endtask

  task automatic clear_counters();
    reg_write(COMMAND, 32'h2);
    fab_cycles(2 * SNAPSHOT_FAB_CYCLES + 16);
  endtask

  // RESET CONTROL
  // The resets are released off the clock edges, so each synchronizer sees its own phase.
  task automatic wait_ready(string label, int limit = CLEAR_CYCLES_MAX + 50);
    int waited = 0;
    while (!disp_ready && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!disp_ready)
      fail($sformatf("%s: disp_ready still low %0d core cycles after the reset", label, waited));
  endtask

  task automatic reset_pulse(bit core, bit vid, bit fab, real length_ns);
    if (core) rst_core_n = 1'b0;
    if (vid) rst_vid_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    #(length_ns);
    if (core) rst_core_n = 1'b1;
    if (vid) rst_vid_n = 1'b1;
    if (fab) rst_fab_n = 1'b1;
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_vid_n = 1'b0;
    rst_fab_n = 1'b0;
    #(300.0 + $urandom_range(0, 999) / 50.0);
    rst_fab_n = 1'b1;
    #($urandom_range(0, 999) / 50.0);
    rst_vid_n = 1'b1;
    #($urandom_range(0, 999) / 50.0);
    rst_core_n = 1'b1;
    wait_ready("initial reset");
    core_cycles(4);
    checks_on = 1'b1;
    h_scale = 546;
    y_offset = 64;
    y_gain = 298;
    cb_gain = 290;
    cr_gain = 290;
  endtask

  // MODEL CASES
  logic [31:0] case_words [0:RASTER_WORDS-1];
  logic [31:0] case_regs [0:511];
  logic [31:0] case_meta [0:15];

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Raster files list only the nonzero words, so the array is cleared first.
  function automatic bit load_words(string path);
    if (!file_exists(path))
      return 1'b0;
    for (int address = 0; address < RASTER_WORDS; address++)
      case_words[address] = 32'h0;
    $readmemh(path, case_words);
    return 1'b1;
  endfunction

  function automatic void words_to_bounds(bit to_low, bit to_high);
    for (int address = 0; address < RASTER_WORDS; address++)
      for (int lane = 0; lane < 4; lane++) begin
        if (to_low) expect_low[address * 4 + lane] = case_words[address][8*lane +: 8];
        if (to_high) expect_high[address * 4 + lane] = case_words[address][8*lane +: 8];
      end
  endfunction

  // Loads expect.hex, or expect_min.hex and expect_max.hex where the order is free.
  task automatic load_expect(string directory);
    if (load_words({directory, "/expect_min.hex"})) begin
      words_to_bounds(1'b1, 1'b0);
      if (load_words({directory, "/expect_max.hex"}))
        words_to_bounds(1'b0, 1'b1);
      else
        fail($sformatf("missing case file %s/expect_max.hex", directory));
    end else if (load_words({directory, "/expect.hex"})) begin
      words_to_bounds(1'b1, 1'b1);
    end else begin
      fail($sformatf("missing case file %s/expect.hex", directory));
    end
  endtask

  // Overlays a sparse file that lists only the words differing from the loaded bounds.
  task automatic load_overlay(string path, bit to_low, bit to_high);
    if (!file_exists(path))
      return;
    for (int address = 0; address < RASTER_WORDS; address++)
      case_words[address] = 32'hDEAD_BEEF;
    $readmemh(path, case_words);
    for (int address = 0; address < RASTER_WORDS; address++)
      if (case_words[address] != 32'hDEAD_BEEF)
        for (int lane = 0; lane < 4; lane++) begin
          if (to_low) expect_low[address * 4 + lane] = case_words[address][8*lane +: 8];
          if (to_high) expect_high[address * 4 + lane] = case_words[address][8*lane +: 8];
        end
  endtask

  task automatic load_meta(string directory);
    for (int index = 0; index < 16; index++)
      case_meta[index] = 32'hFFFF_FFFF;
    if (file_exists({directory, "/meta.hex"}))
      $readmemh({directory, "/meta.hex"}, case_meta);
    else
      fail($sformatf("missing case file %s/meta.hex", directory));
  endtask

  // Writes regs.hex, keeping the mapping registers in step for the bench's own use.
  task automatic write_case_regs(string directory);
    if (!file_exists({directory, "/regs.hex"})) begin
      fail($sformatf("missing case file %s/regs.hex", directory));
      return;
    end
    for (int index = 0; index < 512; index++)
      case_regs[index] = 32'hFFFF_FFFF;
    $readmemh({directory, "/regs.hex"}, case_regs);
    for (int index = 0; index < 510 && case_regs[index] != 32'hFFFF_FFFF; index += 2) begin
      logic [31:0] data = case_regs[index + 1];
      case (case_regs[index][11:0])
        CTRL: ctrl_value = data;
        H_SCALE: h_scale = data[11:0];
        LUMA: begin
          y_offset = data[9:0];
          y_gain = data[27:16];
        end
        CHROMA: begin
          cb_gain = data[11:0];
          cr_gain = data[27:16];
        end
        default: ;
      endcase
      reg_write(case_regs[index][11:0], data);
    end
    fab_cycles(100);
  endtask

  // Runs one phase of a model case: registers, video, settle, raster check.
  task automatic run_case_phase(string name, string phase, bit check = 1'b1);
    string directory = {"tests/cases/", name, "/", phase};
    note($sformatf("case %s", directory));
    load_meta(directory);
    write_case_regs(directory);
    play_video_file({directory, "/video.hex"});
    wait_settled(directory);
    if (check) begin
      load_expect(directory);
      check_raster(directory);
    end
  endtask

  task automatic check_meta_count(logic [11:0] address, int meta_index, string label);
    logic [31:0] value;
    counter_read(address, value);
    if (case_meta[meta_index] == 32'hFFFF_FFFF)
      note($sformatf("%s: register %03h reads %0d, no model figure", label, address, value));
    else if (value != case_meta[meta_index])
      fail($sformatf("%s: register %03h reads %0d, model gives %0d", label, address, value, case_meta[meta_index]));
  endtask

  // HELPERS FOR DIRECTED CASES

  function automatic int y_for_level(int level);
    for (int y = 0; y < 1024; y++)
      if (wave_level(y) == level)
        return y;
    return 1023;
  endfunction

  task automatic read_rows(int first_level, int last_level);
    for (int level = first_level; level <= last_level; level++)
      for (int word = 0; word < 64; word++)
        read_push(level, word, 2'd0);
    read_wait_empty();
  endtask

  function automatic bit row_equals(int level, bit high);
    for (int word = 0; word < 64; word++)
      if (read_data[level * 64 + word] != expected_word(level * 64 + word, high))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit row_zero(int level);
    for (int word = 0; word < 64; word++)
      if (read_data[level * 64 + word] != 32'h0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int row_sum(int level);
    int sum = 0;
    for (int word = 0; word < 64; word++)
      for (int lane = 0; lane < 4; lane++)
        sum += read_data[level * 64 + word][8*lane +: 8];
    return sum;
  endfunction

  task automatic write_ctrl(logic [31:0] value);
    ctrl_value = value;
    reg_write(CTRL, value);
  endtask

  function automatic logic [31:0] ctrl_word(bit enable, bit vector, bit decay, bit timer, int shift);
    return {25'h0, 3'(shift), timer, decay, vector, enable};
  endfunction

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] overflow_wave;
    logic [31:0] overflow_vector;
    logic [31:0] level_wave;
    logic [31:0] level_both;
    logic [31:0] chunks;
    int chunks_wave;
    reset_all();
    row_reader_on = 1'b1;
    fork
      row_reader();
    join_none

    // WAVEFORM FIELDS
    run_case_phase("workload", "p0");
    check_meta_count(CHUNK_COUNT, 0, "workload waveform");
    counter_read(OVERFLOW_COUNT, overflow_wave);
    reg_read(FIFO_LEVEL, level_wave);
    if (case_meta[1] != 32'hFFFF_FFFF && overflow_wave != case_meta[1])
      fail($sformatf("workload waveform: OVERFLOW_COUNT %0d, model gives %0d", overflow_wave, case_meta[1]));
    chunks_wave = case_meta[0];

    // VECTORSCOPE FIELDS
    // The counters are not cleared between the phases, so CHUNK_COUNT passes
    // 65,535 here and its carry into the upper half is checked.
    run_case_phase("workload", "p1");
    counter_read(CHUNK_COUNT, chunks);
    if (chunks != chunks_wave + case_meta[0])
      fail($sformatf("workload both phases: CHUNK_COUNT %0d, model gives %0d", chunks, chunks_wave + case_meta[0]));
    counter_read(OVERFLOW_COUNT, overflow_vector);
    overflow_vector -= overflow_wave;
    reg_read(FIFO_LEVEL, level_both);
    if (case_meta[1] != 32'hFFFF_FFFF && overflow_vector != case_meta[1])
      fail($sformatf("workload vectorscope: OVERFLOW_COUNT rose by %0d, model gives %0d", overflow_vector, case_meta[1]));
    row_reader_on = 1'b0;
    read_wait_empty();

    note($sformatf("workload: %0d display rows read during the run", row_reader_rows));
    $display("FIGURE overflow_count %0d", overflow_wave + overflow_vector);
    $display("FIGURE fifo_high_water_waveform %0d", level_wave[26:16]);
    $display("FIGURE fifo_high_water_both %0d", level_both[26:16]);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // THROUGHPUT
  task automatic test_throughput();
    string directory = "tests/cases/throughput/p0";
    logic [31:0] status;
    logic [31:0] chunks;
    logic [31:0] chunks_seen = 0;
    longint start_cycle;
    longint end_cycle;
    int polls = 0;
    bit video_done = 1'b0;
    reset_all();
    load_meta(directory);
    write_case_regs(directory);
    video_first_sample_cycle = -1;
    fork
      begin
        play_video_file({directory, "/video.hex"});
        video_done = 1'b1;
      end
    join_none
    wait (video_first_sample_cycle >= 0);
    start_cycle = video_first_sample_cycle;

    // The idle status from before the first word must not end the measurement.
    status[STATUS_IDLE] = 1'b1;
    while (status[STATUS_IDLE] && polls < 500) begin
      status_read(status);
      polls++;
    end
    if (status[STATUS_IDLE])
      fail("throughput: STATUS.stream_idle never dropped");
    // CHUNK_COUNT is read between the polls: its snapshots must never go back.
    polls = 0;
    while (!status[STATUS_IDLE] && polls < 200000) begin
      status_read(status);
      if (!status[STATUS_IDLE]) begin
        reg_read(CHUNK_COUNT, chunks);
        if (chunks < chunks_seen)
          fail($sformatf("throughput: CHUNK_COUNT went back from %0d to %0d", chunks_seen, chunks));
        chunks_seen = chunks;
      end
      polls++;
    end
    end_cycle = core_cycle;
    wait (video_done);
    wait_settled(directory);

    counter_read(CHUNK_COUNT, chunks);
    if (case_meta[0] != 32'hFFFF_FFFF && chunks != case_meta[0])
      fail($sformatf("throughput: CHUNK_COUNT %0d, model gives %0d", chunks, case_meta[0]));
    note($sformatf("throughput: %0d chunks in %0d core cycles", chunks, end_cycle - start_cycle));
    $display("FIGURE span_rate_permille %0d", 1000 * longint'(chunks) / (end_cycle - start_cycle));
    check_meta_count(OVERFLOW_COUNT, 1, "throughput");
    load_expect(directory);
    check_raster(directory);
  endtask

  // IDLE
  task automatic test_idle();
    int content [256];
    int chosen [$];
    int mismatches_before;
    int rows_before;
    reset_all();
    run_case_phase("idle", "p0");

    // Read the 24 rows that hold the most of the picture.
    for (int level = 0; level < 256; level++) begin
      content[level] = 0;
      for (int word = 0; word < 64; word++)
        if (expected_word(level * 64 + word, 1'b1) != 32'h0)
          content[level]++;
    end
    for (int pick = 0; pick < 24; pick++) begin
      int best = 0;
      for (int level = 1; level < 256; level++)
        if (content[level] > content[best])
          best = level;
      chosen.push_back(best);
      content[best] = -1;
    end
    chosen.sort();
    row_reader_levels = chosen;
    row_reader_check = 2'd1;
    read_label = "idle readout";
    mismatches_before = read_mismatches;
    rows_before = row_reader_rows;

    $display("FIGURE idle_from_ns %0d", $rtoi($realtime));
    row_reader_on = 1'b1;
    fork
      row_reader();
    join_none
    wait (row_reader_rows >= rows_before + 24);
    row_reader_on = 1'b0;
    read_wait_empty();
    $display("FIGURE idle_to_ns %0d", $rtoi($realtime));
    if (read_mismatches != mismatches_before)
      fail($sformatf("idle readout: %0d words differ from the model", read_mismatches - mismatches_before));
    else
      note("idle readout: every word matches the model");
  endtask

  // GATING
  task automatic test_gating();
    int chunks;
    int value;
    logic [31:0] count;
    reset_all();
    configure(CTRL_ENABLE);

    // LAST SPAN INTO EMPTY PARTITIONS
    // The last sample lifts the flat line at level 64 to 66, so levels 65 and
    // 66 are the first work partitions 1 and 2 see, and video stops after it.
    line_flat(LINE_ACTIVE, y_for_level(64));
    line_y[LINE_ACTIVE - 1] = y_for_level(66);
    expect_zero();
    chunks = expect_wave_line(LINE_ACTIVE, 1'b1, 1'b1);
    video_send_line();
    core_cycles(4000);
    read_pixel(66, wave_column(LINE_ACTIVE - 1), value);
    if (value != 1)
      fail($sformatf("last span: pixel (level 66, column %0d) reads %0d, expected 1", wave_column(LINE_ACTIVE - 1), value));
    read_pixel(65, wave_column(LINE_ACTIVE - 1), value);
    if (value != 1)
      fail($sformatf("last span: pixel (level 65, column %0d) reads %0d, expected 1", wave_column(LINE_ACTIVE - 1), value));
    check_raster("last span");
    counter_read(CHUNK_COUNT, count);
    if (count != chunks)
      fail($sformatf("last span: CHUNK_COUNT %0d, expected %0d", count, chunks));

    // CLEAR WITHOUT VIDEO
    clear_raster("clear without video");
    expect_zero();
    check_raster("raster after a clear without video");

    // VIDEO RETURNS AFTER IDLE
    video_idle(3000);
    clear_counters();
    run_case_phase("gating", "p0");
    counter_read(OVERFLOW_COUNT, count);
    if (count != 0)
      fail($sformatf("video after idle: OVERFLOW_COUNT %0d", count));
    check_meta_count(CHUNK_COUNT, 0, "video after idle");

    wake_video();
    wake_readout();
    wake_counter_carry();
  endtask

  // SWEEPS
  task automatic sweep_pixels_check(string label, int level_a, int column_a, int expected_a,
                                    int level_b, int column_b, int expected_b);
    int value;
    read_pixel(level_a, column_a, value);
    if (value != expected_a)
      fail($sformatf("%s: pixel A reads %0d, expected %0d", label, value, expected_a));
    read_pixel(level_b, column_b, value);
    if (value != expected_b)
      fail($sformatf("%s: pixel B reads %0d, expected %0d", label, value, expected_b));
  endtask

  task automatic test_sweeps();
    int column_a = vector_column(700);
    int level_a = vector_level(700);
    int column_b = vector_column(300);
    int level_b = vector_level(300);
    int expected_a;
    int expected_b;
    int value;
    int steps;
    int polls;
    longint end_cycle;
    longint frame_cycle;
    logic [31:0] status;
    reset_all();
    configure(ctrl_word(1, 1, 1, 0, 1));

    // SATURATED AND SINGLE PIXELS
    // A field start of parity 1 makes the write side take the mode without a frame start.
    line_point(300, 700, 700);
    video_send_line(1'b1, 1'b1, 400);
    line_point(1, 300, 300);
    video_send_line(1'b0, 1'b0, 400);
    wait_settled("pixels drawn");
    expected_a = 255;
    expected_b = 1;
    sweep_pixels_check("before decay", level_a, column_a, expected_a, level_b, column_b, expected_b);

    // SHIFT 1, THEN SHIFT 0 WHICH ACTS AS 1
    for (int sweep = 1; sweep <= 8; sweep++) begin
      if (sweep == 5)
        write_ctrl(ctrl_word(1, 1, 1, 0, 0));
      line_point(1, 512, 512);
      video_send_line(1'b1, 1'b0, 100);
      wait_sweep($sformatf("decay %0d at shift 1", sweep), end_cycle);
      expected_a = decay_value(expected_a, 1);
      expected_b = decay_value(expected_b, 1);
      sweep_pixels_check($sformatf("after decay %0d at shift 1", sweep), level_a, column_a, expected_a,
                         level_b, column_b, expected_b);
    end
    note("decay: a saturated pixel reached 0 after 8 sweeps at shift 1");

    // SHIFT 7 FROM THE FRAME TIMER
    line_point(300, 700, 700);
    video_send_line(1'b0, 1'b0, 400);
    line_point(1, 300, 300);
    video_send_line(1'b0, 1'b0, 400);
    wait_settled("pixels drawn again");
    sweep_pixels_check("before decay at shift 7", level_a, column_a, 255, level_b, column_b, 1);
    reg_write(TIMER_PERIOD, 32'd1);
    write_ctrl(ctrl_word(1, 1, 1, 1, 7));
    expected_a = 255;
    steps = 0;
    polls = 0;
    while (expected_a != 0 && polls < 4000) begin
      core_cycles(200);
      read_pixel(level_a, column_a, value);
      polls++;
      if (value != expected_a) begin
        if (value == decay_value(expected_a, 7)) begin
          expected_a = value;
          steps++;
        end else begin
          fail($sformatf("decay at shift 7: pixel A went from %0d to %0d after %0d sweeps", expected_a, value, steps));
          break;
        end
      end
    end
    write_ctrl(ctrl_word(1, 1, 1, 0, 7));
    if (expected_a != 0 || steps != 191)
      fail($sformatf("decay at shift 7: pixel A at %0d after %0d sweeps, expected 0 after 191", expected_a, steps));
    else
      note("decay: a saturated pixel reached 0 after 191 sweeps at shift 7");
    wait_settled("timer off");
    sweep_pixels_check("after decay at shift 7", level_a, column_a, 0, level_b, column_b, 0);

    // A TIMER PERIOD OF 0 NEVER FIRES
    reg_write(TIMER_PERIOD, 32'd0);
    write_ctrl(ctrl_word(1, 1, 1, 1, 7));
    fab_cycles(100);
    for (int poll = 0; poll < 500; poll++) begin
      status_read(status);
      if (status[STATUS_SWEEP]) begin
        fail("timer period 0: a sweep was requested");
        break;
      end
    end
    write_ctrl(ctrl_word(1, 1, 1, 0, 1));

    // CLEAR AND FRAME START TOGETHER
    // The clear command is swept from 8 clk_fab cycles before the frame start
    // to 8 after. Both orders must run both sweeps, and the raster ends cleared.
    for (int offset = -8; offset <= 8; offset++) begin
      line_point(20, 400, 650);
      video_send_line(1'b0, 1'b0, 100);
      wait_settled("content before the clear");
      @(posedge clk_fab);
      fork
        begin
          fab_cycles(offset < 0 ? -offset : 0);
          frame_cycle = core_cycle;
          line_point(1, 512, 512);
          video_send_line(1'b1, 1'b0, 50);
        end
        begin
          fab_cycles(offset > 0 ? offset : 0);
          reg_write(COMMAND, 32'h1);
        end
      join
      wait_sweep($sformatf("clear at offset %0d", offset), end_cycle);
      if (end_cycle - frame_cycle < 2048)
        fail($sformatf("clear at offset %0d: sweeps ended %0d core cycles after the frame start, two sweeps need 2048",
                       offset, end_cycle - frame_cycle));
      read_rows(vector_level(650), vector_level(650));
      if (!row_zero(vector_level(650)))
        fail($sformatf("clear at offset %0d: row %0d not cleared", offset, vector_level(650)));
      read_rows(128, 128);
      for (int word = 0; word < 64; word++) begin
        logic [31:0] data = read_data[128 * 64 + word];
        if (data != 32'h0 && !(word == 32 && data <= 32'h1))
          fail($sformatf("clear at offset %0d: row 128 word %0d reads %h", offset, word, data));
      end
    end
    expect_zero();
    expect_high[128 * 256 + 128] = 1;
    check_raster("raster after clear and frame start");

    wake_sequencer();
  endtask

  // READOUT HAZARDS
  task automatic rows_with_change(output int levels [$], input int count);
    int changed [256];
    levels.delete();
    for (int level = 0; level < 256; level++) begin
      changed[level] = 0;
      for (int word = 0; word < 64; word++)
        if (expected_word(level * 64 + word, 1'b0) != expected_word(level * 64 + word, 1'b1))
          changed[level]++;
    end
    for (int pick = 0; pick < count; pick++) begin
      int best = 0;
      for (int level = 1; level < 256; level++)
        if (changed[level] > changed[best])
          best = level;
      if (changed[best] <= 0)
        break;
      levels.push_back(best);
      changed[best] = -1;
    end
    if (levels.size() == 0)
      levels.push_back(128);
  endtask

  // One level for each of the 16 macros (L[3:0]), the one with the most words that the next
  // phase changes.
  task automatic rows_in_every_macro(output int levels [$]);
    int changed [256];
    levels.delete();
    for (int level = 0; level < 256; level++) begin
      changed[level] = 0;
      for (int word = 0; word < 64; word++)
        if (expected_word(level * 64 + word, 1'b0) != expected_word(level * 64 + word, 1'b1))
          changed[level]++;
    end
    for (int macro = 0; macro < 16; macro++) begin
      int best = macro;
      for (int level = macro + 16; level < 256; level += 16)
        if (changed[level] > changed[best])
          best = level;
      levels.push_back(best);
    end
  endtask

  task automatic read_rows_while_sweep(string label, int levels [$], logic [1:0] check);
    logic [31:0] status;
    int index = 0;
    int rounds = 0;
    int mismatches_before = read_mismatches;
    read_label = label;
    status[STATUS_SWEEP] = 1'b1;
    while (status[STATUS_SWEEP] && rounds < 2000) begin
      for (int word = 0; word < 64; word++)
        read_push(levels[index % levels.size()], word, check);
      index++;
      read_wait_empty();
      status_read(status);
      rounds++;
    end
    if (read_mismatches != mismatches_before)
      fail($sformatf("%s: %0d words outside the old and new value", label, read_mismatches - mismatches_before));
    else
      note($sformatf("%s: %0d rows read during the sweep", label, rounds));
  endtask

  task automatic test_hazards();
    string directory = "tests/cases/hazards/p1";
    int levels [$];
    int index = 0;
    int rows = 0;
    int mismatches_before;
    bit video_done;
    logic [31:0] status;
    reset_all();

    // SAME-WORD HITS FROM AN EMPTY BUFFER, WAVEFORM
    run_case_phase("hazards", "p0");
    check_meta_count(CHUNK_COUNT, 0, "hazards waveform");

    // RANDOM ADDRESSES AND GAPS
    read_gap_random = 1'b1;
    read_label = "random readout";
    mismatches_before = read_mismatches;
    for (int count = 0; count < 3000; count++)
      read_queue.push_back('{address: 14'($urandom), check: 2'd1, gap: 5'd0});
    read_wait_empty();
    read_gap_random = 1'b0;
    if (read_mismatches != mismatches_before)
      fail("random readout: words differ from the model");

    // READOUT DURING DRAWING, VECTORSCOPE
    // Without decay every pixel only grows, so a word read while drawing lies
    // between the raster before and after the phase.
    load_meta(directory);
    if (load_words({directory, "/expect.hex"}) || load_words({directory, "/expect_max.hex"}))
      words_to_bounds(1'b0, 1'b1);
    else
      fail($sformatf("missing case file %s/expect.hex", directory));
    rows_with_change(levels, 16);
    clear_counters();
    write_case_regs(directory);
    video_done = 1'b0;
    fork
      begin
        play_video_file({directory, "/video.hex"});
        video_done = 1'b1;
      end
    join_none
    read_label = "readout during drawing";
    mismatches_before = read_mismatches;
    while (!video_done) begin
      for (int word = 0; word < 64; word++)
        read_push(levels[index % levels.size()], word, 2'd1);
      index++;
      rows++;
      read_wait_empty();
    end
    if (read_mismatches != mismatches_before)
      fail("readout during drawing: words outside the raster before and after");
    else
      note($sformatf("readout during drawing: %0d rows within bounds", rows));
    wait_settled(directory);
    load_expect(directory);
    check_raster(directory);
    check_meta_count(CHUNK_COUNT, 0, "hazards vectorscope");

    // READOUT DURING A DECAY SWEEP
    // Eight words of every macro are read in turn, so each macro is read while it sweeps.
    for (int pixel = 0; pixel < 65536; pixel++)
      expect_low[pixel] = decay_value(expect_high[pixel], 2);
    rows_in_every_macro(levels);
    reg_write(TIMER_PERIOD, 32'd3000);
    write_ctrl((ctrl_value & ~32'h7C) | ctrl_word(0, 0, 1, 1, 2));
    status[STATUS_SWEEP] = 1'b0;
    for (int poll = 0; poll < 2000 && !status[STATUS_SWEEP]; poll++)
      status_read(status);
    write_ctrl(ctrl_value & ~CTRL_TIMER);
    if (!status[STATUS_SWEEP])
      fail("decay sweep: the frame timer never started one");
    read_label = "readout of every macro during a decay sweep";
    mismatches_before = read_mismatches;
    index = 0;
    while (status[STATUS_SWEEP] && index < 2000) begin
      foreach (levels[pick])
        for (int word = 0; word < 8; word++)
          read_push(levels[pick], (8 * index + word) % 64, 2'd2);
      read_wait_empty();
      status_read(status);
      index++;
    end
    if (read_mismatches != mismatches_before)
      fail($sformatf("readout of every macro during a decay sweep: %0d words outside the old and new value",
                     read_mismatches - mismatches_before));
    else
      note($sformatf("readout of every macro during a decay sweep: %0d rounds of 128 words", index));
    wait_settled("decay sweep");
    for (int pixel = 0; pixel < 65536; pixel++)
      expect_high[pixel] = expect_low[pixel];
    check_raster("raster after one decay at shift 2");

    // READOUT DURING A CLEAR SWEEP
    for (int pixel = 0; pixel < 65536; pixel++)
      expect_low[pixel] = 0;
    reg_write(COMMAND, 32'h1);
    read_rows_while_sweep("readout during a clear sweep", levels, 2'd2);
    wait_settled("clear sweep");
    expect_zero();
    check_raster("raster after the clear");

    readout_against_decay();
    merge_held_macros();
    saturate_every_lane();
    merge_into_every_entry();
    frame_start_while_held();
  endtask

  // READOUT AGAINST EVERY STEP OF A DECAY SWEEP
  // Four lines of full-height spans, 0 to 255, 191, 127 and 63, give each pixel a count of 1
  // to 4 that falls with its level, so words of one macro differ from one level band to the
  // next. During a decay at shift 2 a level of the top band (count 1) of every macro is read
  // in turn. A sweep step that took the read port along with a readout would write the decayed
  // readout word (0) into its own address, where the exact raster after the sweep expects 1
  // to 3.
  task automatic readout_against_decay();
    int levels [$];
    int rounds = 0;
    int mismatches_before;
    logic [31:0] status;
    configure(CTRL_ENABLE, 4095);
    clear_raster("clear before the readout against a decay");
    expect_zero();
    for (int band = 0; band < 4; band++) begin
      line_alternate(256, y_for_level(0), y_for_level(255 - 64 * band));
      void'(expect_wave_line(256, 1'b1, 1'b1));
      video_send_line(band == 0, 1'b1, 4500);
    end
    wait_settled("bands for the readout against a decay");
    for (int macro = 0; macro < 16; macro++)
      levels.push_back(192 + macro);
    for (int pixel = 0; pixel < 65536; pixel++)
      expect_low[pixel] = decay_value(expect_high[pixel], 2);

    reg_write(TIMER_PERIOD, 32'd3000);
    write_ctrl(ctrl_word(1, 0, 1, 1, 2));
    status[STATUS_SWEEP] = 1'b0;
    for (int poll = 0; poll < 2000 && !status[STATUS_SWEEP]; poll++)
      status_read(status);
    write_ctrl(ctrl_word(1, 0, 1, 0, 2));
    if (!status[STATUS_SWEEP])
      fail("readout against a decay: the frame timer never started a sweep");
    read_label = "readout of the top band during a decay";
    mismatches_before = read_mismatches;
    while (status[STATUS_SWEEP] && rounds < 2000) begin
      foreach (levels[pick])
        for (int word = 0; word < 8; word++)
          read_push(levels[pick], (8 * rounds + word) % 64, 2'd2);
      read_wait_empty();
      status_read(status);
      rounds++;
    end
    if (read_mismatches != mismatches_before)
      fail($sformatf("readout of the top band during a decay: %0d words outside the old and new value",
                     read_mismatches - mismatches_before));
    wait_settled("decay with the top band read");
    for (int pixel = 0; pixel < 65536; pixel++)
      expect_high[pixel] = expect_low[pixel];
    check_raster("bands after a decay with a readout of every macro");
    reg_write(TIMER_PERIOD, TIMER_RESET);
    write_ctrl(CTRL_ENABLE);
    clear_raster("clear after the readout against a decay");
  endtask

  // Holds the read port of the macro that holds level L, from word 63 of the row.
  task automatic hold_macro(int level);
    read_hold_address = 14'({level[7:0], 6'd63});
    read_hold = 1'b1;
    core_cycles(4);
  endtask

  task automatic release_macro();
    read_hold = 1'b0;
    read_hold_address = '0;
  endtask

  // MANY HITS MERGED IN A HELD MACRO
  // Line t alternates between levels 16t and 16t + 15, so every sample hits
  // all sixteen macros, while a readout holds macro t[3:2] of partition t[1:0].
  // At H_SCALE 200 a pixel takes about 20 hits, which wait and merge in one
  // entry, and the held buffer fills every entry before the stream stops.
  // The first line has a field start of parity 1, which takes the waveform
  // mode without requesting a decay.
  task automatic merge_held_macros();
    configure(CTRL_ENABLE, 200);
    expect_zero();
    for (int target = 0; target < 16; target++) begin
      line_alternate(1000, y_for_level(16 * target), y_for_level(16 * target + 15));
      void'(expect_wave_line(1000, 1'b1, 1'b1));
      hold_macro(16 * target + target);
      fork
        video_send_line(target == 0, 1'b1, 300);
        begin
          vid_cycles(800);
          release_macro();
        end
      join
    end
    wait_settled("hits merged in held macros");
    check_raster("hits merged in held macros");

    // A pixel hit 400 times while its macro is held saturates at 255.
    configure(CTRL_ENABLE, 0);
    line_alternate(400, y_for_level(128), y_for_level(143));
    void'(expect_wave_line(400, 1'b1, 1'b1));
    hold_macro(136);
    fork
      video_send_line(1'b0, 1'b0, 300);
      begin
        vid_cycles(500);
        release_macro();
      end
    join
    wait_settled("saturation in a held macro");
    check_raster("saturation in a held macro", 128, 143);
    configure(CTRL_ENABLE);
  endtask

  // SATURATION IN EVERY MACRO AND LANE
  // Every sample spans levels 240 to 255, so it hits all sixteen macros once.
  // At H_SCALE 15 a column takes 273 samples, so each pixel of columns 0 to 6
  // passes 255 through single-hit read-modify-writes in every lane.
  task automatic saturate_every_lane();
    configure(CTRL_ENABLE, 15);
    clear_raster("clear before the saturated lanes");
    expect_zero();
    line_alternate(LINE_ACTIVE, y_for_level(240), y_for_level(255));
    void'(expect_wave_line(LINE_ACTIVE, 1'b1, 1'b1));
    video_send_line(1'b0, 1'b0, 300);
    wait_settled("saturated lanes");
    check_raster("saturation in every macro and lane", 240, 255);
  endtask

  // SATURATION IN EVERY COALESCING ENTRY
  // A readout holds one macro while a line at H_SCALE 0 rests on several of
  // its words in turn, so each word waits in its own entry and counts past 255
  // there. The first hit of the line leaves at once for the held read slot,
  // and the line then takes one entry less than the buffer holds, so the
  // stream must never stop. A two-sample line between the two held lines moves
  // the allocation by two, so the second covers the entry the first missed.
  localparam int COALESCE_DEPTH = 7;  // entries per macro, as the partitions are built
  localparam int ENTRY_HITS = 257;

  // The sample that steps to the next word also hits the word it leaves, and
  // the first hit of the line is not merged, so every waiting entry takes
  // exactly ENTRY_HITS.
  function automatic void line_words(int first_level, int words);
    line_y.delete();
    line_c.delete();
    for (int word = 0; word < words; word++) begin
      int samples = (word == 0 || word == words - 1) ? ENTRY_HITS : ENTRY_HITS - 1;
      for (int sample = 0; sample < samples; sample++) begin
        line_y.push_back(y_for_level(first_level + 16 * word));
        line_c.push_back(512);
      end
    end
  endfunction

  // Reads word 0 of every level of one macro against the bounds.
  task automatic check_first_words(string label, int first_level);
    int mismatches_before = read_mismatches;
    read_label = label;
    for (int level = first_level; level < 256; level += 16)
      read_push(level, 0, 2'd1);
    read_wait_empty();
    if (read_mismatches != mismatches_before)
      fail($sformatf("%s: %0d words differ from the model", label, read_mismatches - mismatches_before));
  endtask

  task automatic merge_into_every_entry();
    logic [31:0] stalls;
    configure(CTRL_ENABLE, 0);
    clear_counters();

    // MACRO m OF PARTITION m
    // The steps between the words of one macro cross the words of the others,
    // so each macro starts from a cleared raster and is read before the next.
    for (int macro = 0; macro < 4; macro++) begin
      int first_level = 5 * macro;
      clear_raster($sformatf("clear before the held entries of macro %0d", macro));
      expect_zero();
      for (int round = 0; round < 2; round++) begin
        int level = first_level + 16 * (COALESCE_DEPTH * round);
        line_words(level, COALESCE_DEPTH - 1);
        void'(expect_wave_line(line_y.size(), 1'b1, 1'b1));
        hold_macro(level);
        video_send_line(1'b0, 1'b0, 200);
        release_macro();
        core_cycles(100);
        if (round == 0) begin
          line_flat(2, y_for_level(first_level + 16 * (COALESCE_DEPTH - 1)));
          void'(expect_wave_line(2, 1'b1, 1'b1));
          video_send_line(1'b0, 1'b0, 100);
        end
      end
      wait_settled($sformatf("held entries of macro %0d", macro));
      check_first_words($sformatf("saturation in every coalescing entry of macro %0d", macro), first_level);
    end

    counter_read(STALL_CYCLES, stalls);
    if (stalls != 0)
      fail($sformatf("held entries: STALL_CYCLES %0d, a held macro with %0d words waiting must not stop the stream",
                     stalls, COALESCE_DEPTH - 1));
    check_raster("raster after the held entries");
    configure(CTRL_ENABLE);
  endtask

  // FRAME START WHILE THE STREAM IS HELD
  // A line on a held macro fills its buffer and stops the stream, and a frame
  // start line follows it at once. The held line alternates between levels 160
  // and 191, which is four chunks a word, more than video brings, so the FIFO
  // has a backlog and the stream stops at the same chunk whatever the clock
  // phases. The lengths first run from a line that never stops the stream to
  // a whole line waiting in the FIFO. CHUNK_COUNT at the stop then gives the
  // word the stream stopped at, and the lengths around it put the frame start
  // word in each position of the stopped output stage. Each frame start must
  // request exactly one decay, which a marker pixel drawn before it shows.
  localparam int MARKER_LEVEL = 40;
  localparam int MARKER_HITS = 8;
  localparam int HELD_LEVEL = 160;
  localparam int HELD_WORD_CHUNKS = 4;

  task automatic frame_start_while_held();
    int lengths [$] = '{1, 4, 16, 48, 200, 480, 960};
    int marker = 0;
    int stop_words = 0;
    int value;
    longint deadline;
    longint end_cycle;
    logic [31:0] status;
    logic [31:0] chunks;
    reg_write(COMMAND, 32'h1);
    wait_settled("clear before the held frame starts");
    write_ctrl(ctrl_word(1, 0, 1, 0, 1));
    fab_cycles(100);

    for (int index = 0; index < lengths.size(); index++) begin
      int words = lengths[index];
      string label = $sformatf("frame start after a held line of %0d words", words);

      // MARKER, WRITTEN BEFORE THE FRAME START
      line_flat(MARKER_HITS, y_for_level(MARKER_LEVEL));
      video_send_line(1'b0, 1'b0, 20);
      wait_settled({label, ": marker"});
      marker = decay_value(marker + MARKER_HITS, 1);
      clear_counters();

      // HELD LINE AND FRAME START, ALL IN THE FIFO BEFORE THE RELEASE
      line_alternate(2 * words, y_for_level(HELD_LEVEL), y_for_level(HELD_LEVEL + 31));
      hold_macro(HELD_LEVEL);
      video_send_line(1'b0, 1'b0, 0);
      line_flat(8, y_for_level(HELD_LEVEL + 4));
      video_send_line(1'b1, 1'b0, 100);
      counter_read(CHUNK_COUNT, chunks);
      release_macro();

      // The stream is idle only once it has read the frame start word, and the
      // decay that word requests lasts at least 1,024 core cycles.
      deadline = core_cycle + 4 * (HELD_WORD_CHUNKS * words + 8) + 2000;
      status_read(status);
      while (!status[STATUS_IDLE] && core_cycle < deadline)
        status_read(status);
      if (!status[STATUS_IDLE])
        fail($sformatf("%s: the stream did not drain", label));
      fab_cycles(STATUS_FAB_CYCLES);
      status_read(status);
      if (!status[STATUS_SWEEP])
        fail($sformatf("%s: no decay running or pending once the stream read it (STATUS %h)", label, status));
      wait_sweep(label, end_cycle);
      wait_settled(label);
      read_pixel(MARKER_LEVEL, 0, value);
      if (value != marker)
        fail($sformatf("%s: marker pixel reads %0d, one decay gives %0d", label, value, marker));

      // LENGTHS AROUND THE STOP, FROM THE LONGEST LINE
      if (index == 6) begin
        stop_words = chunks / HELD_WORD_CHUNKS;
        note($sformatf("held frame starts: the stream stopped after %0d chunks", chunks));
        if (stop_words < 8 || stop_words > 900)
          fail($sformatf("held frame starts: the stream stopped after %0d chunks of a whole line", chunks));
        else
          for (int offset = -4; offset <= 12; offset++)
            lengths.push_back(stop_words + offset);
      end
    end
    write_ctrl(CTRL_ENABLE);
    fab_cycles(100);
  endtask

  // REGISTERS
  logic [11:0] register_address [13] = '{CTRL, H_SCALE, LUMA, CHROMA, TIMER_PERIOD, COMMAND, STATUS,
                                         OVERFLOW_COUNT, CHUNK_COUNT, WAIT_CYCLES, STALL_CYCLES, FIFO_LEVEL, ID};
  logic [31:0] register_mask [5] = '{32'h0000_007F, 32'h0000_0FFF, 32'h0FFF_03FF, 32'h0FFF_0FFF, 32'h00FF_FFFF};
  logic [31:0] register_reset [5] = '{CTRL_RESET, H_SCALE_RESET, LUMA_RESET, CHROMA_RESET, TIMER_RESET};

  // Reads every writable register and compares with shadow values.
  task automatic check_shadow(logic [31:0] shadow [5], string label);
    logic [31:0] data;
    for (int index = 0; index < 5; index++) begin
      reg_read(register_address[index], data);
      if (data !== shadow[index]) begin
        fail($sformatf("%s: register %03h read %h, expected %h", label, register_address[index], data, shadow[index]));
        break;
      end
    end
  endtask

  // Brings every writable register to known values with single transfers.
  task automatic write_shadow(logic [31:0] shadow [5]);
    for (int index = 0; index < 5; index++)
      reg_write(register_address[index], shadow[index]);
  endtask

  task automatic check_reset_values(string label);
    reg_expect(CTRL, CTRL_RESET, label);
    reg_expect(H_SCALE, H_SCALE_RESET, label);
    reg_expect(LUMA, LUMA_RESET, label);
    reg_expect(CHROMA, CHROMA_RESET, label);
    reg_expect(TIMER_PERIOD, TIMER_RESET, label);
    reg_expect(COMMAND, 32'h0, label);
    reg_expect(ID, ID_VALUE, label);
  endtask

  task automatic test_registers();
    logic [31:0] shadow [5];
    logic [31:0] patterns [$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] data;
    logic [11:0] unmapped [$] = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h07C, 12'h080, 12'h100, 12'h200,
                                  12'h400, 12'h800, 12'hFFC, 12'h420, 12'h818, 12'h0B0};
    int chunks;
    reset_all();

    // RESET VALUES
    check_reset_values("reset value");
    reg_expect(STATUS, 32'h6, "STATUS after reset");
    for (int index = 7; index < 12; index++)
      reg_expect(register_address[index], 32'h0, "counter after reset");

    // WRITE AND READ BACK IN THE NEXT TRANSFER
    // CTRL keeps enable and the timer off, so no sweep or drawing starts.
    for (int round = 0; round < 8; round++) begin
      logic [31:0] pattern = round < 4 ? patterns[round] : $urandom;
      ahb_acquire();
      for (int index = 0; index < 5; index++) begin
        logic [31:0] value = pattern;
        if (index == 0)
          value = pattern & ~(CTRL_ENABLE | CTRL_TIMER);
        shadow[index] = value & register_mask[index];
        ahb_ops.push_back(ahb_op(1'b1, register_address[index], value));
        ahb_ops.push_back(ahb_op(1'b0, register_address[index]));
      end
      ahb_execute();
      ahb_lock = 1'b0;
      for (int index = 0; index < 5; index++)
        if (ahb_rdata[2 * index + 1] !== shadow[index]) begin
          fail($sformatf("read after write, pattern %h: register %03h read %h, expected %h", pattern,
                         register_address[index], ahb_rdata[2 * index + 1], shadow[index]));
          break;
        end
    end

    // BACK-TO-BACK WRITES, THEN SEQUENTIAL READS
    ahb_acquire();
    for (int index = 0; index < 5; index++) begin
      logic [31:0] value = $urandom & ~(index == 0 ? (CTRL_ENABLE | CTRL_TIMER) : 32'h0);
      shadow[index] = value & register_mask[index];
      ahb_ops.push_back(ahb_op(1'b1, register_address[index], value));
    end
    for (int index = 0; index < 13; index++)
      ahb_ops.push_back(ahb_op(1'b0, register_address[index], 32'h0, 3'd2, index == 0 ? 2'b10 : 2'b11));
    ahb_execute();
    ahb_lock = 1'b0;
    for (int index = 0; index < 5; index++)
      if (ahb_rdata[5 + index] !== shadow[index]) begin
        fail($sformatf("back-to-back writes and burst read: register %03h read %h, expected %h",
                       register_address[index], ahb_rdata[5 + index], shadow[index]));
        break;
      end
    if (ahb_rdata[5 + 5] !== 32'h0)
      fail($sformatf("COMMAND reads %h", ahb_rdata[10]));
    if (ahb_rdata[5 + 12] !== ID_VALUE)
      fail($sformatf("ID reads %h in a burst", ahb_rdata[17]));

    // SINGLE WRITES
    shadow = '{32'h0000_0054, 32'h0000_0333, 32'h0111_0022, 32'h0333_0444, 32'h0012_3456};
    write_shadow(shadow);
    check_shadow(shadow, "single writes");

    // READ-ONLY REGISTERS IGNORE WRITES
    for (int index = 6; index < 13; index++)
      reg_write(register_address[index], 32'hFFFF_FFFF);
    reg_expect(ID, ID_VALUE, "ID after a write");
    for (int index = 7; index < 12; index++)
      reg_expect(register_address[index], 32'h0, "counter after a write");
    check_shadow(shadow, "after writes to read-only registers");

    // WRITES OTHER THAN A WORD ARE IGNORED, READS RETURN THE WORD
    for (int size = 0; size < 8; size++)
      if (size != 2)
        reg_write(H_SCALE, ~shadow[1], 3'(size));
    check_shadow(shadow, "after byte and halfword writes");
    for (int size = 0; size < 3; size++) begin
      reg_read(LUMA, data, 3'(size));
      if (data !== shadow[2])
        fail($sformatf("read of size %0d: LUMA read %h, expected %h", size, data, shadow[2]));
    end

    // ADDRESS BITS 1:0 ARE IGNORED
    reg_write(H_SCALE | 12'h3, 32'h0000_0ABC);
    shadow[1] = 32'h0000_0ABC;
    for (int offset = 1; offset < 4; offset++) begin
      reg_read(H_SCALE | 12'(offset), data);
      if (data !== shadow[1])
        fail($sformatf("H_SCALE at byte offset %0d read %h", offset, data));
    end

    // UNMAPPED ADDRESSES
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_read(unmapped[index], data);
      if (data !== 32'h0)
        fail($sformatf("unmapped address %03h read %h", unmapped[index], data));
    end
    check_shadow(shadow, "after writes to unmapped addresses");

    // TRANSFERS THAT MUST BE IGNORED
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, H_SCALE, 32'h111, 3'd2, 2'b00));
    ahb_ops.push_back(ahb_op(1'b1, H_SCALE, 32'h222, 3'd2, 2'b01));
    ahb_ops.push_back(ahb_op(1'b1, H_SCALE, 32'h333, 3'd2, 2'b10, 1'b0));
    ahb_ops.push_back(ahb_op(1'b1, H_SCALE, 32'h444, 3'd2, 2'b10, 1'b1, 1'b0));
    ahb_ops.push_back(ahb_op(1'b0, H_SCALE));
    ahb_execute();
    ahb_lock = 1'b0;
    if (ahb_rdata[4] !== shadow[1])
      fail($sformatf("IDLE, BUSY, unselected or not-ready write changed H_SCALE to %h", ahb_rdata[4]));

    // COMMAND READS 0
    reg_write(COMMAND, 32'h0);
    reg_expect(COMMAND, 32'h0, "COMMAND after writing 0");

    // COUNTERS AND STATUS WITH TRAFFIC
    configure(CTRL_ENABLE);
    shadow[0] = CTRL_ENABLE;
    shadow[1] = 546;
    shadow[2] = LUMA_RESET;
    shadow[3] = CHROMA_RESET;
    line_flat(400, y_for_level(90));
    expect_zero();
    chunks = expect_wave_line(400, 1'b1, 1'b1);
    video_send_line(1'b1, 1'b1);
    wait_settled("counters");
    counter_read(CHUNK_COUNT, data);
    if (data != chunks)
      fail($sformatf("CHUNK_COUNT %0d after a flat line of %0d chunks", data, chunks));
    reg_read(FIFO_LEVEL, data);
    if (data[10:0] != 0 || data[26:16] == 0 || data[31:27] != 0 || data[15:11] != 0)
      fail($sformatf("FIFO_LEVEL %h after a line", data));
    reg_expect(STATUS, 32'h6, "STATUS when idle");
    reg_write(COMMAND, 32'h2);
    fab_cycles(2 * SNAPSHOT_FAB_CYCLES + 16);
    for (int index = 7; index < 12; index++)
      reg_expect(register_address[index], 32'h0, "counter after clear_counters");
    check_raster("flat line with default mapping", 88, 92);

    // MAPPING REGISTERS REACH THE CORE
    configure(CTRL_ENABLE, 1092, 0, 256);
    line_flat(200, 600);
    expect_zero();
    void'(expect_wave_line(200, 1'b1, 1'b1));
    reg_write(COMMAND, 32'h1);
    wait_settled("clear before the mapping check");
    video_send_line();
    wait_settled("mapping check");
    check_raster("flat line with H_SCALE 1092 and LUMA gain 256", 148, 152);

    // SETTINGS TAKE EFFECT AT LINE AND FIELD STARTS
    // A LUMA write in mid-line leaves the line on the old mapping, and a mode
    // write in mid-field leaves the rest of the field in the old format.
    configure(CTRL_ENABLE);
    reg_write(COMMAND, 32'h1);
    wait_settled("clear before the mid-line writes");
    expect_zero();
    line_flat(800, 600);
    void'(expect_wave_line(800, 1'b1, 1'b1));
    fork
      video_send_line(1'b0, 1'b0, 200);
      begin
        vid_cycles(300);
        reg_write(LUMA, 32'h0100_0000);
      end
    join
    y_offset = 0;
    y_gain = 256;
    line_flat(200, 600);
    void'(expect_wave_line(200, 1'b1, 1'b1));
    video_send_line(1'b0, 1'b0, 200);
    write_ctrl(ctrl_word(1, 1, 0, 0, 3));
    fab_cycles(100);
    line_point(50, 700, 700);
    void'(expect_wave_line(100, 1'b1, 1'b1));
    video_send_line(1'b0, 1'b0, 200);
    void'(expect_point_line(50, 1'b1, 1'b1));
    video_send_line(1'b1, 1'b1, 200);
    wait_settled("mid-line writes");
    check_raster("LUMA and mode written in mid-line");

    // RESET OF THE FABRIC DOMAIN
    // A write is in its data phase and a read in its address phase when the reset hits.
    @(posedge clk_fab);
    #(INPUT_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = H_SCALE;
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    #(INPUT_DELAY_NS);
    ahb_hwdata = 32'h0000_0777;
    ahb_hwrite = 1'b0;
    ahb_haddr = ID;
    #(fab_period_ns / 3.0);
    rst_fab_n = 1'b0;
    fab_cycles(12);
    #(INPUT_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #(fab_period_ns / 3.0);
    rst_fab_n = 1'b1;
    fab_cycles(4);
    check_reset_values("after rst_fab_n");

    wake_registers();
  endtask

  // OVERFLOW
  // Black and level-200 samples alternate, so a line of w words issues 26w - 12
  // chunks. CHUNK_COUNT then tells how many words of the cut line were written.
  localparam int OVERLOAD_LEVEL = 200;
  localparam int OVERLOAD_WORD_CHUNKS = 26;
  localparam int OVERLOAD_LINE_CHUNKS = 26 * 960 - 12;

  function automatic void line_overload();
    line_alternate(LINE_ACTIVE, Y_BLACK, y_for_level(OVERLOAD_LEVEL));
  endfunction

  logic [31:0] case_table [0:511];

  task automatic load_drop_expect(string directory, int drop);
    load_expect(directory);
    if (file_exists({directory, "/expect_min.hex"})) begin
      load_overlay($sformatf("%s/expect_min_p%0d.hex", directory, drop), 1'b1, 1'b0);
      load_overlay($sformatf("%s/expect_max_p%0d.hex", directory, drop), 1'b0, 1'b1);
    end else begin
      load_overlay($sformatf("%s/expect_p%0d.hex", directory, drop), 1'b1, 1'b1);
    end
  endtask

  task automatic model_overflow_case();
    string directory = "tests/cases/overflow/p0";
    logic [31:0] overflow;
    logic [31:0] chunks;
    int drop;
    int record = -1;
    load_meta(directory);
    write_case_regs(directory);
    play_video_file({directory, "/video.hex"});
    read_hold = 1'b0;
    wait_settled(directory, 60000);
    counter_read(OVERFLOW_COUNT, overflow);
    reg_read(CHUNK_COUNT, chunks);
    drop = (3840 - int'(overflow)) / 2;
    for (int index = 0; index < 512; index++)
      case_table[index] = 32'hFFFF_FFFF;
    if (file_exists({directory, "/table.hex"}))
      $readmemh({directory, "/table.hex"}, case_table);
    for (int index = 0; index < 508; index += 4)
      if (case_table[index] == drop && case_table[index + 1] == overflow)
        record = index;
    note($sformatf("%s: OVERFLOW_COUNT %0d, second line cut after %0d pairs", directory, overflow, drop));
    if (record < 0 || drop < case_meta[5] || drop > case_meta[6]) begin
      fail($sformatf("%s: OVERFLOW_COUNT %0d matches no drop point %0d..%0d of the model",
                     directory, overflow, case_meta[5], case_meta[6]));
      drop = case_meta[5];
    end else if (chunks != case_table[record + 2]) begin
      fail($sformatf("%s: CHUNK_COUNT %0d, model gives %0d for a cut after %0d pairs",
                     directory, chunks, case_table[record + 2], drop));
    end
    load_drop_expect(directory, drop);
    check_raster(directory);

    directory = "tests/cases/overflow/p1";
    clear_counters();
    load_meta(directory);
    write_case_regs(directory);
    play_video_file({directory, "/video.hex"});
    wait_settled(directory);
    check_meta_count(CHUNK_COUNT, 0, directory);
    check_meta_count(OVERFLOW_COUNT, 1, directory);
    load_drop_expect(directory, drop);
    check_raster(directory);
  endtask

  task automatic test_overflow();
    logic [31:0] chunks;
    logic [31:0] overflow;
    logic [31:0] level;
    int rest;
    int words_cut;
    int short_words;
    int written;
    longint sent;
    reset_all();

    // MODEL CASE WITH A HELD STREAM
    // The drop point p of the second line follows from OVERFLOW_COUNT, and the
    // model's table and raster for that p must then match.
    model_overflow_case();
    clear_raster("clear after the model case");
    clear_counters();
    reset_pulse(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
    configure(CTRL_ENABLE);

    // SAMPLES THAT ARE DISCARDED WITHOUT COUNT
    // Samples before the first line start, a half pair cut by a line start, a
    // line sent while CTRL.enable is 0 and a line during which it rises.
    expect_zero();
    line_flat(10, y_for_level(30));
    send_samples(0, 10, 1'b0);
    line_flat(33, y_for_level(32));
    void'(expect_wave_line(32, 1'b1, 1'b1));
    video_send_line(1'b0, 1'b0, 0);
    line_flat(40, y_for_level(34));
    void'(expect_wave_line(40, 1'b1, 1'b1));
    video_send_line(1'b0, 1'b0, 100);
    write_ctrl(ctrl_word(0, 0, 0, 0, 3));
    fab_cycles(100);
    line_flat(40, y_for_level(36));
    video_send_line(1'b0, 1'b0, 100);
    line_flat(600, y_for_level(38));
    fork
      video_send_line(1'b0, 1'b0, 100);
      begin
        vid_cycles(10);
        write_ctrl(CTRL_ENABLE);
      end
    join
    line_flat(600, y_for_level(40));
    void'(expect_wave_line(600, 1'b1, 1'b1));
    fork
      video_send_line(1'b0, 1'b0, 100);
      begin
        vid_cycles(10);
        write_ctrl(ctrl_word(0, 0, 0, 0, 3));
      end
    join
    line_flat(40, y_for_level(42));
    video_send_line(1'b0, 1'b0, 100);
    write_ctrl(CTRL_ENABLE);
    fab_cycles(100);
    wait_settled("discarded samples");
    counter_read(OVERFLOW_COUNT, overflow);
    if (overflow != 0)
      fail($sformatf("discarded samples: OVERFLOW_COUNT %0d, expected 0", overflow));
    check_raster("samples discarded outside lines and while disabled", 28, 44);
    clear_raster("clear before the overload");
    clear_counters();

    // OVERLOAD WITHOUT DECAY
    sent = video_samples_sent;
    line_overload();
    video_send_line();
    video_send_line();
    wait_settled("overload drained", 60000);
    line_flat(LINE_ACTIVE, y_for_level(240));
    video_send_line();
    wait_settled("line after the overload");
    sent = video_samples_sent - sent;
    counter_read(CHUNK_COUNT, chunks);
    reg_read(OVERFLOW_COUNT, overflow);
    reg_read(FIFO_LEVEL, level);
    rest = chunks - OVERLOAD_LINE_CHUNKS - LINE_ACTIVE;
    words_cut = (rest + 12) / OVERLOAD_WORD_CHUNKS;
    if (rest <= 0 || (rest + 12) % OVERLOAD_WORD_CHUNKS != 0) begin
      fail($sformatf("overload: CHUNK_COUNT %0d does not fit one whole line, one cut line and the flat line", chunks));
      words_cut = 0;
    end
    written = 2 * (960 + words_cut) + LINE_ACTIVE;
    note($sformatf("overload: second line cut after %0d words, OVERFLOW_COUNT %0d, FIFO high-water %0d",
                   words_cut, overflow, level[26:16]));
    if (words_cut >= 960)
      fail("overload: the second line arrived whole, the FIFO never overflowed");
    if (overflow != sent - written)
      fail($sformatf("overload: OVERFLOW_COUNT %0d, expected %0d dropped samples", overflow, sent - written));
    if (level[26:16] < 1020)
      fail($sformatf("overload: FIFO high-water mark %0d, expected a full FIFO", level[26:16]));
    expect_zero();
    line_overload();
    void'(expect_wave_line(LINE_ACTIVE, 1'b1, 1'b1));
    void'(expect_wave_line(2 * words_cut, 1'b1, 1'b1));
    line_flat(LINE_ACTIVE, y_for_level(240));
    void'(expect_wave_line(LINE_ACTIVE, 1'b1, 1'b1));
    check_raster("overload without decay");

    // CARRIED FIELD START
    // A readout request on address 0 in every cycle starves the read-modify-write
    // of partition 0 macro 0, which every overload chunk hits, so the stream stops
    // and the FIFO stays full. The short lines, one of them with the frame start,
    // are then dropped whole, and the frame start must be carried to the next line.
    clear_raster("clear before the carried field start");
    write_ctrl(ctrl_word(1, 0, 1, 0, 1));
    fab_cycles(100);
    line_flat(LINE_ACTIVE, y_for_level(250));
    expect_zero();
    void'(expect_wave_line(LINE_ACTIVE, 1'b1, 1'b1));
    video_send_line();
    wait_settled("row 250 drawn");
    clear_counters();

    sent = video_samples_sent;
    line_overload();
    video_send_line();
    read_hold = 1'b1;
    video_send_line(1'b0, 1'b0, 2);
    for (int line = 0; line < 6; line++) begin
      line_flat(4, y_for_level(230));
      video_send_line(line == 3, 1'b0, 2);
    end
    vid_cycles(20);
    read_hold = 1'b0;
    wait_settled("overload with a frame start drained", 60000);
    line_flat(LINE_ACTIVE, y_for_level(240));
    video_send_line();
    wait_settled("line after the second overload");
    sent = video_samples_sent - sent;
    counter_read(CHUNK_COUNT, chunks);
    reg_read(OVERFLOW_COUNT, overflow);
    rest = chunks - OVERLOAD_LINE_CHUNKS - LINE_ACTIVE + 12;
    short_words = (rest % OVERLOAD_WORD_CHUNKS) / 2;
    words_cut = (rest - 2 * short_words) / OVERLOAD_WORD_CHUNKS;
    if (rest <= 0 || rest % 2 != 0 || short_words > 12) begin
      fail($sformatf("carried field start: CHUNK_COUNT %0d does not decode", chunks));
      words_cut = 0;
      short_words = 0;
    end
    written = 2 * (960 + words_cut + short_words) + LINE_ACTIVE;
    note($sformatf("carried field start: cut line has %0d words, %0d short-line words written, OVERFLOW_COUNT %0d",
                   words_cut, short_words, overflow));
    if (short_words != 0)
      fail($sformatf("carried field start: %0d words of short lines written while the stream was held", short_words));
    if (overflow != sent - written)
      fail($sformatf("carried field start: OVERFLOW_COUNT %0d, expected %0d dropped samples", overflow, sent - written));

    line_overload();
    void'(expect_wave_line(LINE_ACTIVE, 1'b1, 1'b1));
    void'(expect_wave_line(2 * words_cut, 1'b1, 1'b1));
    line_flat(4, y_for_level(230));
    for (int line = 0; line < 6; line++)
      void'(expect_wave_line(4, 1'b0, 1'b1));
    line_flat(LINE_ACTIVE, y_for_level(240));
    void'(expect_wave_line(LINE_ACTIVE, 1'b1, 1'b1));
    expect_decay_once(1, 1'b0);
    for (int column = 0; column < 256; column++)
      expect_high[250 * 256 + column] = expect_low[250 * 256 + column];
    check_raster("overload with a carried field start, one decay");

    counters_in_reset();
  endtask

  // COUNTER SNAPSHOTS WHILE A DOMAIN IS IN RESET
  // The stream is held by a readout and the FIFO overflows, so every counter
  // has counted when each reset is asserted. The resets are held longer than
  // the snapshot age, and the reads are made while they are still asserted.
  task automatic counters_in_reset();
    logic [31:0] counted [3];
    logic [31:0] data;
    logic [31:0] wait_first;
    logic [11:0] core_counters [3] = '{CHUNK_COUNT, WAIT_CYCLES, STALL_CYCLES};
    bit video_done = 1'b0;
    write_ctrl(CTRL_ENABLE);
    fab_cycles(100);
    clear_counters();
    line_overload();
    hold_macro(0);
    fork
      begin
        video_send_line(1'b0, 1'b0, 0);
        video_send_line(1'b0, 1'b0, 20);
        video_done = 1'b1;
      end
    join_none
    vid_cycles(2 * LINE_ACTIVE - 300);
    counter_read(OVERFLOW_COUNT, data);
    for (int index = 0; index < 3; index++)
      reg_read(core_counters[index], counted[index]);
    if (data == 0 || counted[0] == 0 || counted[1] == 0 || counted[2] == 0)
      fail($sformatf("held stream: OVERFLOW_COUNT %0d CHUNK_COUNT %0d WAIT_CYCLES %0d STALL_CYCLES %0d, all must count",
                     data, counted[0], counted[1], counted[2]));

    // VIDEO RESET WITH THE STREAM HELD
    // The read side discards the words and points not yet drawn, so no chunk
    // is ready and WAIT_CYCLES stands still while the reset is held.
    wait (video_done);
    rst_vid_n = 1'b0;
    fab_cycles(VIDEO_FLUSH_FAB_CYCLES);
    reg_expect(STATUS, 32'h6, "STATUS during a video reset with the stream held");
    counter_read(OVERFLOW_COUNT, data);
    if (data != 0)
      fail($sformatf("video reset held: OVERFLOW_COUNT snapshot %0d, expected 0", data));
    reg_read(WAIT_CYCLES, wait_first);
    counter_read(WAIT_CYCLES, data);
    if (data != wait_first)
      fail($sformatf("video reset held: WAIT_CYCLES went from %0d to %0d while the read side flushed", wait_first, data));
    counter_read(OVERFLOW_COUNT, data);
    if (data != 0)
      fail($sformatf("video reset held: OVERFLOW_COUNT snapshot %0d later in the reset", data));
    release_macro();
    #(1.3);
    rst_vid_n = 1'b1;
    wait_settled("after the held video reset");

    // CORE RESET
    counter_read(CHUNK_COUNT, data);
    if (data == 0)
      fail("before the held core reset: CHUNK_COUNT is 0");
    rst_core_n = 1'b0;
    for (int index = 0; index < 3; index++) begin
      counter_read(core_counters[index], data);
      if (data != 0)
        fail($sformatf("core reset held: register %03h snapshot %0d, expected 0", core_counters[index], data));
    end
    reg_expect(STATUS, 32'h1, "STATUS during a core reset with the stream idle");
    #(1.7);
    rst_core_n = 1'b1;
    wait_ready("after the held core reset");
    counter_read(CHUNK_COUNT, data);
    if (data != 0)
      fail($sformatf("after the held core reset: CHUNK_COUNT %0d", data));
  endtask

  // RESETS OF ONE DOMAIN
  bit release_core_with_sample = 1'b0;
  bit release_vid_with_sample = 1'b0;

  // Releases a reset 0.5 ns after the clk_vid edge that launches the next sample,
  // so the DUT samples that word at the first edge after the release.
  always @(posedge clk_vid) begin
    if (release_core_with_sample || release_vid_with_sample) begin
      #0.5;
      if (release_core_with_sample)
        rst_core_n = 1'b1;
      if (release_vid_with_sample)
        rst_vid_n = 1'b1;
      release_core_with_sample = 1'b0;
      release_vid_with_sample = 1'b0;
    end
  end

  task automatic send_samples(int first, int count, bit with_line_start);
    for (int sample = first; sample < first + count; sample++)
      video_drive(1'b1, with_line_start && sample == 0, 1'b0, 1'b0, line_y[sample], line_c[sample]);
  endtask

  // Reads one row and accepts it only absent or whole.
  task automatic check_whole_or_absent(int level, string label);
    read_rows(level, level);
    if (row_zero(level))
      note($sformatf("%s: line absent", label));
    else if (row_equals(level, 1'b1))
      note($sformatf("%s: line whole", label));
    else
      fail($sformatf("%s: line at level %0d is neither whole nor absent (row sum %0d)", label, level, row_sum(level)));
  endtask

  // STATUS read back to back from the first clk_fab edge after a core reset.
  // Until the change has had four clk_fab cycles to arrive, sweep_active and
  // stream_idle may still read 0, but no bit may fall.
  localparam int RELEASE_STATUS_READS = 8;

  function automatic void status_after_core_release(logic [31:0] reads [$]);
    for (int index = 0; index < reads.size(); index++) begin
      bit settled = index > STATUS_FAB_CYCLES;
      if (reads[index][31:STATUS_READY] != '0)
        fail($sformatf("core reset: STATUS %h in read %0d after the release, core_ready must stay 0", reads[index], index));
      else if (settled && reads[index] != 32'h3)
        fail($sformatf("core reset: STATUS %h in read %0d after the release, expected 3", reads[index], index));
      else if (index > 0 && (reads[index - 1] & ~reads[index]) != 32'h0)
        fail($sformatf("core reset: STATUS fell from %h to %h in read %0d after the release", reads[index - 1],
                       reads[index], index));
    end
  endfunction

  task automatic test_reset_alone();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] overflow_before;
    longint release_cycle;
    int waited;
    reset_all();
    configure(CTRL_ENABLE, 546, 0, 256);
    row_reader_on = 1'b1;
    fork
      row_reader();
    join_none

    // CORE RESET IN MID-TRAFFIC
    for (int line = 0; line < 4; line++) begin
      line_flat(480, y_for_level(100 + line));
      video_send_line(1'b0, 1'b0, 100);
    end
    counter_read(OVERFLOW_COUNT, overflow_before);
    row_reader_on = 1'b0;
    line_flat(480, y_for_level(104));
    fork
      video_send_line(1'b0, 1'b0, 100);
    join_none
    vid_cycles(200);
    #(1.3);
    rst_core_n = 1'b0;
    reg_write(COMMAND, 32'h1);
    reg_expect(CTRL, CTRL_ENABLE, "AHB access during a core reset");
    fab_cycles(STATUS_FAB_CYCLES);
    reg_expect(STATUS, 32'h1, "STATUS during a core reset in mid-traffic");
    expect_zero();
    read_label = "first request after a core reset";
    read_push(3, 7, 2'd1);
    read_push(200, 63, 2'd1);
    #(400.0);
    first_accept_cycle = -1;
    first_ready_armed = 1'b1;

    // STATUS FROM THE FIRST CLK_FAB EDGE AFTER THE RELEASE
    // Both branches wait for the same edge. The release comes before the first
    // address is driven, so that address phase is sampled at the next edge.
    ahb_acquire();
    for (int index = 0; index < RELEASE_STATUS_READS; index++)
      ahb_ops.push_back(ahb_op(1'b0, STATUS));
    waited = 0;
    fork
      ahb_execute();
      begin
        @(posedge clk_fab);
        #(INPUT_DELAY_NS / 2.0);
        rst_core_n = 1'b1;
        release_cycle = core_cycle;
        while (!disp_ready && waited < CLEAR_CYCLES_MAX + 10) begin
          @(posedge clk_core);
          waited++;
        end
      end
    join
    status_after_core_release(ahb_rdata);
    ahb_lock = 1'b0;
    if (!disp_ready)
      fail("core reset: disp_ready still low 2,500 core cycles after the release");
    else if (waited < 1024)
      fail($sformatf("core reset: disp_ready rose %0d cycles after the release, before a clear can end", waited));
    else
      note($sformatf("core reset: disp_ready rose %0d core cycles after the release", waited));
    read_wait_empty();
    if (first_accept_cycle != first_ready_cycle)
      fail($sformatf("core reset: first request accepted at cycle %0d, disp_ready rose at %0d",
                     first_accept_cycle, first_ready_cycle));
    fab_cycles(10);
    for (int poll = 0; poll < 300; poll++) begin
      status_read(status);
      if (status[STATUS_SWEEP] || !status[STATUS_READY]) begin
        fail($sformatf("core reset: STATUS %h after the clear, the clear written in reset was not discarded", status));
        break;
      end
    end
    check_raster("whole raster after a core reset");
    counter_read(CHUNK_COUNT, data);
    if (data != 0) fail($sformatf("core reset: CHUNK_COUNT %0d", data));
    reg_expect(WAIT_CYCLES, 32'h0, "core reset");
    reg_expect(STALL_CYCLES, 32'h0, "core reset");
    reg_expect(FIFO_LEVEL, 32'h0, "core reset");
    reg_expect(OVERFLOW_COUNT, overflow_before, "core reset keeps OVERFLOW_COUNT");
    reg_expect(CTRL, CTRL_ENABLE, "core reset keeps CTRL");
    reg_expect(LUMA, 32'h0100_0000, "core reset keeps LUMA");
    line_flat(200, y_for_level(60));
    expect_zero();
    void'(expect_wave_line(200, 1'b1, 1'b1));
    video_send_line(1'b0, 1'b0, 100);
    wait_settled("line after a core reset");
    check_raster("configuration sent again after a core reset", 50, 70);

    // CORE RESET IN MID-LINE, LINE START IN THE FIRST CYCLE AFTER
    line_flat(400, y_for_level(110));
    send_samples(0, 200, 1'b1);
    #(0.7);
    rst_core_n = 1'b0;
    send_samples(200, 21, 1'b0);
    release_core_with_sample = 1'b1;
    release_cycle = core_cycle;
    line_flat(200, y_for_level(112));
    video_send_line(1'b0, 1'b0, 300);
    line_flat(200, y_for_level(114));
    video_send_line(1'b0, 1'b0, 100);
    wait_ready("core reset in mid-line", CLEAR_CYCLES_MAX + 50 - int'(core_cycle - release_cycle));
    wait_settled("lines after a core reset in mid-line");
    read_rows(108, 116);
    if (!row_zero(110))
      fail("core reset in mid-line: the cut line was not erased");
    expect_zero();
    line_flat(200, y_for_level(112));
    void'(expect_wave_line(200, 1'b1, 1'b1));
    check_whole_or_absent(112, "line start in the first cycle after a core reset");
    expect_zero();
    line_flat(200, y_for_level(114));
    void'(expect_wave_line(200, 1'b1, 1'b1));
    check_raster("line after a core reset in mid-line", 114, 114);
    reg_expect(OVERFLOW_COUNT, overflow_before, "core reset in mid-line");

    // FABRIC RESET IN MID-TRAFFIC
    clear_raster("clear before the fabric reset");
    clear_counters();
    expect_zero();
    for (int line = 0; line < 4; line++) begin
      line_flat(300, y_for_level(120 + 2 * line));
      if (line < 2)
        void'(expect_wave_line(300, 1'b1, 1'b1));
    end
    fork
      for (int line = 0; line < 4; line++) begin
        line_flat(300, y_for_level(120 + 2 * line));
        video_send_line(1'b0, 1'b0, 200);
      end
    join_none
    vid_cycles(650);
    #(2.1);
    rst_fab_n = 1'b0;
    reg_write(CTRL, ctrl_word(1, 1, 1, 1, 5));
    #(300.0);
    ahb_acquire();
    @(posedge clk_fab);
    #(INPUT_DELAY_NS / 2.0);
    rst_fab_n = 1'b1;
    #(INPUT_DELAY_NS / 2.0);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = TIMER_PERIOD;
    @(posedge clk_fab);
    #(INPUT_DELAY_NS);
    ahb_hwdata = 32'h0000_1234;
    ahb_hwrite = 1'b0;
    ahb_haddr = ID;
    @(posedge clk_fab);
    #(INPUT_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge clk_fab);
    data = ahb_hrdata;
    ahb_lock = 1'b0;
    if (data != ID_VALUE && data != 32'h0)
      fail($sformatf("fabric reset: read in the second cycle returned %h", data));
    reg_read(TIMER_PERIOD, data);
    if (data != TIMER_RESET && data != 32'h1234)
      fail($sformatf("fabric reset: TIMER_PERIOD %h after a write in the first cycle", data));
    note($sformatf("fabric reset: write in the first cycle after the release %0s",
                   data == TIMER_RESET ? "ignored" : "taken"));
    reg_expect(CTRL, CTRL_RESET, "after rst_fab_n");
    reg_expect(H_SCALE, H_SCALE_RESET, "after rst_fab_n");
    reg_expect(LUMA, LUMA_RESET, "after rst_fab_n");
    reg_expect(CHROMA, CHROMA_RESET, "after rst_fab_n");
    vid_cycles(1500);
    wait_settled("lines after the fabric reset");
    counter_read(CHUNK_COUNT, data);
    if (data != 600)
      fail($sformatf("fabric reset: CHUNK_COUNT %0d, expected the 600 chunks of two lines", data));
    check_raster("drawing stops at the line start after a fabric reset");
    reg_write(TIMER_PERIOD, TIMER_RESET);

    // VIDEO RESET IN MID-TRAFFIC
    configure(CTRL_ENABLE);
    clear_raster("clear before the video reset");
    line_flat(480, y_for_level(250));
    expect_zero();
    void'(expect_wave_line(480, 1'b1, 1'b1));
    video_send_line();
    wait_settled("row 250 drawn");
    line_overload();
    void'(expect_wave_line(LINE_ACTIVE, 1'b0, 1'b1));
    void'(expect_wave_line(1500, 1'b0, 1'b1));
    video_send_line();
    fork
      begin
        vid_cycles(1400);
        reg_read(OVERFLOW_COUNT, overflow_before);
      end
    join_none
    send_samples(0, 1500, 1'b1);
    #(0.7);
    rst_vid_n = 1'b0;
    send_samples(1500, 21, 1'b0);
    release_vid_with_sample = 1'b1;
    line_flat(300, y_for_level(240));
    fork
      begin
        video_send_line(1'b0, 1'b0, 400);
        line_flat(300, y_for_level(245));
        video_send_line(1'b0, 1'b0, 100);
      end
    join_none
    fab_cycles(4);
    waited = 0;
    status_read(status);
    while (!status[STATUS_IDLE] && waited < 200) begin
      status_read(status);
      waited++;
    end
    if (!status[STATUS_IDLE])
      fail("video reset: the stream did not go idle, the FIFO was not flushed");
    vid_cycles(1200);
    if (overflow_before == 0)
      fail("video reset: no overflow counted before the reset");
    wait_settled("lines after the video reset");
    counter_read(OVERFLOW_COUNT, data);
    if (data != 0)
      fail($sformatf("video reset: OVERFLOW_COUNT %0d after the reset", data));
    line_flat(300, y_for_level(245));
    void'(expect_wave_line(300, 1'b1, 1'b1));
    check_raster("raster kept over a video reset");

    resets_with_gates_closed();
  endtask

  // RANDOM TRAFFIC
  // Small steps keep every span and segment short, so a backlog drains quickly.
  bit random_traffic_on = 1'b0;
  bit random_video_running = 1'b0;
  logic [31:0] random_registers [5];

  task automatic random_video();
    int y = $urandom_range(100, 900);
    int cb = $urandom_range(300, 700);
    int cr = $urandom_range(300, 700);
    random_video_running = 1'b1;
    while (random_traffic_on) begin
      int samples = $urandom_range(8, 400);
      bit field_start = $urandom_range(0, 7) == 0;
      line_y.delete();
      line_c.delete();
      for (int sample = 0; sample < samples; sample++) begin
        y = y + $urandom_range(0, 16) - 8;
        y = y < 0 ? 0 : (y > 1023 ? 1023 : y);
        if (sample % 2 == 0) begin
          cb = cb + $urandom_range(0, 16) - 8;
          cb = cb < 0 ? 0 : (cb > 1023 ? 1023 : cb);
          line_c.push_back(cb);
        end else begin
          cr = cr + $urandom_range(0, 16) - 8;
          cr = cr < 0 ? 0 : (cr > 1023 ? 1023 : cr);
          line_c.push_back(cr);
        end
        line_y.push_back(y);
      end
      video_send_line(field_start, $urandom_range(0, 1), $urandom_range(2, 150));
    end
    random_video_running = 1'b0;
  endtask

  task automatic random_reads();
    logic [31:0] data;
    while (random_traffic_on) begin
      reg_read(register_address[$urandom_range(0, 12)], data);
      fab_cycles($urandom_range(0, 6));
    end
  endtask

  task automatic random_configuration();
    random_registers[0] = ctrl_word(1, $urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1),
                                    $urandom_range(0, 7));
    random_registers[1] = $urandom_range(0, 4095);
    random_registers[2] = {4'h0, 12'($urandom_range(0, 600)), 6'h0, 10'($urandom_range(0, 600))};
    random_registers[3] = {4'h0, 12'($urandom_range(0, 600)), 4'h0, 12'($urandom_range(0, 600))};
    random_registers[4] = $urandom_range(600, 5000);
    for (int index = 4; index >= 0; index--)
      reg_write(register_address[index], random_registers[index]);
    ctrl_value = random_registers[0];
  endtask

  task automatic random_traffic_start();
    random_traffic_on = 1'b1;
    row_reader_check = 2'd0;
    row_reader_levels.delete();
    row_reader_on = 1'b1;
    fork
      random_video();
      random_reads();
      row_reader();
    join_none
  endtask

  task automatic random_traffic_stop();
    random_traffic_on = 1'b0;
    row_reader_on = 1'b0;
    wait (!random_video_running);
    while (ahb_lock) @(posedge clk_fab);
    read_wait_empty();
  endtask

  // Known settings, a clear, one flat line, and its rows read back exactly.
  task automatic check_normal_operation(string label);
    int level = $urandom_range(20, 235);
    configure(CTRL_ENABLE);
    reg_write(TIMER_PERIOD, TIMER_RESET);
    wait_settled({label, ": backlog"}, 60000);
    clear_raster({label, ": clear"});
    line_flat(300, y_for_level(level));
    expect_zero();
    void'(expect_wave_line(300, 1'b1, 1'b1));
    video_send_line(1'b1, 1'b1, 100);
    wait_settled({label, ": line"});
    check_raster({label, ": flat line"}, level - 2, level + 2);
    check_raster({label, ": far rows"}, (level + 128) % 256, (level + 128) % 256);
  endtask

  // MINIMUM-LENGTH RESETS FROM RANDOM STATE
  task automatic test_reset_min();
    logic [31:0] data;
    bit [2:0] combinations [8] = '{3'b100, 3'b010, 3'b001, 3'b111, 3'b110, 3'b101, 3'b011, 3'b111};
    reset_all();
    for (int round = 0; round < 8; round++) begin
      bit core = combinations[round][2];
      bit vid = combinations[round][1];
      bit fab = combinations[round][0];
      string label = $sformatf("minimum reset core %0d video %0d fabric %0d", core, vid, fab);
      random_configuration();
      random_traffic_start();
      vid_cycles($urandom_range(300, 1500));
      #($urandom_range(0, 999) / 100.0);
      reset_pulse(core, vid, fab, RESET_MIN_NS);
      vid_cycles(300);
      random_traffic_stop();
      if (core)
        wait_ready(label);
      if (fab) begin
        check_reset_values(label);
      end else begin
        for (int index = 0; index < 5; index++)
          reg_expect(register_address[index], random_registers[index], label);
      end
      if (vid) begin
        counter_read(OVERFLOW_COUNT, data);
        if (data != 0)
          fail($sformatf("%s: OVERFLOW_COUNT %0d", label, data));
      end
      check_normal_operation(label);
    end
  endtask

  // RESETS ACROSS EACH CROSSING
  task automatic test_reset_cross();
    int y = 600;
    int level;
    int other;
    logic [31:0] luma_new;
    reset_all();
    configure(CTRL_ENABLE);

    // CONFIGURATION INTO THE CORE, CORE RESET
    for (int step = 0; step < 16; step++) begin
      bit second = step % 2 == 0;
      luma_new = second ? 32'h0100_0000 : LUMA_RESET;
      reg_write(LUMA, luma_new);
      @(posedge clk_fab);
      core_cycles(step);
      #(0.3);
      reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
      wait_ready($sformatf("LUMA write, core reset %0d cycles later", step));
      level = second ? level_with(y, 0, 256) : level_with(y, 64, 298);
      other = second ? level_with(y, 64, 298) : level_with(y, 0, 256);
      y_offset = second ? 0 : 64;
      y_gain = second ? 256 : 298;
      line_flat(64, y);
      expect_zero();
      void'(expect_wave_line(64, 1'b1, 1'b1));
      video_send_line(1'b0, 1'b0, 50);
      wait_settled("line after the core reset");
      check_raster($sformatf("LUMA write, core reset %0d cycles later", step), level, level);
      check_raster($sformatf("LUMA write, core reset %0d cycles later, old mapping", step), other, other);
    end

    // CONFIGURATION INTO THE CORE, FABRIC RESET
    clear_raster("clear before the fabric resets");
    expect_zero();
    for (int step = 0; step < 12; step++) begin
      reg_write(LUMA, 32'h0100_0000);
      @(posedge clk_fab);
      core_cycles(step);
      #(0.3);
      reset_pulse(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
      fab_cycles(4);
      reg_expect(LUMA, LUMA_RESET, $sformatf("LUMA write, fabric reset %0d core cycles later", step));
      configure(CTRL_ENABLE);
      line_flat(32, 300 + 20 * step);
      void'(expect_wave_line(32, 1'b1, 1'b1));
      video_send_line(1'b0, 1'b0, 50);
      wait_settled("line after the fabric reset");
      level = level_with(300 + 20 * step, 64, 298);
      other = level_with(300 + 20 * step, 0, 256);
      read_rows(level, level);
      read_rows(other, other);
      if (!row_equals(level, 1'b1) || !row_equals(other, 1'b1))
        fail($sformatf("LUMA write, fabric reset %0d core cycles later: rows %0d and %0d differ", step, level, other));
    end

    // MODE INTO THE VIDEO SIDE, VIDEO RESET
    clear_raster("clear before the video resets");
    expect_zero();
    for (int step = 0; step < 8; step++) begin
      bit vector = step % 2 == 0;
      write_ctrl(ctrl_word(1, vector, 0, 0, 3));
      @(posedge clk_fab);
      vid_cycles(step);
      #(0.3);
      reset_pulse(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
      fab_cycles(100);
      // After a reset the write side takes the mode in force at its first line start.
      line_point(20, 700 - 40 * step, 700);
      if (vector)
        void'(expect_point_line(20, 1'b1, 1'b1));
      else
        void'(expect_wave_line(40, 1'b1, 1'b1));
      video_send_line(1'b0, 1'b0, 50);
      wait_settled("line after the video reset");
      check_raster($sformatf("mode write, video reset %0d cycles later", step), 120, 200);
    end

    // WRITE POINTER CROSSING, CORE RESET
    configure(CTRL_ENABLE);
    for (int step = 0; step < 8; step++) begin
      int first_level = 20 + 8 * step;
      line_flat(16, y_for_level(first_level));
      video_send_line(1'b0, 1'b0, 0);
      @(posedge clk_vid);
      core_cycles(step);
      #(0.3);
      reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
      wait_ready($sformatf("word written, core reset %0d cycles later", step));
      line_flat(16, y_for_level(first_level + 4));
      expect_zero();
      void'(expect_wave_line(16, 1'b1, 1'b1));
      video_send_line(1'b0, 1'b0, 50);
      wait_settled("line after the core reset");
      check_raster($sformatf("word written, core reset %0d cycles later", step), first_level - 2, first_level + 6);
      reg_read(FIFO_LEVEL, luma_new);
      if (luma_new[10:0] != 0)
        fail($sformatf("word written, core reset %0d cycles later: FIFO_LEVEL %h when idle", step, luma_new));
    end

    // READ POINTER CROSSING, VIDEO RESET
    for (int step = 0; step < 10; step++) begin
      int first_level = 100 + 8 * step;
      line_flat(16, y_for_level(first_level));
      void'(expect_wave_line(16, 1'b0, 1'b1));
      video_send_line(1'b0, 1'b0, 0);
      @(posedge clk_vid);
      vid_cycles(step);
      #(0.3);
      reset_pulse(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
      fab_cycles(100);
      line_flat(16, y_for_level(first_level + 4));
      void'(expect_wave_line(16, 1'b1, 1'b1));
      video_send_line(1'b0, 1'b0, 50);
      wait_settled("line after the video reset");
      check_raster($sformatf("word read, video reset %0d cycles later", step), first_level - 2, first_level + 6);
      reg_read(FIFO_LEVEL, luma_new);
      if (luma_new[10:0] != 0)
        fail($sformatf("word read, video reset %0d cycles later: FIFO_LEVEL %h when idle", step, luma_new));
    end
    check_raster("raster after the crossing resets");
  endtask

  // WAKE-UP AFTER IDLE
  // Each case lets the design idle until the gates that its transfer wakes have closed, sends a
  // lone transfer, and sends the next one at an offset that is swept across the edges at which
  // those gates close again. The offsets were placed with the gate probe (tb/rast_gate_probe.sv),
  // which is bound into the design only in runs outside sign-off. probe_mark counts the phases
  // for that probe and has no other use.
  localparam int IDLE_CORE_CYCLES = 300;  // every gate closes within this after a lone transfer

  int probe_mark = 0;

  function automatic void mark(string label);
    probe_mark++;
    note($sformatf("mark %0d: %s", probe_mark, label));
  endfunction

  // A word of partition part and macro macro that the expected raster holds, else word 0 of
  // the lowest level of that macro.
  function automatic int lit_word(int part, int macro, int skip);
    for (int address = 0; address < RASTER_WORDS; address++)
      if ((address >> 6) % 16 == 4 * macro + part && expected_word(address, 1'b1) != 32'h0) begin
        if (skip == 0)
          return address;
        skip--;
      end
    return (4 * macro + part) * 64;
  endfunction

  // VIDEO RESUMING IN MID-LINE
  // The model case sends each line in steps of three samples with a gap of 0 to 41 clk_vid
  // cycles before the third and a rest after every step, so each step is the first video after
  // an idle, in mid-line, after a whole pair or after a half pair. H_SCALE 4095 gives every
  // sample its own column in the waveform phase, and the vectorscope phase pairs Cb with Cr,
  // so a lost or shifted sample changes the raster. The third phase sends two words of one
  // chunk each per step, 0 to 12 clk_vid cycles apart, which puts the second chunk a few core
  // cycles after the first.
  task automatic wake_video();
    clear_raster("clear before the mid-line video");
    clear_counters();
    mark("video resuming in mid-line");
    run_case_phase("wakeup", "p0");
    check_meta_count(CHUNK_COUNT, 0, "waveform line resumed in mid-line");
    check_meta_count(OVERFLOW_COUNT, 1, "waveform line resumed in mid-line");
    clear_counters();
    run_case_phase("wakeup", "p1");
    check_meta_count(CHUNK_COUNT, 0, "vectorscope line resumed in mid-line");
    check_meta_count(OVERFLOW_COUNT, 1, "vectorscope line resumed in mid-line");
    clear_counters();
    run_case_phase("wakeup", "p2");
    check_meta_count(CHUNK_COUNT, 0, "single chunks a few cycles apart");
    check_meta_count(OVERFLOW_COUNT, 1, "single chunks a few cycles apart");
  endtask

  // READOUT PAIRS
  // A lone request accepted at edge n closes the top readout gate at n+3 and again at n+9, and
  // the partition readout gate at n+7. The second request is accepted at n+1 to n+14, which puts
  // it at every edge from two before to two after each closing, and at the reopening at n+6.
  localparam int READ_PAIR_OFFSETS = 14;

  // Pairs in one partition (same word, other macro, same macro), across the south pair, across
  // the north pair and across the centre.
  localparam int READ_PAIRS = 8;

  task automatic wake_readout();
    int first [READ_PAIRS];
    int second [READ_PAIRS];
    int mismatches_before = read_mismatches;
    first[0] = lit_word(0, 0, 0);
    second[0] = first[0];
    first[1] = lit_word(1, 0, 0);
    second[1] = lit_word(1, 2, 0);
    first[2] = lit_word(2, 1, 0);
    second[2] = lit_word(2, 1, 1);
    first[3] = lit_word(3, 3, 0);
    second[3] = lit_word(3, 0, 2);
    first[4] = lit_word(0, 1, 1);
    second[4] = lit_word(1, 1, 1);
    first[5] = lit_word(3, 2, 1);
    second[5] = lit_word(2, 3, 0);
    first[6] = lit_word(1, 2, 2);
    second[6] = lit_word(2, 0, 1);
    first[7] = lit_word(2, 3, 2);
    second[7] = lit_word(0, 2, 0);
    mark("first readouts after idle");

    // FIRST REQUEST AFTER IDLE AND ITS ROW, IN EACH PARTITION
    for (int part = 0; part < 4; part++) begin
      int address = lit_word(part, part, 0);
      core_cycles(IDLE_CORE_CYCLES);
      check_raster($sformatf("row read after idle, partition %0d", part), address >> 6, address >> 6);
    end

    mark("readout pairs");
    read_label = "readout pairs after idle";
    accept_record = 1'b1;
    for (int pair = 0; pair < READ_PAIRS; pair++)
      for (int offset = 1; offset <= READ_PAIR_OFFSETS; offset++) begin
        core_cycles(40);
        accept_cycles.delete();
        read_queue.push_back('{address: 14'(first[pair]), check: 2'd1, gap: 5'd0});
        read_queue.push_back('{address: 14'(second[pair]), check: 2'd1, gap: 5'(offset - 1)});
        read_wait_empty();
        if (accept_cycles.size() != 2)
          fail($sformatf("readout pair %0d at offset %0d: %0d requests accepted", pair, offset, accept_cycles.size()));
        else if (accept_cycles[1] - accept_cycles[0] != offset)
          fail($sformatf("readout pair %0d: second request accepted %0d edges after the first, driven for %0d",
                         pair, accept_cycles[1] - accept_cycles[0], offset));
      end
    accept_record = 1'b0;
    if (read_mismatches != mismatches_before)
      fail($sformatf("readout pairs after idle: %0d words differ from the model", read_mismatches - mismatches_before));
    else
      note($sformatf("readout pairs after idle: %0d pairs at offsets 1 to %0d match", READ_PAIRS * READ_PAIR_OFFSETS,
                     READ_PAIR_OFFSETS));
  endtask

  // CHUNK_COUNT CARRY AFTER IDLE
  // Vectorscope points at constant Cr that alternate between columns 0 and 255 draw 255 chunks
  // each, so 258 points issue 65,535 chunks and leave the low half of CHUNK_COUNT at 0xFFFF.
  // The two lone chunks that follow, each after an idle, must carry into the high half.
  localparam int CARRY_LEVEL = 128;

  function automatic int expect_flat_vector_line(int pairs);
    int chunks = 0;
    int previous = -1;
    int level = vector_level(line_c[1]);
    for (int pair = 0; pair < pairs; pair++) begin
      int column = vector_column(line_c[2 * pair]);
      int distance = column > previous ? column - previous : previous - column;
      if (previous < 0 || distance == 0) begin
        expect_add(level, column, 1, 1);
        chunks++;
      end else begin
        for (int step = 1; step <= distance; step++)
          expect_add(level, column > previous ? previous + step : previous - step, 1, 1);
        chunks += distance;
      end
      previous = column;
    end
    return chunks;
  endfunction

  task automatic wake_counter_carry();
    logic [31:0] count;
    int chunks;
    write_ctrl(ctrl_word(1, 1, 0, 0, 3));
    clear_raster("clear before the carry");
    clear_counters();
    expect_zero();
    line_y.delete();
    line_c.delete();
    for (int pair = 0; pair < 258; pair++) begin
      line_y.push_back(512);
      line_c.push_back(pair == 257 ? 957 : (pair % 2 == 0 ? 0 : 1023));
      line_y.push_back(512);
      line_c.push_back(512);
    end
    chunks = expect_flat_vector_line(258);
    if (chunks != 65535)
      fail($sformatf("carry: the bulk line gives %0d chunks, the case needs 65535", chunks));
    mark("chunks up to 0xFFFF");
    video_send_line(1'b1, 1'b1, 100);
    wait_settled("chunks up to 0xFFFF", 60000);
    counter_read(CHUNK_COUNT, count);
    if (count != 32'h0000_FFFF)
      fail($sformatf("carry: CHUNK_COUNT %h after 65,535 chunks", count));

    line_point(1, 512, 512);
    mark("lone chunks after 0xFFFF");
    for (int lone = 1; lone <= 2; lone++) begin
      core_cycles(IDLE_CORE_CYCLES);
      video_send_line(1'b0, 1'b0, 100);
      void'(expect_point_line(1, 1'b1, 1'b1));
      counter_read(CHUNK_COUNT, count);
      if (count != 32'h0000_FFFF + lone)
        fail($sformatf("carry: CHUNK_COUNT %h after lone chunk %0d, expected %h", count, lone, 32'h0000_FFFF + lone));
    end
    wait_settled("lone chunks");
    check_raster("row of the carry line", CARRY_LEVEL, CARRY_LEVEL);
    mark("end of the carry");
  endtask

  // AHB TRANSFERS AFTER IDLE
  // The first read after an idle returns at once, and a write pair is swept from back to back
  // to 11 idle clk_fab cycles between, across the edge at which the configuration handshake
  // sends the first word and the edge at which its acknowledge returns. Every step then draws a
  // line whose columns follow H_SCALE and whose level follows LUMA, so a value that never
  // reached the core puts the line in the wrong place.
  localparam int WRITE_PAIR_GAPS = 12;
  localparam int CLEAR_PAIR_GAPS = 9;
  localparam int PAIR_LUMA = 500;

  task automatic ahb_pair(logic [11:0] first_address, logic [31:0] first_data, int gap,
                          logic [11:0] second_address, logic [31:0] second_data, bit read_back);
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, first_address, first_data));
    for (int idle = 0; idle < gap; idle++)
      ahb_ops.push_back(ahb_op(1'b0, ID, 32'h0, 3'd2, 2'b00, 1'b0));
    ahb_ops.push_back(ahb_op(1'b1, second_address, second_data));
    if (read_back) begin
      ahb_ops.push_back(ahb_op(1'b0, first_address));
      ahb_ops.push_back(ahb_op(1'b0, second_address));
    end
    ahb_execute();
    ahb_lock = 1'b0;
  endtask

  task automatic wake_registers();
    logic [31:0] data;
    logic [31:0] expected [13];
    logic [31:0] count;
    int chunks;
    longint start_cycle;
    longint end_cycle;

    // FIRST READ OF EACH REGISTER AFTER IDLE
    // The registers hold their reset values here, from the fabric reset before.
    expected = '{CTRL_RESET, H_SCALE_RESET, LUMA_RESET, CHROMA_RESET, TIMER_RESET, 32'h0, 32'h6, 32'h0, 32'h0, 32'h0,
                 32'h0, 32'h0, ID_VALUE};
    ctrl_value = CTRL_RESET;
    h_scale = 546;
    y_offset = 64;
    y_gain = 298;
    clear_counters();
    mark("first reads after idle");
    for (int index = 0; index < 13; index++) begin
      core_cycles(IDLE_CORE_CYCLES);
      reg_read(register_address[index], data);
      if (register_address[index] == FIFO_LEVEL)
        data[26:16] = '0;
      if (data !== expected[index])
        fail($sformatf("first read after idle: register %03h read %h, expected %h", register_address[index], data,
                       expected[index]));
    end

    // WRITE PAIRS
    write_ctrl(CTRL_ENABLE);
    clear_raster("clear before the write pairs");
    expect_zero();
    mark("write pairs");
    for (int gap = 0; gap < WRITE_PAIR_GAPS; gap++)
      for (int kind = 0; kind < 2; kind++) begin
        int step = 2 * gap + kind;
        int scale = 1200 + 75 * step;
        int gain = 120 + 14 * step;
        logic [31:0] luma = {4'h0, 12'(gain), 6'h0, 10'd40};
        core_cycles(IDLE_CORE_CYCLES);
        if (kind == 0)
          ahb_pair(H_SCALE, scale, gap, LUMA, luma, 1'b1);
        else
          ahb_pair(COMMAND, 32'h2, gap, LUMA, luma, 1'b1);
        if (kind == 0)
          h_scale = scale;
        y_offset = 40;
        y_gain = gain;
        if (ahb_rdata[gap + 2] !== (kind == 0 ? 32'(scale) : 32'h0) || ahb_rdata[gap + 3] !== luma)
          fail($sformatf("write pair %0d at gap %0d: read back %h and %h", kind, gap, ahb_rdata[gap + 2],
                         ahb_rdata[gap + 3]));
        fab_cycles(SNAPSHOT_FAB_CYCLES + 6);
        line_flat(64, PAIR_LUMA);
        chunks = expect_wave_line(64, 1'b1, 1'b1);
        video_send_line(step == 0, 1'b1, 100);
        if (kind == 1) begin
          counter_read(CHUNK_COUNT, count);
          if (count != chunks)
            fail($sformatf("clear_counters and LUMA at gap %0d: CHUNK_COUNT %0d, the line after gives %0d", gap, count,
                           chunks));
        end
      end
    wait_settled("lines after the write pairs");
    check_raster("lines after the write pairs");

    // CLEAR PAIRS
    // Each clear command must reach the core, and the second arrives while the first sweeps, so
    // two sweeps run back to back and take at least 2,048 core cycles.
    mark("clear pairs");
    for (int gap = 0; gap < CLEAR_PAIR_GAPS; gap++) begin
      core_cycles(IDLE_CORE_CYCLES);
      start_cycle = core_cycle;
      ahb_pair(COMMAND, 32'h1, gap, COMMAND, 32'h1, 1'b0);
      wait_sweep($sformatf("clear pair at gap %0d", gap), end_cycle);
      if (end_cycle - start_cycle < 2048)
        fail($sformatf("clear pair at gap %0d: sweeps ended %0d core cycles after the writes, two need 2048", gap,
                       end_cycle - start_cycle));
    end
    mark("end of the AHB pairs");
    expect_zero();
    check_raster("raster after the clear pairs");
  endtask

  // TIMER REQUESTS AROUND THE END OF A SWEEP
  // The timer is enabled after an idle, so its first decay request comes at once and the second
  // TIMER_PERIOD core cycles later. The periods place the second request from eight edges before
  // to eight after the closing of the sequencer gate behind the first sweep. A marker pixel must
  // be decayed exactly twice in each step.
  localparam int TIMER_PAIR_CENTRE = 1036;
  localparam int TIMER_PAIR_SPREAD = 8;
  localparam int TIMER_MARKER_LEVEL = 40;

  task automatic wake_sequencer();
    int marker = 255;
    int value;
    configure(CTRL_ENABLE, 0);
    clear_raster("clear before the timer pairs");
    line_flat(300, y_for_level(TIMER_MARKER_LEVEL));
    video_send_line(1'b1, 1'b1, 100);
    wait_settled("marker for the timer pairs");
    read_pixel(TIMER_MARKER_LEVEL, 0, value);
    if (value != marker)
      fail($sformatf("timer pairs: marker reads %0d before the first decay, expected %0d", value, marker));
    write_ctrl(ctrl_word(1, 0, 1, 0, 7));
    mark("timer pairs");
    for (int period = TIMER_PAIR_CENTRE - TIMER_PAIR_SPREAD; period <= TIMER_PAIR_CENTRE + TIMER_PAIR_SPREAD;
         period++) begin
      core_cycles(IDLE_CORE_CYCLES);
      reg_write(TIMER_PERIOD, period);
      core_cycles(IDLE_CORE_CYCLES);
      write_ctrl(ctrl_word(1, 0, 1, 1, 7));
      core_cycles(period + period / 2);
      write_ctrl(ctrl_word(1, 0, 1, 0, 7));
      wait_settled($sformatf("timer pair at period %0d", period));
      marker = decay_value(decay_value(marker, 7), 7);
      read_pixel(TIMER_MARKER_LEVEL, 0, value);
      if (value != marker)
        fail($sformatf("timer pair at period %0d: marker reads %0d, two decays give %0d", period, value, marker));
    end
    mark("end of the timer pairs");
    reg_write(TIMER_PERIOD, TIMER_RESET);
    write_ctrl(CTRL_ENABLE);
  endtask

  // RESETS WHILE EVERY GATE IS CLOSED
  // Each reset of 200 ns comes after an idle, and the first access after it comes in the first
  // cycle that the interface specification allows. A handshake sends again after a reset only if
  // the reset domain is one of its sides: after rst_core_n alone the configuration and counter
  // words must still reach their far sides with no AHB write in between, which the line drawn
  // with the written mapping and the counter snapshot show. Which of the four handshakes moved is
  // not seen at the ports, and the gate probe counts it at each mark.
  localparam int RESET_LINE_SAMPLES = 100;

  // Reads ID with address phases at the first five clk_fab edges after rst_fab_n rises. The
  // first two are ignored and the third is served.
  task automatic fabric_release_reads(string label, bit core, bit vid);
    ahb_acquire();
    for (int index = 0; index < 5; index++)
      ahb_ops.push_back(ahb_op(1'b0, ID));
    fork
      ahb_execute();
      begin
        @(posedge clk_fab);
        #(INPUT_DELAY_NS / 2.0);
        rst_fab_n = 1'b1;
        if (core)
          rst_core_n = 1'b1;
        if (vid)
          rst_vid_n = 1'b1;
      end
    join
    ahb_lock = 1'b0;
    for (int index = 0; index < 5; index++)
      if (index >= 2 ? ahb_rdata[index] !== ID_VALUE : (ahb_rdata[index] !== ID_VALUE && ahb_rdata[index] !== 32'h0))
        fail($sformatf("%s: read of ID at edge %0d after the release returned %h", label, index + 1, ahb_rdata[index]));
  endtask

  task automatic core_release_readout(string label, int address);
    read_label = label;
    read_queue.push_back('{address: 14'(address), check: 2'd1, gap: 5'd0});
    first_accept_cycle = -1;
    first_ready_armed = 1'b1;
  endtask

  task automatic check_first_readout(string label);
    read_wait_empty();
    if (first_accept_cycle < 0 || first_accept_cycle != first_ready_cycle)
      fail($sformatf("%s: first request accepted at cycle %0d, disp_ready rose at %0d", label, first_accept_cycle,
                     first_ready_cycle));
  endtask

  task automatic resets_with_gates_closed();
    logic [31:0] count;
    logic [31:0] overflow;
    int chunks;
    int value;
    int level;
    int mismatches_before;
    configure(CTRL_ENABLE, 3000, 0, 400);
    line_flat(2, 300);
    video_send_line(1'b1, 1'b1, 100);
    clear_counters();

    // CORE RESET, NO AHB TRANSFER AFTER IT
    core_cycles(IDLE_CORE_CYCLES);
    mark("before a core reset with every gate closed");
    counter_read(OVERFLOW_COUNT, overflow);
    core_cycles(IDLE_CORE_CYCLES);
    expect_zero();
    #(1.3);
    rst_core_n = 1'b0;
    core_release_readout("first readout after a core reset from idle", 14'h1234);
    #(RESET_MIN_NS);
    rst_core_n = 1'b1;
    wait_ready("core reset from idle");
    check_first_readout("core reset from idle");
    core_cycles(IDLE_CORE_CYCLES);
    mark("core reset from idle, before the line");
    line_flat(RESET_LINE_SAMPLES, 600);
    chunks = expect_wave_line(RESET_LINE_SAMPLES, 1'b1, 1'b1);
    video_send_line(1'b0, 1'b0, 100);
    core_cycles(IDLE_CORE_CYCLES);
    mark("core reset from idle, after the line");
    counter_read(CHUNK_COUNT, count);
    if (count != chunks)
      fail($sformatf("core reset from idle: CHUNK_COUNT %0d after a line of %0d chunks", count, chunks));
    reg_expect(OVERFLOW_COUNT, overflow, "core reset from idle keeps OVERFLOW_COUNT");
    level = level_with(600, 0, 400);
    check_raster("line after a core reset from idle, with the mapping written before it", level, level);

    // VIDEO RESET
    // The write side restarts in vectorscope mode only if the mode is sent to it again. A line
    // that starts in the first clk_vid cycle after the release may be dropped whole, and one
    // that starts more than 64 clk_fab cycles later must be drawn.
    write_ctrl(ctrl_word(1, 1, 0, 0, 3));
    fab_cycles(SNAPSHOT_FAB_CYCLES + 6);
    line_point(1, 512, 512);
    void'(expect_point_line(1, 1'b1, 1'b1));
    video_send_line(1'b1, 1'b1, 100);
    core_cycles(IDLE_CORE_CYCLES);
    reg_read(CHUNK_COUNT, count);
    mark("before a video reset with every gate closed");
    #(1.3);
    rst_vid_n = 1'b0;
    #(RESET_MIN_NS);
    release_vid_with_sample = 1'b1;
    line_point(40, 300, 700);
    video_send_line(1'b0, 1'b0, 0);
    video_idle(2 * SNAPSHOT_FAB_CYCLES);
    mark("video reset from idle, before the second line");
    line_point(30, 700, 300);
    video_send_line(1'b0, 1'b0, 100);
    wait_settled("lines after a video reset from idle");
    read_pixel(vector_level(700), vector_column(300), value);
    if (value != 0 && value != 40)
      fail($sformatf("video reset from idle: the line in the first cycle left %0d hits, expected 0 or 40", value));
    else
      note($sformatf("video reset from idle: the line in the first cycle is %0s", value == 0 ? "absent" : "whole"));
    chunks = value == 0 ? 30 : 70;
    expect_add(vector_level(700), vector_column(300), value, value);
    expect_add(vector_level(300), vector_column(700), 30, 30);
    check_raster("lines after a video reset from idle", vector_level(300), vector_level(700));
    counter_read(OVERFLOW_COUNT, overflow);
    if (overflow != 0)
      fail($sformatf("video reset from idle: OVERFLOW_COUNT %0d", overflow));
    reg_read(CHUNK_COUNT, value);
    if (value != count + chunks)
      fail($sformatf("video reset from idle: CHUNK_COUNT %0d, expected %0d", value, count + chunks));

    // FABRIC RESET
    // The core's counters are not reset, and the counter handshake sends its unchanged word once
    // the fabric side is back, so CHUNK_COUNT reads the old count again without a new chunk.
    reg_read(CHUNK_COUNT, count);
    core_cycles(IDLE_CORE_CYCLES);
    mark("before a fabric reset with every gate closed");
    #(1.3);
    rst_fab_n = 1'b0;
    #(RESET_MIN_NS);
    fabric_release_reads("fabric reset from idle", 1'b0, 1'b0);
    check_reset_values("fabric reset from idle");
    fab_cycles(SNAPSHOT_FAB_CYCLES + 16);
    mark("fabric reset from idle, after the snapshots");
    reg_expect(CHUNK_COUNT, count, "fabric reset from idle, snapshot of the unchanged count");
    line_point(20, 600, 600);
    video_send_line(1'b0, 1'b0, 100);
    counter_read(CHUNK_COUNT, value);
    if (value != count)
      fail($sformatf("fabric reset from idle: CHUNK_COUNT %0d after a line with CTRL.enable 0, expected %0d", value,
                     count));

    // ALL THREE RESETS
    core_cycles(IDLE_CORE_CYCLES);
    mark("before all three resets with every gate closed");
    expect_zero();
    #(1.3);
    rst_core_n = 1'b0;
    rst_vid_n = 1'b0;
    rst_fab_n = 1'b0;
    core_release_readout("first readout after all resets from idle", 14'h2345);
    #(RESET_MIN_NS);
    fabric_release_reads("all resets from idle", 1'b1, 1'b1);
    wait_ready("all resets from idle");
    check_first_readout("all resets from idle");
    check_reset_values("all resets from idle");

    // ONE REQUEST TO EACH PARTITION, NO VIDEO SINCE THE RESETS
    read_label = "one request to each partition after the resets";
    mismatches_before = read_mismatches;
    for (int part = 0; part < 4; part++) begin
      core_cycles(IDLE_CORE_CYCLES);
      read_push(part, 0, 2'd1);
      read_wait_empty();
    end
    if (read_mismatches != mismatches_before)
      fail("one request to each partition after the resets: words differ from the erased raster");
    core_cycles(IDLE_CORE_CYCLES);
    mark("all resets from idle, before the configuration");
    configure(CTRL_ENABLE, 3000, 0, 400);
    line_flat(RESET_LINE_SAMPLES, 500);
    chunks = expect_wave_line(RESET_LINE_SAMPLES, 1'b1, 1'b1);
    video_send_line(1'b0, 1'b0, 100);
    wait_settled("line after all resets from idle");
    level = level_with(500, 0, 400);
    check_raster("line after all resets from idle", level, level);
    counter_read(CHUNK_COUNT, count);
    if (count != chunks)
      fail($sformatf("all resets from idle: CHUNK_COUNT %0d after a line of %0d chunks", count, chunks));
    mark("end of the resets from idle");
  endtask

  // RUN SELECTION
  // Each run has its own initial block. Verilator inlines every timed task
  // into the block that calls it, and with all runs in one block the C++
  // compile of that single function took four times as long.
  bit run_chosen = 1'b0;
  bit run_done = 1'b0;

  // TIMER FILL
  // More than 2^24 core cycles pass with no frame start, so the timer's count must stop at its
  // largest value and stay past the reset period. A decay is then due at once when the timer is
  // enabled. The run takes about 90 s of CPU, so it is kept out of the sign-off bench's list.
  task automatic test_timer_fill();
    longint done;
    reset_all();
    note("timer idle from reset");
    core_cycles(16_779_216);
    note("timer enabled after the count filled");
    write_ctrl(ctrl_word(1'b0, 1'b0, 1'b1, 1'b1, 3));
    wait_sweep("timer after the count filled", done);
  endtask

  initial begin
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": watchdog_us = 12000;
      "throughput": watchdog_us = 1500;
      "idle": watchdog_us = 3000;
      "gating": watchdog_us = 4000;
      "sweeps": watchdog_us = 8000;
      "hazards": watchdog_us = 5000;
      "registers": watchdog_us = 2000;
      "overflow": watchdog_us = 4000;
      "reset_alone": watchdog_us = 4000;
      "reset_min": watchdog_us = 6000;
      "reset_cross": watchdog_us = 6000;
      "timer_fill": watchdog_us = 200000;
      default: watchdog_us = 10;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s did not end within %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none
    if (!(test_name inside {"workload", "throughput", "idle", "gating", "sweeps", "hazards", "registers",
                            "overflow", "reset_alone", "reset_min", "reset_cross", "timer_fill"})) begin
      fail($sformatf("unknown run %s", test_name));
      run_done = 1'b1;
    end
    run_chosen = 1'b1;
    wait (run_done);
    core_cycles(20);
    finish_bench();
  end

  initial begin
    wait (run_chosen);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "throughput") begin
      test_throughput();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "idle") begin
      test_idle();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "gating") begin
      test_gating();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "sweeps") begin
      test_sweeps();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "hazards") begin
      test_hazards();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "registers") begin
      test_registers();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "overflow") begin
      test_overflow();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "reset_alone") begin
      test_reset_alone();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "reset_min") begin
      test_reset_min();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "reset_cross") begin
      test_reset_cross();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "timer_fill") begin
      test_timer_fill();
      run_done = 1'b1;
    end
  end

endmodule

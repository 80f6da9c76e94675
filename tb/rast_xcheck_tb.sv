`timescale 1ns/1ps
module rast_xcheck_tb;

  // CLOCKS AND LIMITS
  localparam real CORE_PERIOD_NS = 9.708;
  localparam real VID_PERIOD_NS = 13.468;
  localparam real FAB_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS = 200.0;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam int CLEAR_CYCLES_MAX = 2500;
  localparam real TIMEOUT_US = 400.0;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COMMAND = 12'h014;
  localparam logic [11:0] CHUNK_COUNT = 12'h020;

  logic clk_core = 1'b0;
  logic clk_vid = 1'b0;
  logic clk_fab = 1'b0;
  // The resets start high, so that their first assertion is an edge for every flip-flop.
  logic rst_core_n = 1'b1;
  logic rst_vid_n = 1'b1;
  logic rst_fab_n = 1'b1;

  // DUT PORTS
  logic        vid_valid = 1'b0;
  logic [9:0]  vid_y = 'x;
  logic [9:0]  vid_c = 'x;
  logic        vid_line_start = 1'b0;
  logic        vid_field_start = 1'b0;
  logic        vid_field = 1'b0;
  logic        disp_req = 1'b0;
  logic [13:0] disp_addr = 'x;
  wire         disp_ready;
  wire         disp_valid;
  wire  [31:0] disp_data;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = 'x;
  wire  [11:0] scan_out;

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
    #(2.3);
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(5.1);
    forever #(VID_PERIOD_NS / 2.0) clk_vid = ~clk_vid;
  end

  initial begin
    #(7.7);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  // X CHECKS
  // Checking starts once the first resets have been held for the minimum length, still in reset,
  // and runs to the end, through the later resets of single domains.
  bit checking = 1'b0;
  int unknown_count = 0;
  int ready_misses = 0;
  int core_edges = 0;
  int fab_edges = 0;
  int valid_words = 0;
  int read_phases = 0;
  logic read_data_phase = 1'b0;
  logic [11:0] read_address = '0;
  logic [31:0] chunks_read = '0;             // highest CHUNK_COUNT seen

  task automatic report_unknown(string port, string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $display("XCHECK unknown %s = %s at %0.3f ns", port, value, $realtime);
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      core_edges++;
      if ($isunknown(disp_ready))
        report_unknown("disp_ready", $sformatf("%b", disp_ready));
      if ($isunknown(disp_valid))
        report_unknown("disp_valid", $sformatf("%b", disp_valid));
      if ($isunknown(disp_data))
        report_unknown(disp_valid === 1'b1 ? "disp_data (valid)" : "disp_data (not valid)", $sformatf("%h", disp_data));
      if (disp_valid === 1'b1)
        valid_words++;
    end
  end

  // Read data is judged at the edge that ends a read data phase, and while rst_fab_n is low.
  always @(posedge clk_fab) begin
    if (checking) begin
      fab_edges++;
      if ($isunknown(ahb_hreadyout))
        report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
      if ((read_data_phase || !rst_fab_n) && $isunknown(ahb_hrdata))
        report_unknown(read_data_phase ? "ahb_hrdata (read)" : "ahb_hrdata (reset)", $sformatf("%h", ahb_hrdata));
      if (read_data_phase)
        read_phases++;
      if (read_data_phase && read_address == CHUNK_COUNT && !$isunknown(ahb_hrdata) && ahb_hrdata > chunks_read)
        chunks_read = ahb_hrdata;
    end
    read_data_phase = ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite;
    read_address = ahb_haddr;
  end

  // READOUT
  // A request on a random address in about half of the cycles, the address unknown otherwise.
  bit readout_on = 1'b0;

  always @(posedge clk_core) begin
    #(INPUT_DELAY_NS);
    if (readout_on && $urandom_range(0, 1) == 1) begin
      disp_req = 1'b1;
      disp_addr = 14'($urandom);
    end else begin
      disp_req = 1'b0;
      disp_addr = 'x;
    end
  end

  // AHB-LITE MASTER
  // One transfer at a time. Address and control are unknown while ahb_hsel is low, and write
  // data is unknown outside a write data phase.
  bit ahb_busy = 1'b0;

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    while (ahb_busy)
      @(posedge clk_fab);
    ahb_busy = 1'b1;
    @(posedge clk_fab);
    #(INPUT_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = address;
    ahb_hwdata = 'x;
    @(posedge clk_fab);
    #(INPUT_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_haddr = 'x;
    ahb_hwdata = write ? data : 'x;
    @(posedge clk_fab);
    #(INPUT_DELAY_NS);
    ahb_hwdata = 'x;
    ahb_busy = 1'b0;
  endtask

  task automatic read_all_registers();
    for (int offset = 0; offset <= 12'h040; offset += 4)
      ahb_transfer(1'b0, 12'(offset), 32'h0);
  endtask

  // VIDEO
  task automatic video_sample(bit line_start, bit field_start, bit field, int y, int c);
    @(posedge clk_vid);
    #(INPUT_DELAY_NS);
    vid_valid = 1'b1;
    vid_line_start = line_start;
    vid_field_start = field_start;
    vid_field = field;
    vid_y = 10'(y);
    vid_c = 10'(c);
  endtask

  task automatic video_idle(int cycles);
    repeat (cycles) begin
      @(posedge clk_vid);
      #(INPUT_DELAY_NS);
      vid_valid = 1'b0;
      vid_line_start = 1'b0;
      vid_field_start = 1'b0;
      vid_y = 'x;
      vid_c = 'x;
    end
  endtask

  // Ramps in luma and in both chroma samples, so waveform spans and vectorscope segments both vary.
  task automatic video_line(int samples, bit field_start, bit field, int first_y);
    for (int sample = 0; sample < samples; sample++)
      video_sample(sample == 0, sample == 0 && field_start, field, (first_y + 7 * sample) % 1024,
                   sample % 2 == 0 ? 200 + 3 * sample : 800 - 3 * sample);
    video_idle(60);
  endtask

  bit video_on = 1'b0;
  bit video_running = 1'b0;
  int lines_sent = 0;

  always begin
    wait (video_on);
    video_running = 1'b1;
    video_line(240, lines_sent % 4 == 0, 1'b0, 64 + 13 * lines_sent);
    lines_sent++;
    video_running = video_on;
  end

  // RESETS
  int core_release_edge = 0;

  // disp_ready must rise within 2,500 core cycles of the release of rst_core_n.
  task automatic wait_ready(string label);
    while (disp_ready !== 1'b1 && core_edges - core_release_edge <= CLEAR_CYCLES_MAX)
      @(posedge clk_core);
    if (disp_ready !== 1'b1) begin
      $display("XCHECK disp_ready not high %0d core cycles after %s", core_edges - core_release_edge, label);
      ready_misses++;
    end
  endtask

  // A reset of one domain at the minimum length, released off the clock edges.
  task automatic reset_one(int domain);
    case (domain)
      0: rst_core_n = 1'b0;
      1: rst_vid_n = 1'b0;
      default: rst_fab_n = 1'b0;
    endcase
    #(RESET_MIN_NS);
    case (domain)
      0: rst_core_n = 1'b1;
      1: rst_vid_n = 1'b1;
      default: rst_fab_n = 1'b1;
    endcase
    if (domain == 0)
      core_release_edge = core_edges;
  endtask

  // STIMULUS
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // RESETS TOGETHER
    #(3.0);
    rst_core_n = 1'b0;
    rst_vid_n = 1'b0;
    rst_fab_n = 1'b0;
    #(RESET_MIN_NS);
    checking = 1'b1;
    #(0.4);
    rst_fab_n = 1'b1;
    #(3.9);
    rst_vid_n = 1'b1;
    #(2.6);
    rst_core_n = 1'b1;
    core_release_edge = core_edges;
    readout_on = 1'b1;
    read_all_registers();
    wait_ready("the first reset");

    // WAVEFORM TRAFFIC WITH DECAY
    ahb_transfer(1'b1, CTRL, 32'h0000_0025);
    video_on = 1'b1;
    repeat (3) read_all_registers();
    wait (lines_sent >= 4);

    // VECTORSCOPE TRAFFIC, CLEAR AND COUNTER CLEAR
    ahb_transfer(1'b1, CTRL, 32'h0000_0027);
    wait (lines_sent >= 6);
    ahb_transfer(1'b1, COMMAND, 32'h0000_0003);
    read_all_registers();
    wait (lines_sent >= 7);

    // EACH RESET ALONE IN MID-TRAFFIC
    reset_one(0);
    wait_ready("a core reset");
    read_all_registers();
    reset_one(1);
    read_all_registers();
    wait (lines_sent >= 9);
    reset_one(2);
    ahb_transfer(1'b1, CTRL, 32'h0000_0025);
    read_all_registers();
    wait (lines_sent >= 11);

    // WIND DOWN
    video_on = 1'b0;
    wait (!video_running);
    repeat (2) read_all_registers();
    readout_on = 1'b0;
    repeat (50) @(posedge clk_core);

    $display("XCHECK %0d clk_core edges, %0d with disp_valid high, %0d clk_fab edges, %0d read data phases",
             core_edges, valid_words, fab_edges, read_phases);
    $display("XCHECK %0d video lines, CHUNK_COUNT up to %0d", lines_sent, chunks_read);
    if (unknown_count != 0) begin
      $display("XCHECK FAIL %0d unknown samples", unknown_count);
    end else if (ready_misses != 0) begin
      $display("XCHECK FAIL disp_ready late after %0d core resets", ready_misses);
    end else if (valid_words == 0 || read_phases == 0 || lines_sent < 11 || chunks_read == 0) begin
      $display("XCHECK FAIL traffic too thin to judge");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_US * 1000.0);
    $display("XCHECK FAIL time-out at %0.0f us", TIMEOUT_US);
    $finish;
  end

endmodule

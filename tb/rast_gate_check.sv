package rast_gate_check_pkg;

  localparam int GATES = 20;
  localparam int LOOKAHEAD = 16;  // edges a pass waits before it is judged

  // Events seen at the ports, each counted on its own clock
  typedef enum int {
    VIDEO_SAMPLE, AHB_TRANSFER, RESET_VID, RESET_FAB,
    DISPLAY_REQUEST, NOT_READY, ANY_SPAN, ANY_SWEEP, ALMOST_FULL, RESET_CORE, TIMER_ON,
    SPAN_0, SPAN_1, SPAN_2, SPAN_3, SWEEP_0, SWEEP_1, SWEEP_2, SWEEP_3,
    READ_0, READ_1, READ_2, READ_3,
    EVENTS
  } event_t;

  string  names [GATES] = '{"fabric", "video", "crossing", "counter", "top readout", "fan-out", "stream",
                            "sequencer", "update 0", "update 1", "update 2", "update 3", "sweep 0", "sweep 1",
                            "sweep 2", "sweep 3", "readout 0", "readout 1", "readout 2", "readout 3"};
  int     bounds [GATES] = '{24, 24, 24, 2, 10, 2, 4, 4, 32, 32, 32, 32, 2, 2, 2, 2, 32, 32, 32, 32};

  // STATE SHARED BY THE CHECKERS AND THE WATCH
  int     quiet [EVENTS];       // samples since the event was last seen
  longint reads [4];            // readout requests per partition
  int     found [GATES];
  int     windows [GATES];
  int     worst [GATES];
  int     violations [GATES];
  longint passes [GATES];
  bit     pulses [8];           // update and sweep gate pulses, for a design without partition ports

  // Quiet edges each gate needs of each event, zero where the event does not matter
  function automatic int needed(int gate, event_t kind);
    int part = gate % 4;
    if (kind == RESET_CORE)
      return gate >= 8 ? 8 : 64;
    if (kind == RESET_VID || kind == RESET_FAB)
      return gate >= 8 ? 0 : 64;
    if (kind == NOT_READY)
      return gate inside {0, 1, 2, 3, 6} ? 8 : 0;
    if (gate >= 8) begin
      if (kind == event_t'(SWEEP_0 + part))
        return 1;
      if (kind == event_t'(SPAN_0 + part))
        return gate < 12 || gate >= 16 ? 1 : 0;
      if (kind == event_t'(READ_0 + part))
        return gate >= 16 ? 1 : 0;
      return 0;
    end
    case (gate)
      0: case (kind)
           AHB_TRANSFER, ANY_SPAN, ANY_SWEEP: return 1;
           ALMOST_FULL: return 8;
           VIDEO_SAMPLE: return 16;
           default: return 0;
         endcase
      1: case (kind)
           ANY_SPAN, ALMOST_FULL: return 1;
           VIDEO_SAMPLE: return 16;
           AHB_TRANSFER: return 64;
           default: return 0;
         endcase
      2: case (kind)
           ANY_SPAN, ANY_SWEEP: return 1;
           ALMOST_FULL: return 8;
           VIDEO_SAMPLE: return 16;
           AHB_TRANSFER: return 64;
           default: return 0;
         endcase
      3: case (kind)
           ANY_SPAN: return 1;
           ALMOST_FULL: return 8;
           AHB_TRANSFER: return 64;
           default: return 0;
         endcase
      4: return kind == DISPLAY_REQUEST ? 1 : 0;
      5: return kind == ANY_SPAN ? 1 : 0;
      6: case (kind)
           ANY_SPAN, ALMOST_FULL: return 1;
           VIDEO_SAMPLE: return 16;
           default: return 0;
         endcase
      7: case (kind)
           ANY_SWEEP, TIMER_ON: return 1;
           VIDEO_SAMPLE: return 16;
           AHB_TRANSFER: return 64;
           default: return 0;
         endcase
      default: return 0;
    endcase
  endfunction

  function automatic bit idle(int gate);
`ifdef GATE_CHECK_FLAT
    if (gate >= 8)
      return 1'b0;
`endif
    for (int kind = 0; kind < EVENTS; kind++)
      if (quiet[kind] < needed(gate, event_t'(kind)))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Netlists keep the RTL instance names, escaped or flattened with dots
  function automatic int gate_of(string path);
    for (int part = 0; part < 4; part++)
      if (contains(path, $sformatf("u_partition_%0d", part))) begin
        if (contains(path, "u_update_gate"))
          return 8 + part;
        if (contains(path, "u_sweep_gate"))
          return 12 + part;
        if (contains(path, "u_readout_gate"))
          return 16 + part;
        return -1;
      end
    if (contains(path, "u_fabric_gate"))
      return 0;
    if (contains(path, "u_video_gate"))
      return 1;
    if (contains(path, "u_crossing_gate"))
      return 2;
    if (contains(path, "u_counter_gate"))
      return 3;
    if (contains(path, "u_readout_gate"))
      return 4;
    if (contains(path, "u_fanout_gate"))
      return 5;
    if (contains(path, "u_stream_gate"))
      return 6;
    if (contains(path, "u_decay_sequencer"))
      return 7;
    return -1;
  endfunction

endpackage

module rast_gate_check
  import rast_gate_check_pkg::*;
(
  input logic CLK,
  input logic GATE,
  input logic GCLK
);

  localparam int HISTORY = 64;

  int     gate = -1;
  string  path;
  bit     passed = 1'b0;
  bit     pass_history [HISTORY];
  longint read_history [HISTORY];
  longint evaluation = 0;
  int     run = 0;            // consecutive idle samples
  longint window_reads = 0;   // readout requests before the window
  int     last_open = 0;
  bit     checked = 1'b0;

  initial begin
    path = $sformatf("%m");
    gate = gate_of(path);
    if (gate < 0) begin
      $display("GATECHECK ERROR unknown gate cell %s", path);
    end else begin
      found[gate]++;
    end
  end

  always @(posedge GCLK) begin
    passed = 1'b1;
    if (gate >= 0)
      passes[gate]++;
    if (gate >= 8 && gate < 16)
      pulses[gate - 8] = 1'b1;
  end

  function automatic void close_window();
    if (checked) begin
      windows[gate]++;
      if (last_open > worst[gate])
        worst[gate] = last_open;
    end
    checked = 1'b0;
    last_open = 0;
  endfunction

  // The watch samples the ports at the same falling edge, so the judgement waits a moment.
  always @(negedge CLK) begin
    #0.01;
    if (gate >= 0) begin
      int slot;
      int judged;
      int position;
      int bound;
      slot = int'(evaluation % HISTORY);
      pass_history[slot] = passed;
      read_history[slot] = (gate >= 8 && gate < 12) ? reads[gate % 4] : 0;
      passed = 1'b0;

      // IDLE WINDOW
      if (idle(gate)) begin
        run++;
        if (run == 1)
          window_reads = evaluation > 0 ? read_history[int'((evaluation - 1) % HISTORY)] : 0;
      end else begin
        close_window();
        run = 0;
      end

      // JUDGE THE EDGE LOOKAHEAD EDGES BACK
      // The pass recorded at this evaluation belongs to the edge before the sampled one, so the
      // judged edge sits at run - 1 - LOOKAHEAD in the window, counting its first edge as 1.
      position = run - 1 - LOOKAHEAD;
      if (position >= 1 && evaluation >= LOOKAHEAD) begin
        judged = int'((evaluation - LOOKAHEAD) % HISTORY);
        bound = bounds[gate] + int'(read_history[judged] - window_reads);
        if (pass_history[judged]) begin
          last_open = position - (bound - bounds[gate]);
          if (position > bound) begin
            violations[gate]++;
            if (violations[gate] <= 5)
              $display("GATECHECK ERROR %0.1f ns: %s gate passes edge %0d of an idle window, bound %0d (%s)",
                       $realtime, names[gate], position, bound, path);
          end
        end
        if (position > bound)
          checked = 1'b1;
      end
      evaluation++;
    end
  end

  final
    close_window();

endmodule

// Port events for the checkers. Every port is sampled at the falling edge of its clock, where it
// holds the value that the design takes at the next rising edge.
module rast_gate_watch
  import rast_gate_check_pkg::*;
(
  input logic        clk_core,
  input logic        clk_vid,
  input logic        clk_fab,
  input logic        rst_core_n,
  input logic        rst_vid_n,
  input logic        rst_fab_n,
  input logic        vid_valid,
  input logic        disp_req,
  input logic        disp_ready,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hready,
  input logic        ahb_hwrite,
  input logic [11:0] ahb_haddr,
  input logic [31:0] ahb_hwdata,
  input logic [3:0]  span_valid,
  input logic [3:0]  sweep_start,
  input logic [3:0]  sweep_busy,
  input logic [3:0]  rd_req,
  input logic [3:0]  almost_full
);

  bit ctrl_write = 1'b0;
  bit timer_on = 1'b0;

  initial begin
    for (int kind = 0; kind < EVENTS; kind++)
      quiet[kind] = 0;
    for (int part = 0; part < 4; part++)
      reads[part] = 0;
  end

  function automatic void count(event_t kind, bit seen);
    if (seen)
      quiet[kind] = 0;
    else if (quiet[kind] < 1_000_000)
      quiet[kind]++;
  endfunction

  always @(negedge clk_core) begin
    count(RESET_CORE, rst_core_n !== 1'b1);
    count(DISPLAY_REQUEST, disp_req !== 1'b0);
    count(NOT_READY, disp_ready !== 1'b1);
`ifdef GATE_CHECK_FLAT
    // A flattened top keeps no partition port names. Any pulse of a partition's update or sweep
    // gate then stands for partition activity, which only shortens the idle windows.
    count(ANY_SPAN, pulses[0] | pulses[1] | pulses[2] | pulses[3]);
    count(ANY_SWEEP, pulses[4] | pulses[5] | pulses[6] | pulses[7]);
    count(ALMOST_FULL, pulses[0] | pulses[1] | pulses[2] | pulses[3]);
    for (int index = 0; index < 8; index++)
      pulses[index] = 1'b0;
`else
    count(ANY_SPAN, span_valid !== 4'b0);
    count(ANY_SWEEP, (sweep_start | sweep_busy) !== 4'b0);
    count(ALMOST_FULL, almost_full !== 4'b0);
`endif
    count(TIMER_ON, timer_on);
    for (int part = 0; part < 4; part++) begin
      count(event_t'(SPAN_0 + part), span_valid[part] !== 1'b0);
      count(event_t'(SWEEP_0 + part), sweep_start[part] !== 1'b0 || sweep_busy[part] !== 1'b0);
      count(event_t'(READ_0 + part), rd_req[part] !== 1'b0);
      if (rd_req[part] !== 1'b0)
        reads[part]++;
    end
  end

  always @(negedge clk_vid) begin
    count(RESET_VID, rst_vid_n !== 1'b1);
    count(VIDEO_SAMPLE, vid_valid !== 1'b0);
  end

  always @(negedge clk_fab) begin
    count(RESET_FAB, rst_fab_n !== 1'b1);
    count(AHB_TRANSFER, ahb_hsel !== 1'b0 && ahb_htrans[1] !== 1'b0 && ahb_hready !== 1'b0);
  end

  // The CTRL write is followed into its data phase so that the decay timer's state is known.
  always @(posedge clk_fab) begin
    if (rst_fab_n !== 1'b1)
      timer_on <= 1'b0;
    else if (ctrl_write && ahb_hready)
      timer_on <= ahb_hwdata[2] & ahb_hwdata[3];
    if (ahb_hready)
      ctrl_write <= ahb_hsel & ahb_htrans[1] & ahb_hwrite & (ahb_haddr == 12'h000);
  end

  // SUMMARY
  final begin
    int failures = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      $display("GATECHECK gate %-11s found %0d windows %0d worst %0d bound %0d violations %0d passes %0d",
               names[gate], found[gate], windows[gate], worst[gate], bounds[gate], violations[gate], passes[gate]);
      if (found[gate] != 1) begin
        $display("GATECHECK ERROR %s gate found %0d times", names[gate], found[gate]);
        failures++;
      end
      failures += violations[gate];
    end
    if (failures == 0) begin
      $display("GATECHECK PASS");
    end else begin
      $display("GATECHECK FAIL %0d", failures);
      $error("clock gate check failed");
    end
  end

endmodule

bind sg13g2_slgcp_1 rast_gate_check u_gate_check (
  .CLK  (CLK),
  .GATE (GATE),
  .GCLK (GCLK)
);

// The flattened mutant design has no partition ports, so there the partition terms are held at 0.
`ifdef GATE_CHECK_FLAT
`define PARTITION_PORTS(name) 4'b0
`else
`define PARTITION_PORTS(name) {u_partition_3.name, u_partition_2.name, u_partition_1.name, u_partition_0.name}
`endif

bind rast_top rast_gate_watch u_gate_watch (
  .clk_core    (clk_core),
  .clk_vid     (clk_vid),
  .clk_fab     (clk_fab),
  .rst_core_n  (rst_core_n),
  .rst_vid_n   (rst_vid_n),
  .rst_fab_n   (rst_fab_n),
  .vid_valid   (vid_valid),
  .disp_req    (disp_req),
  .disp_ready  (disp_ready),
  .ahb_hsel    (ahb_hsel),
  .ahb_htrans  (ahb_htrans),
  .ahb_hready  (ahb_hready),
  .ahb_hwrite  (ahb_hwrite),
  .ahb_haddr   (ahb_haddr),
  .ahb_hwdata  (ahb_hwdata),
  .span_valid  (`PARTITION_PORTS(span_valid)),
  .sweep_start (`PARTITION_PORTS(sweep_start)),
  .sweep_busy  (`PARTITION_PORTS(sweep_busy)),
  .rd_req      (`PARTITION_PORTS(rd_req)),
  .almost_full (`PARTITION_PORTS(span_almost_full))
);

`undef PARTITION_PORTS

module rast_gate_probe #(
  parameter int GATES = 20
) (
  input logic             clk_core,
  input logic             clk_vid,
  input logic             clk_fab,
  input logic [GATES-1:0] enables,
  input logic [3:0]       updates,  // config core, config video, counters core, counters video
  input logic [2:0]       steps,    // handshake steps and the transfers placed against them
  input logic [2:0]       transfers_near
);

  localparam int RUNS = 8;
  localparam int FABRIC = 0;
  localparam int VIDEO = 1;

  string names [GATES] = '{"fabric", "video", "crossing", "counter", "top readout", "fan-out", "stream",
                           "sequencer", "update 0", "update 1", "update 2", "update 3", "sweep 0", "sweep 1",
                           "sweep 2", "sweep 3", "readout 0", "readout 1", "readout 2", "readout 3"};

  bit     trace = 1'b0;
  bit     open [GATES];
  int     run_length [GATES];
  int     closed_runs [GATES][RUNS];  // closed runs of 1 to 7 edges, then 8 or more
  int     open_runs [GATES][RUNS];
  int     closings [GATES];
  int     transfers [4];

  // Offsets of a transfer from the nearest handshake step, -2 to +2 edges of the step's clock:
  // a counter word change against the return of the counter acknowledge (clk_core), and an
  // AHB address phase against the send and against the acknowledge of the core configuration
  // (clk_fab).
  localparam int PAIRS = 3;
  string  pair_names [PAIRS] = '{"counter change against the counter acknowledge",
                                 "AHB address phase against the configuration send",
                                 "AHB address phase against the configuration acknowledge"};
  longint pair_edge [PAIRS];
  longint last_step [PAIRS];
  longint last_transfer [PAIRS][2];
  int     offsets [PAIRS][5];

  initial begin
    trace = $test$plusargs("probe_trace");
    for (int gate = 0; gate < GATES; gate++) begin
      open[gate] = 1'b1;
      run_length[gate] = 0;
      closings[gate] = 0;
      for (int length = 0; length < RUNS; length++) begin
        closed_runs[gate][length] = 0;
        open_runs[gate][length] = 0;
      end
    end
    for (int index = 0; index < 4; index++)
      transfers[index] = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_edge[pair] = 0;
      last_step[pair] = -100;
      last_transfer[pair] = '{-100, -100};
      for (int offset = 0; offset < 5; offset++)
        offsets[pair][offset] = 0;
    end
  end

  // The gate passes an edge when its enable was high in the low phase before it, so the enable
  // is sampled here before the edge's own updates.
  function automatic void step(int gate, logic enable);
    if (enable == open[gate]) begin
      run_length[gate]++;
      return;
    end
    if (open[gate]) begin
      open_runs[gate][run_length[gate] < RUNS ? run_length[gate] - 1 : RUNS - 1]++;
      closings[gate]++;
      if (trace)
        $display("PROBE %0.1f ns: %s closes", $realtime, names[gate]);
    end else begin
      closed_runs[gate][run_length[gate] < RUNS ? run_length[gate] - 1 : RUNS - 1]++;
      if (trace)
        $display("PROBE %0.1f ns: %s opens after %0d closed edges", $realtime, names[gate], run_length[gate]);
    end
    open[gate] = enable;
    run_length[gate] = 1;
  endfunction

  always @(posedge clk_fab)
    step(FABRIC, enables[FABRIC]);

  always @(posedge clk_vid)
    step(VIDEO, enables[VIDEO]);

  always @(posedge clk_core) begin
    for (int gate = 2; gate < GATES; gate++)
      step(gate, enables[gate]);
  end

  // TRANSFERS NEAR A HANDSHAKE STEP
  function automatic void pair_step(int pair, bit step_now, bit transfer_now);
    pair_edge[pair]++;
    if (step_now) begin
      for (int back = 0; back < 2; back++)
        if (last_transfer[pair][back] - pair_edge[pair] >= -2)
          offsets[pair][int'(last_transfer[pair][back] - pair_edge[pair]) + 2]++;
      last_step[pair] = pair_edge[pair];
    end
    if (transfer_now) begin
      if (pair_edge[pair] - last_step[pair] <= 2)
        offsets[pair][int'(pair_edge[pair] - last_step[pair]) + 2]++;
      last_transfer[pair][1] = last_transfer[pair][0];
      last_transfer[pair][0] = pair_edge[pair];
    end
  endfunction

  always @(posedge clk_core)
    pair_step(0, steps[0], transfers_near[0]);

  always @(posedge clk_fab) begin
    pair_step(1, steps[1], transfers_near[1]);
    pair_step(2, steps[2], transfers_near[2]);
  end

  // HANDSHAKE TRANSFERS
  // A transfer is counted where the destination commits the word.
  always @(posedge clk_core)
    transfers[0] += int'(updates[0]);

  always @(posedge clk_vid)
    transfers[1] += int'(updates[1]);

  always @(posedge clk_fab) begin
    transfers[2] += int'(updates[2]);
    transfers[3] += int'(updates[3]);
  end

  // The testbench counts its phases in probe_mark, which it sets for this probe alone. Each
  // phase is reported and the counts start again.
  function automatic void report(int phase);
    string closed;
    string opened;
    $display("PROBE phase %0d to %0.1f ns: transfers config core %0d, config video %0d, counters core %0d, counters video %0d",
             phase, $realtime, transfers[0], transfers[1], transfers[2], transfers[3]);
    for (int index = 0; index < 4; index++)
      transfers[index] = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (offsets[pair][0] + offsets[pair][1] + offsets[pair][2] + offsets[pair][3] + offsets[pair][4] > 0)
        $display("PROBE phase %0d %s, offsets -2..+2: %0d %0d %0d %0d %0d", phase, pair_names[pair], offsets[pair][0],
                 offsets[pair][1], offsets[pair][2], offsets[pair][3], offsets[pair][4]);
      for (int offset = 0; offset < 5; offset++)
        offsets[pair][offset] = 0;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      closed = "";
      opened = "";
      for (int length = 0; length < RUNS; length++) begin
        closed = {closed, $sformatf(" %0d", closed_runs[gate][length])};
        opened = {opened, $sformatf(" %0d", open_runs[gate][length])};
        closed_runs[gate][length] = 0;
        open_runs[gate][length] = 0;
      end
      if (closings[gate] > 0)
        $display("PROBE phase %0d %-11s closings %0d, closed runs of 1..7 and 8+ edges:%s, open runs:%s", phase,
                 names[gate], closings[gate], closed, opened);
      closings[gate] = 0;
    end
  endfunction

  always @(rast_top_tb.probe_mark)
    report(rast_top_tb.probe_mark - 1);

  final
    report(rast_top_tb.probe_mark);

endmodule

bind rast_top rast_gate_probe u_gate_probe (
  .clk_core (clk_core),
  .clk_vid  (clk_vid),
  .clk_fab  (clk_fab),
  .enables  ({u_partition_3.readout_enable, u_partition_2.readout_enable, u_partition_1.readout_enable,
              u_partition_0.readout_enable, u_partition_3.sweep_enable, u_partition_2.sweep_enable,
              u_partition_1.sweep_enable, u_partition_0.sweep_enable, u_partition_3.update_enable,
              u_partition_2.update_enable, u_partition_1.update_enable, u_partition_0.update_enable,
              u_decay_sequencer.gate_enable, u_stream.stream_enable, u_span_fanout.fanout_enable,
              u_readout.readout_enable, u_perf_counters.counter_enable, crossing_gate_enable,
              video_gate_enable, fabric_gate_enable}),
  .updates  ({u_counters_vid.destination_update, u_counters_core.destination_update,
              u_config_vid.destination_update, u_config_core.destination_update}),
  .steps    ({u_gate_probe_events.acknowledge_moved, u_gate_probe_events.send_moved,
              u_gate_probe_events.counter_acknowledge_moved}),
  .transfers_near ({u_gate_probe_events.address_phase, u_gate_probe_events.address_phase,
                    u_gate_probe_events.counter_moved})
);

// Edge detectors for the probe. Each event is seen two edges after the edge at which it happens.
module rast_gate_probe_events (
  input logic        clk_core,
  input logic        clk_fab,
  input logic        counter_acknowledge,
  input logic [31:0] counter_word,
  input logic        config_request,
  input logic        config_acknowledge,
  input logic        ahb_select
);

  logic        counter_acknowledge_last = 1'b0;
  logic [31:0] counter_word_last = '0;
  logic        config_request_last = 1'b0;
  logic        config_acknowledge_last = 1'b0;
  logic        counter_acknowledge_moved = 1'b0;
  logic        counter_moved = 1'b0;
  logic        send_moved = 1'b0;
  logic        acknowledge_moved = 1'b0;
  logic        address_phase = 1'b0;
  logic        address_phase_early = 1'b0;

  always @(posedge clk_core) begin
    counter_acknowledge_moved <= counter_acknowledge != counter_acknowledge_last;
    counter_moved <= counter_word != counter_word_last;
    counter_acknowledge_last <= counter_acknowledge;
    counter_word_last <= counter_word;
  end

  always @(posedge clk_fab) begin
    send_moved <= config_request != config_request_last;
    acknowledge_moved <= config_acknowledge != config_acknowledge_last;
    address_phase_early <= ahb_select;
    address_phase <= address_phase_early;
    config_request_last <= config_request;
    config_acknowledge_last <= config_acknowledge;
  end

endmodule

bind rast_top rast_gate_probe_events u_gate_probe_events (
  .clk_core            (clk_core),
  .clk_fab             (clk_fab),
  .counter_acknowledge (u_counters_core.source_acknowledge_synced),
  .counter_word        (u_perf_counters.chunk_count),
  .config_request      (u_config_core.source_request),
  .config_acknowledge  (u_config_core.source_acknowledge_synced),
  .ahb_select          (ahb_hsel & ahb_htrans[1] & ahb_hready)
);

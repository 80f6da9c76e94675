// Gating rule of rast_perf_counters with its counter gate tied open.
module gating_perf_counters (
  input  logic clock,
  input  logic reset_n,
  input  logic clear_counters,
  input  logic chunk_issued,
  input  logic chunk_waiting,
  input  logic chunk_stalled,
  input  logic stream_idle
);

  logic [31:0] chunk_count;
  logic [31:0] wait_cycles;
  logic [31:0] stall_cycles;
  logic        stream_idle_status;
  logic        busy;

  rast_perf_counters u_dut (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .clear_counters     (clear_counters),
    .chunk_issued       (chunk_issued),
    .chunk_waiting      (chunk_waiting),
    .chunk_stalled      (chunk_stalled),
    .stream_idle        (stream_idle),
    .chunk_count        (chunk_count),
    .wait_cycles        (wait_cycles),
    .stall_cycles       (stall_cycles),
    .stream_idle_status (stream_idle_status)
  );

  // The enable holds the gate open in reset, which the reset term of the property covers.
  assign busy = u_dut.counter_enable & reset_n;

  // START IN RESET
  logic started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!reset_n);
    end
  end

  // HELD WHILE THE GATE IS CLOSED
  logic [16:0] chunk_look_ahead;
  logic [16:0] wait_look_ahead;
  logic [16:0] stall_look_ahead;

  assign chunk_look_ahead = {u_dut.u_chunk_count.high_half_next, u_dut.u_chunk_count.high_full};
  assign wait_look_ahead = {u_dut.u_wait_cycles.high_half_next, u_dut.u_wait_cycles.high_full};
  assign stall_look_ahead = {u_dut.u_stall_cycles.high_half_next, u_dut.u_stall_cycles.high_full};

  always @(posedge clock) begin
    if (started && $past(reset_n && !busy) && reset_n) begin
      counted_held: assert (u_dut.counted == $past(u_dut.counted));
      chunk_count_held: assert (chunk_count == $past(chunk_count));
      chunk_look_ahead_held: assert (chunk_look_ahead == $past(chunk_look_ahead));
      wait_cycles_held: assert (wait_cycles == $past(wait_cycles));
      wait_look_ahead_held: assert (wait_look_ahead == $past(wait_look_ahead));
      stall_cycles_held: assert (stall_cycles == $past(stall_cycles));
      stall_look_ahead_held: assert (stall_look_ahead == $past(stall_look_ahead));
    end
  end

endmodule

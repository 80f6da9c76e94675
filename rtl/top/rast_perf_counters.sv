// Performance counters and the stream's idle flag on the core clock.
module rast_perf_counters (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        clear_counters,
  input  logic        chunk_issued,
  input  logic        chunk_waiting,
  input  logic        chunk_stalled,
  input  logic        stream_idle,
  output logic [31:0] chunk_count,
  output logic [31:0] wait_cycles,
  output logic [31:0] stall_cycles,
  output logic        stream_idle_status  // registered for its synchronizer
);

  logic counter_clock;
  logic counter_enable;
  logic counted;        // a count or clear at the last edge

  // COUNTER GATE
  // The gate stays open one edge after each count, at which the high half's look-ahead
  // registers follow a carry.
  assign counter_enable = ~reset_n | chunk_issued | chunk_waiting | chunk_stalled | clear_counters | counted;

  rast_clock_gate u_counter_gate (
    .clock       (clock),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clock (counter_clock)
  );

  always_ff @(posedge counter_clock or negedge reset_n) begin
    if (!reset_n) begin
      counted <= 1'b0;
    end else begin
      counted <= chunk_issued | chunk_waiting | chunk_stalled | clear_counters;
    end
  end

  // COUNTERS
  rast_split_counter u_chunk_count (
    .clock     (counter_clock),
    .reset_n   (reset_n),
    .clear     (clear_counters),
    .increment (chunk_issued),
    .count     (chunk_count)
  );

  rast_split_counter u_wait_cycles (
    .clock     (counter_clock),
    .reset_n   (reset_n),
    .clear     (clear_counters),
    .increment (chunk_waiting),
    .count     (wait_cycles)
  );

  rast_split_counter u_stall_cycles (
    .clock     (counter_clock),
    .reset_n   (reset_n),
    .clear     (clear_counters),
    .increment (chunk_stalled),
    .count     (stall_cycles)
  );

  // IDLE STATUS
  // Kept on the free clock, because the stream's idle flag changes while no counter counts.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stream_idle_status <= 1'b0;
    end else begin
      stream_idle_status <= stream_idle;
    end
  end

endmodule

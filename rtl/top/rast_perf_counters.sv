// Performance counters and the stream's idle flag on the core clock.
module rast_perf_counters (
  input  logic        clock,
  input  logic        reset_n,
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

  // COUNTERS
  rast_split_counter u_chunk_count (
    .clock     (clock),
    .reset_n   (reset_n),
    .clear     (clear_counters),
    .increment (chunk_issued),
    .count     (chunk_count)
  );

  rast_split_counter u_wait_cycles (
    .clock     (clock),
    .reset_n   (reset_n),
    .clear     (clear_counters),
    .increment (chunk_waiting),
    .count     (wait_cycles)
  );

  rast_split_counter u_stall_cycles (
    .clock     (clock),
    .reset_n   (reset_n),
    .clear     (clear_counters),
    .increment (chunk_stalled),
    .count     (stall_cycles)
  );

  // IDLE STATUS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stream_idle_status <= 1'b0;
    end else begin
      stream_idle_status <= stream_idle;
    end
  end

endmodule

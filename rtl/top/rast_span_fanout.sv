// Span bus from the stream to the partitions and the almost-full return.
module rast_span_fanout (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic       span_valid,
  input  logic [7:0] span_column,
  input  logic [7:0] span_low,
  input  logic [7:0] span_high,
  output logic       span_stop,

  output logic       part_span_valid,   // shared by the four partitions
  output logic [7:0] part_span_column,
  output logic [7:0] part_span_low,
  output logic [7:0] part_span_high,
  input  logic [3:0] part_almost_full
);

  logic       fanout_clock;
  logic       fanout_enable;
  logic       channel_valid;
  logic [7:0] channel_column;
  logic [7:0] channel_low;
  logic [7:0] channel_high;
  logic [3:0] almost_full_centre;

  // FAN-OUT GATE
  // The chunk registers are behind the gate. The almost-full return stays on the free clock,
  // because it must follow the partitions while no chunk is sent.
  assign fanout_enable = ~reset_n | span_valid | channel_valid | part_span_valid;

  rast_clock_gate u_fanout_gate (
    .clock       (clock),
    .enable      (fanout_enable),
    .test_enable (scan_en),
    .gated_clock (fanout_clock)
  );

  // CHANNEL REGISTER
  // Placed in the horizontal channel, halfway from the strip to the centre.
  always_ff @(posedge fanout_clock or negedge reset_n) begin
    if (!reset_n) begin
      channel_valid <= 1'b0;
    end else begin
      channel_valid <= span_valid;
    end
  end

  always_ff @(posedge fanout_clock or negedge reset_n) begin
    if (!reset_n) begin
      channel_column <= 8'd0;
      channel_low <= 8'd0;
      channel_high <= 8'd0;
    end else if (span_valid) begin
      channel_column <= span_column;
      channel_low <= span_low;
      channel_high <= span_high;
    end
  end

  // CENTRE REGISTER
  // Placed at the array centre. It drives the span pins of all four partitions.
  always_ff @(posedge fanout_clock or negedge reset_n) begin
    if (!reset_n) begin
      part_span_valid <= 1'b0;
    end else begin
      part_span_valid <= channel_valid;
    end
  end

  always_ff @(posedge fanout_clock or negedge reset_n) begin
    if (!reset_n) begin
      part_span_column <= 8'd0;
      part_span_low <= 8'd0;
      part_span_high <= 8'd0;
    end else if (channel_valid) begin
      part_span_column <= channel_column;
      part_span_low <= channel_low;
      part_span_high <= channel_high;
    end
  end

  // ALMOST-FULL RETURN
  // Centre register per partition, then the OR into a strip register next to the stream. Both
  // reset to 1, as the partitions do.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      almost_full_centre <= 4'b1111;
    end else begin
      almost_full_centre <= part_almost_full;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      span_stop <= 1'b1;
    end else begin
      span_stop <= |almost_full_centre;
    end
  end

  // IN-FLIGHT CHUNKS
  // A partition sets almost-full at edge f. The centre register takes it at f+1 and span_stop
  // rises at f+2. The stream loads its output register for the last time at f+3, and that chunk
  // passes the channel and centre registers to the partition pin register at f+6. At most six
  // chunks therefore reach the pin register after edge f (at f+1 to f+6).
  always @(posedge clock) begin
    if (reset_n) begin
      assert (!($past(|part_almost_full, 6) && part_span_valid));
    end
  end

endmodule

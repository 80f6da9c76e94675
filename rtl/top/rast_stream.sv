// Stream path of the top, from the video pins through the input FIFO, mapper and interpolator to the span bus.
module rast_stream (
  input  logic        clk_vid,
  input  logic        vid_gated_clock,      // video gate output
  input  logic        vid_reset_n,          // synchronized
  output logic        vid_busy,             // enable term for the video gate
  input  logic        clk_core,
  input  logic        core_reset_n,         // synchronized
  input  logic        scan_en,

  input  logic        vid_valid,
  input  logic [9:0]  vid_y,
  input  logic [9:0]  vid_c,
  input  logic        vid_line_start,
  input  logic        vid_field_start,
  input  logic        vid_field,

  input  logic        vid_enable,
  input  logic        vid_mode,
  input  logic        vid_config_valid,
  input  logic        vid_clear_counters,
  output logic [31:0] vid_overflow_count,

  input  logic [11:0] h_scale,
  input  logic [9:0]  y_offset,
  input  logic [11:0] y_gain,
  input  logic [11:0] cb_gain,
  input  logic [11:0] cr_gain,

  input  logic        span_hold,
  input  logic        span_stop,
  output logic        span_valid,
  output logic [7:0]  span_column,
  output logic [7:0]  span_low,
  output logic [7:0]  span_high,

  output logic        frame_start,
  output logic        stream_idle,
  output logic        chunk_issued,
  output logic        chunk_waiting,
  output logic        chunk_stalled,
  input  logic        core_clear_counters,
  output logic [10:0] fifo_level,
  output logic [10:0] fifo_high_water
);

  logic        stream_clock;
  logic        stream_enable;
  logic        flush;
  logic        not_empty;
  logic        fifo_busy;
  logic        mapper_busy;
  logic        interpolator_busy;
  logic        stream_busy;

  logic        word_valid;
  logic [23:0] word;
  logic        word_ready;

  logic        point_valid;
  logic [7:0]  point_column;
  logic [7:0]  point_level;
  logic        point_first;
  logic        point_vector;
  logic        point_ready;

  logic        stop_seen;
  logic        hold_seen;
  logic        chunk_go;
  logic        chunk_valid;
  logic [7:0]  chunk_column;
  logic [7:0]  chunk_low;
  logic [7:0]  chunk_high;
  logic        issue;

  // STREAM CLOCK GATE
  // The enable is formed from the free-running pointer compare, so returning video opens the gate
  // on its own.
  assign stream_busy = fifo_busy | mapper_busy | interpolator_busy;
  assign stream_enable = ~core_reset_n | not_empty | stream_busy;

  rast_clock_gate u_stream_gate (
    .clock       (clk_core),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clock (stream_clock)
  );

  // INPUT FIFO
  rast_video_fifo u_fifo (
    .vid_clock           (clk_vid),
    .vid_gated_clock     (vid_gated_clock),
    .vid_reset_n         (vid_reset_n),
    .vid_busy            (vid_busy),
    .vid_valid           (vid_valid),
    .vid_y               (vid_y),
    .vid_c               (vid_c),
    .vid_line_start      (vid_line_start),
    .vid_field_start     (vid_field_start),
    .vid_field           (vid_field),
    .vid_enable          (vid_enable),
    .vid_mode            (vid_mode),
    .vid_config_valid    (vid_config_valid),
    .vid_clear_counters  (vid_clear_counters),
    .vid_overflow_count  (vid_overflow_count),
    .core_clock          (clk_core),
    .core_gated_clock    (stream_clock),
    .core_reset_n        (core_reset_n),
    .flush               (flush),
    .not_empty           (not_empty),
    .busy                (fifo_busy),
    .word_valid          (word_valid),
    .word                (word),
    .word_ready          (word_ready),
    .frame_start         (frame_start),
    .core_clear_counters (core_clear_counters),
    .level               (fifo_level),
    .high_water          (fifo_high_water)
  );

  // MAPPER
  rast_mapper u_mapper (
    .clock        (stream_clock),
    .reset_n      (core_reset_n),
    .flush        (flush),
    .word_valid   (word_valid),
    .word         (word),
    .word_ready   (word_ready),
    .h_scale      (h_scale),
    .y_offset     (y_offset),
    .y_gain       (y_gain),
    .cb_gain      (cb_gain),
    .cr_gain      (cr_gain),
    .point_valid  (point_valid),
    .point_column (point_column),
    .point_level  (point_level),
    .point_first  (point_first),
    .point_vector (point_vector),
    .point_ready  (point_ready),
    .busy         (mapper_busy)
  );

  // INTERPOLATOR
  rast_interpolator u_interpolator (
    .clock        (stream_clock),
    .reset_n      (core_reset_n),
    .flush        (flush),
    .point_valid  (point_valid),
    .point_column (point_column),
    .point_level  (point_level),
    .point_first  (point_first),
    .point_vector (point_vector),
    .point_ready  (point_ready),
    .chunk_go     (chunk_go),
    .chunk_valid  (chunk_valid),
    .chunk_column (chunk_column),
    .chunk_low    (chunk_low),
    .chunk_high   (chunk_high),
    .busy         (interpolator_busy)
  );

  // ISSUE
  // Stop and hold are registered once here. A partition that sets almost-full at edge f sees the
  // last chunk loaded at f+3, which reaches its pin register at f+6, so at most six arrive after f.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stop_seen <= 1'b1;
      hold_seen <= 1'b1;
    end else begin
      stop_seen <= span_stop;
      hold_seen <= span_hold;
    end
  end

  assign chunk_go = !stop_seen & !hold_seen & !flush;
  assign issue = chunk_valid & chunk_go;

  // SPAN OUTPUT REGISTER
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= issue;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      span_column <= 8'd0;
      span_low <= 8'd0;
      span_high <= 8'd0;
    end else if (issue) begin
      span_column <= chunk_column;
      span_low <= chunk_low;
      span_high <= chunk_high;
    end
  end

  // STATUS AND STROBES
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stream_idle <= 1'b1;
      chunk_issued <= 1'b0;
      chunk_waiting <= 1'b0;
      chunk_stalled <= 1'b0;
    end else begin
      stream_idle <= !not_empty & !stream_busy;
      chunk_issued <= issue;
      chunk_waiting <= chunk_valid & !chunk_go & !flush;
      chunk_stalled <= chunk_valid & stop_seen & !flush;
    end
  end

endmodule

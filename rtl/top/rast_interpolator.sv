// Joins each point to the previous one of its line and cuts the spans into chunks of at most 16 levels.
module rast_interpolator (
  input  logic       clock,          // gated clk_core
  input  logic       reset_n,
  input  logic       flush,

  input  logic       point_valid,
  input  logic [7:0] point_column,
  input  logic [7:0] point_level,
  input  logic       point_first,
  input  logic       point_vector,
  output logic       point_ready,

  input  logic       chunk_go,       // no stop, hold or flush in this cycle
  output logic       chunk_valid,
  output logic [7:0] chunk_column,
  output logic [7:0] chunk_low,
  output logic [7:0] chunk_high,
  output logic       busy
);

  logic        advance;
  logic        take;

  logic [7:0]  previous_column;
  logic [7:0]  previous_level;
  logic [7:0]  from_level;
  logic [8:0]  column_delta;
  logic [8:0]  level_delta;
  logic [7:0]  distance;
  logic        single;

  logic        difference_valid;
  logic        difference_single;
  logic        difference_column_down;
  logic        difference_level_down;
  logic [7:0]  difference_distance;
  logic [7:0]  difference_height;      // |l_n - l_(n-1)|
  logic [7:0]  difference_column;      // column of the first span
  logic [7:0]  difference_from_level;

  logic [16:0] reciprocal_table [256];
  logic        reciprocal_valid;
  logic        reciprocal_single;
  logic        reciprocal_column_down;
  logic        reciprocal_level_down;
  logic [7:0]  reciprocal_distance;
  logic [7:0]  reciprocal_height;
  logic [7:0]  reciprocal_column;
  logic [7:0]  reciprocal_from_level;
  logic [16:0] reciprocal_value;

  logic        partial_valid;
  logic        partial_single;
  logic        partial_column_down;
  logic        partial_level_down;
  logic [7:0]  partial_distance;
  logic [7:0]  partial_height;
  logic [7:0]  partial_column;
  logic [7:0]  partial_from_level;
  logic [20:0] partial_slope_0;        // height bits 3:0
  logic [20:0] partial_slope_1;        // height bits 7:4
  logic [23:0] slope;

  logic        segment_valid;
  logic        segment_final;
  logic        segment_column_down;
  logic        segment_level_down;
  logic [7:0]  segment_remaining;
  logic [7:0]  segment_column;
  logic [7:0]  segment_from_level;
  logic [7:0]  segment_height;
  logic [23:0] segment_slope;
  logic [23:0] segment_accumulator;    // k * slope + 32768
  logic [7:0]  segment_previous_level;
  logic [7:0]  segment_previous_offset;
  logic        segment_accept;
  logic        segment_emit;
  logic [7:0]  offset;
  logic [7:0]  level;
  logic [7:0]  span_size;

  logic        span_valid;
  logic        span_last;
  logic [7:0]  span_column;
  logic [7:0]  span_low;
  logic [7:0]  span_high;
  logic [7:0]  span_remaining;
  logic        span_accept;
  logic        issue;

  // PIPELINE CONTROL
  // The first three stages move together whenever the segment stage can take a new segment.
  assign issue = span_valid & chunk_go;
  assign span_accept = !span_valid | (issue & span_last);
  assign segment_accept = !segment_valid | (span_accept & segment_final);
  assign segment_emit = segment_valid & span_accept;
  assign advance = segment_accept;
  assign point_ready = advance;
  assign take = point_valid & advance & !flush;
  assign busy = difference_valid | reciprocal_valid | partial_valid | segment_valid | span_valid;

  // DIFFERENCE STAGE
  // A line's first point, a waveform point or a move of at most one column draws one span in
  // its own column.
  assign from_level = point_first ? point_level : previous_level;
  assign column_delta = {1'b0, point_column} - {1'b0, previous_column};
  assign level_delta = {1'b0, point_level} - {1'b0, from_level};
  assign distance = column_delta[8] ? 8'(-column_delta) : column_delta[7:0];
  assign single = !point_vector | point_first | (distance[7:1] == 7'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_column <= 8'd0;
      previous_level <= 8'd0;
    end else if (take) begin
      previous_column <= point_column;
      previous_level <= point_level;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      difference_valid <= 1'b0;
    end else if (flush) begin
      difference_valid <= 1'b0;
    end else if (advance) begin
      difference_valid <= take;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      difference_single <= 1'b0;
      difference_column_down <= 1'b0;
      difference_level_down <= 1'b0;
      difference_distance <= 8'd0;
      difference_height <= 8'd0;
      difference_column <= 8'd0;
      difference_from_level <= 8'd0;
    end else if (take) begin
      difference_single <= single;
      difference_column_down <= column_delta[8];
      difference_level_down <= level_delta[8];
      difference_distance <= distance;
      difference_height <= level_delta[8] ? 8'(-level_delta) : level_delta[7:0];
      difference_from_level <= from_level;
      if (single) begin
        difference_column <= point_column;
      end else if (column_delta[8]) begin
        difference_column <= previous_column - 8'd1;
      end else begin
        difference_column <= previous_column + 8'd1;
      end
    end
  end

  // RECIPROCAL STAGE
  // R(d) = (131072 + d) / (2d), the rounded value of 65536 / d. Entry 0 is never used.
  for (genvar entry = 0; entry < 256; entry++) begin : g_reciprocal
    if (entry == 0) begin : g_unused
      assign reciprocal_table[entry] = 17'd0;
    end else begin : g_value
      assign reciprocal_table[entry] = 17'((131072 + entry) / (2 * entry));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reciprocal_valid <= 1'b0;
    end else if (flush) begin
      reciprocal_valid <= 1'b0;
    end else if (advance) begin
      reciprocal_valid <= difference_valid;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reciprocal_single <= 1'b0;
      reciprocal_column_down <= 1'b0;
      reciprocal_level_down <= 1'b0;
      reciprocal_distance <= 8'd0;
      reciprocal_height <= 8'd0;
      reciprocal_column <= 8'd0;
      reciprocal_from_level <= 8'd0;
      reciprocal_value <= 17'd0;
    end else if (advance & difference_valid) begin
      reciprocal_single <= difference_single;
      reciprocal_column_down <= difference_column_down;
      reciprocal_level_down <= difference_level_down;
      reciprocal_distance <= difference_distance;
      reciprocal_height <= difference_height;
      reciprocal_column <= difference_column;
      reciprocal_from_level <= difference_from_level;
      reciprocal_value <= reciprocal_table[difference_distance];
    end
  end

  // SLOPE MULTIPLY
  // M = height * R(d), split over two stages on the height nibbles.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
    end else if (flush) begin
      partial_valid <= 1'b0;
    end else if (advance) begin
      partial_valid <= reciprocal_valid;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_single <= 1'b0;
      partial_column_down <= 1'b0;
      partial_level_down <= 1'b0;
      partial_distance <= 8'd0;
      partial_height <= 8'd0;
      partial_column <= 8'd0;
      partial_from_level <= 8'd0;
      partial_slope_0 <= 21'd0;
      partial_slope_1 <= 21'd0;
    end else if (advance & reciprocal_valid) begin
      partial_single <= reciprocal_single;
      partial_column_down <= reciprocal_column_down;
      partial_level_down <= reciprocal_level_down;
      partial_distance <= reciprocal_distance;
      partial_height <= reciprocal_height;
      partial_column <= reciprocal_column;
      partial_from_level <= reciprocal_from_level;
      partial_slope_0 <= 21'(reciprocal_value) * 21'(reciprocal_height[3:0]);
      partial_slope_1 <= 21'(reciprocal_value) * 21'(reciprocal_height[7:4]);
    end
  end

  assign slope = 24'(partial_slope_0) + (24'(partial_slope_1) << 4);

  // SEGMENT STAGE
  // One span per column. The accumulator holds k * M + 32768, so its upper byte is the rounded
  // offset of column k from the start level, which never exceeds the height.
  assign offset = segment_final ? segment_height : segment_accumulator[23:16];
  assign level = segment_level_down ? segment_from_level - offset : segment_from_level + offset;
  assign span_size = offset - segment_previous_offset;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      segment_valid <= 1'b0;
    end else if (flush) begin
      segment_valid <= 1'b0;
    end else if (segment_accept) begin
      segment_valid <= partial_valid;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      segment_final <= 1'b0;
      segment_column_down <= 1'b0;
      segment_level_down <= 1'b0;
      segment_remaining <= 8'd0;
      segment_column <= 8'd0;
      segment_from_level <= 8'd0;
      segment_height <= 8'd0;
      segment_slope <= 24'd0;
      segment_accumulator <= 24'd0;
      segment_previous_level <= 8'd0;
      segment_previous_offset <= 8'd0;
    end else if (segment_accept & partial_valid) begin
      segment_final <= partial_single;
      segment_column_down <= partial_column_down;
      segment_level_down <= partial_level_down;
      segment_remaining <= partial_distance;
      segment_column <= partial_column;
      segment_from_level <= partial_from_level;
      segment_height <= partial_height;
      segment_slope <= slope;
      segment_accumulator <= slope + 24'd32768;
      segment_previous_level <= partial_from_level;
      segment_previous_offset <= 8'd0;
    end else if (segment_emit) begin
      segment_final <= (segment_remaining == 8'd2);
      segment_remaining <= segment_remaining - 8'd1;
      segment_column <= segment_column_down ? segment_column - 8'd1 : segment_column + 8'd1;
      segment_accumulator <= segment_accumulator + segment_slope;
      segment_previous_level <= level;
      segment_previous_offset <= offset;
    end
  end

  // CHUNK STAGE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      span_valid <= 1'b0;
    end else if (flush) begin
      span_valid <= 1'b0;
    end else if (span_accept) begin
      span_valid <= segment_valid;
    end
  end

  assign span_remaining = span_high - span_low;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      span_last <= 1'b0;
      span_column <= 8'd0;
      span_low <= 8'd0;
      span_high <= 8'd0;
    end else if (segment_emit) begin
      span_last <= (span_size < 8'd16);
      span_column <= segment_column;
      span_low <= segment_level_down ? level : segment_previous_level;
      span_high <= segment_level_down ? segment_previous_level : level;
    end else if (issue & !span_last) begin
      span_last <= (span_remaining < 8'd32);
      span_low <= span_low + 8'd16;
    end
  end

  assign chunk_valid = span_valid;
  assign chunk_column = span_column;
  assign chunk_low = span_low;
  assign chunk_high = span_last ? span_high : span_low + 8'd15;

endmodule

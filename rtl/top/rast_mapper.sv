// Maps FIFO words to raster points, two a word in waveform mode and one in vectorscope mode.
module rast_mapper (
  input  logic        clock,         // gated clk_core
  input  logic        reset_n,
  input  logic        flush,

  input  logic        word_valid,
  input  logic [23:0] word,
  output logic        word_ready,

  input  logic [11:0] h_scale,
  input  logic [9:0]  y_offset,
  input  logic [11:0] y_gain,
  input  logic [11:0] cb_gain,
  input  logic [11:0] cr_gain,

  output logic        point_valid,
  output logic [7:0]  point_column,
  output logic [7:0]  point_level,
  output logic        point_first,   // first point of a line
  output logic        point_vector,
  input  logic        point_ready,
  output logic        busy
);

  localparam logic [19:0] COLUMN_LIMIT = 20'hFF000;  // column 255 in 1/4096

  logic               take;
  logic               advance;
  logic               release_point;

  logic               word_vector;
  logic               word_line_start;
  logic [9:0]         word_high;
  logic [9:0]         word_low;
  logic [1:0]         unused_word_flags;   // field start and parity, used by the FIFO

  logic [11:0]        line_h_scale;
  logic [9:0]         line_y_offset;
  logic [11:0]        line_y_gain;
  logic [11:0]        line_cb_gain;
  logic [11:0]        line_cr_gain;
  logic [11:0]        use_h_scale;
  logic [9:0]         use_y_offset;
  logic [11:0]        use_y_gain;
  logic [11:0]        use_cb_gain;
  logic [11:0]        use_cr_gain;
  logic [9:0]         offset;
  logic [20:0]        base_sum;

  logic               difference_valid;
  logic               difference_vector;
  logic               difference_first;
  logic signed [10:0] difference_high;
  logic signed [10:0] difference_low;
  logic [11:0]        difference_gain_high;
  logic [11:0]        difference_gain_low;
  logic [19:0]        difference_base;     // even column in 1/4096, held at COLUMN_LIMIT
  logic [11:0]        difference_h_scale;
  logic [7:0]         odd_column;
  logic [11:0]        unused_odd_fraction;

  logic               partial_valid;
  logic               partial_vector;
  logic               partial_first;
  logic signed [17:0] partial_high_0;      // gain bits 5:0
  logic signed [17:0] partial_high_1;      // gain bits 11:6
  logic signed [17:0] partial_low_0;
  logic signed [17:0] partial_low_1;
  logic [7:0]         partial_column_even;
  logic [7:0]         partial_column_odd;

  logic               product_valid;
  logic               product_vector;
  logic               product_first;
  logic signed [23:0] product_high;
  logic signed [23:0] product_low;
  logic [7:0]         product_column_even;
  logic [7:0]         product_column_odd;
  logic signed [13:0] scaled_high;
  logic signed [13:0] scaled_low;
  logic [7:0]         clamped_high;
  logic [7:0]         clamped_low;

  logic               output_valid;
  logic               output_vector;
  logic               output_first;
  logic               output_second;       // point 0 of a waveform word has gone
  logic [7:0]         output_column_0;
  logic [7:0]         output_level_0;
  logic [7:0]         output_column_1;
  logic [7:0]         output_level_1;

  // PIPELINE CONTROL
  // All four stages move together. The output stage lets go of a waveform word after its second
  // point.
  assign release_point = output_valid & point_ready & (output_vector | output_second);
  assign advance = !output_valid | release_point;
  assign word_ready = advance;
  assign take = word_valid & advance & !flush;
  assign busy = difference_valid | partial_valid | product_valid | output_valid;

  // LINE CONFIGURATION
  // A line start word uses the inputs directly and keeps them for the rest of its line.
  assign word_low = word[9:0];
  assign word_high = word[19:10];
  assign word_line_start = word[20];
  assign word_vector = word[23];
  assign unused_word_flags = word[22:21];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_h_scale <= 12'd0;
      line_y_offset <= 10'd0;
      line_y_gain <= 12'd0;
      line_cb_gain <= 12'd0;
      line_cr_gain <= 12'd0;
    end else if (take & word_line_start) begin
      line_h_scale <= h_scale;
      line_y_offset <= y_offset;
      line_y_gain <= y_gain;
      line_cb_gain <= cb_gain;
      line_cr_gain <= cr_gain;
    end
  end

  assign use_h_scale = word_line_start ? h_scale : line_h_scale;
  assign use_y_offset = word_line_start ? y_offset : line_y_offset;
  assign use_y_gain = word_line_start ? y_gain : line_y_gain;
  assign use_cb_gain = word_line_start ? cb_gain : line_cb_gain;
  assign use_cr_gain = word_line_start ? cr_gain : line_cr_gain;

  // DIFFERENCE STAGE
  assign offset = word_vector ? 10'd512 : use_y_offset;
  assign base_sum = {1'b0, difference_base} + {8'd0, line_h_scale, 1'b0};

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
      difference_vector <= 1'b0;
      difference_first <= 1'b0;
      difference_high <= 11'sd0;
      difference_low <= 11'sd0;
      difference_gain_high <= 12'd0;
      difference_gain_low <= 12'd0;
      difference_base <= 20'd0;
      difference_h_scale <= 12'd0;
    end else if (take) begin
      difference_vector <= word_vector;
      difference_first <= word_line_start;
      difference_high <= {1'b0, word_high} - {1'b0, offset};
      difference_low <= {1'b0, word_low} - {1'b0, offset};
      difference_gain_high <= word_vector ? use_cb_gain : use_y_gain;
      difference_gain_low <= word_vector ? use_cr_gain : use_y_gain;
      difference_h_scale <= use_h_scale;
      if (word_line_start) begin
        difference_base <= 20'd0;
      end else if (base_sum >= {1'b0, COLUMN_LIMIT}) begin
        difference_base <= COLUMN_LIMIT;
      end else begin
        difference_base <= base_sum[19:0];
      end
    end
  end

  // PARTIAL PRODUCT STAGE
  // The base never exceeds column 255, so the odd column cannot pass 255 either.
  assign {odd_column, unused_odd_fraction} = difference_base + {8'd0, difference_h_scale};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
    end else if (flush) begin
      partial_valid <= 1'b0;
    end else if (advance) begin
      partial_valid <= difference_valid;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_vector <= 1'b0;
      partial_first <= 1'b0;
      partial_high_0 <= 18'sd0;
      partial_high_1 <= 18'sd0;
      partial_low_0 <= 18'sd0;
      partial_low_1 <= 18'sd0;
      partial_column_even <= 8'd0;
      partial_column_odd <= 8'd0;
    end else if (advance & difference_valid) begin
      partial_vector <= difference_vector;
      partial_first <= difference_first;
      partial_high_0 <= difference_high * signed'({1'b0, difference_gain_high[5:0]});
      partial_high_1 <= difference_high * signed'({1'b0, difference_gain_high[11:6]});
      partial_low_0 <= difference_low * signed'({1'b0, difference_gain_low[5:0]});
      partial_low_1 <= difference_low * signed'({1'b0, difference_gain_low[11:6]});
      partial_column_even <= difference_base[19:12];
      partial_column_odd <= odd_column;
    end
  end

  // PRODUCT STAGE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else if (flush) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_vector <= 1'b0;
      product_first <= 1'b0;
      product_high <= 24'sd0;
      product_low <= 24'sd0;
      product_column_even <= 8'd0;
      product_column_odd <= 8'd0;
    end else if (advance & partial_valid) begin
      product_vector <= partial_vector;
      product_first <= partial_first;
      product_high <= 24'(partial_high_0) + (24'(partial_high_1) <<< 6);
      product_low <= 24'(partial_low_0) + (24'(partial_low_1) <<< 6);
      product_column_even <= partial_column_even;
      product_column_odd <= partial_column_odd;
    end
  end

  // CLAMP
  // The vectorscope centres both axes on 128 after the floor shift.
  assign scaled_high = 14'(product_high >>> 10) + (product_vector ? 14'sd128 : 14'sd0);
  assign scaled_low = 14'(product_low >>> 10) + (product_vector ? 14'sd128 : 14'sd0);
  assign clamped_high = scaled_high[13] ? 8'd0 : (|scaled_high[12:8]) ? 8'd255 : scaled_high[7:0];
  assign clamped_low = scaled_low[13] ? 8'd0 : (|scaled_low[12:8]) ? 8'd255 : scaled_low[7:0];

  // OUTPUT STAGE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      output_second <= 1'b0;
    end else if (flush) begin
      output_valid <= 1'b0;
      output_second <= 1'b0;
    end else if (advance) begin
      output_valid <= product_valid;
      output_second <= 1'b0;
    end else if (point_ready) begin
      output_second <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output_vector <= 1'b0;
      output_first <= 1'b0;
      output_column_0 <= 8'd0;
      output_level_0 <= 8'd0;
      output_column_1 <= 8'd0;
      output_level_1 <= 8'd0;
    end else if (advance & product_valid) begin
      output_vector <= product_vector;
      output_first <= product_first;
      output_column_0 <= product_vector ? clamped_high : product_column_even;
      output_level_0 <= product_vector ? clamped_low : clamped_high;
      output_column_1 <= product_column_odd;
      output_level_1 <= clamped_low;
    end
  end

  assign point_valid = output_valid;
  assign point_column = output_second ? output_column_1 : output_column_0;
  assign point_level = output_second ? output_level_1 : output_level_0;
  assign point_first = output_first & !output_second;
  assign point_vector = output_vector;

endmodule

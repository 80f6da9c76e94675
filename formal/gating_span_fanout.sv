// Gating rule of rast_span_fanout with its fan-out gate tied open.
module gating_span_fanout (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       span_valid,
  input  logic [7:0] span_column,
  input  logic [7:0] span_low,
  input  logic [7:0] span_high,
  input  logic [3:0] part_almost_full
);

  logic       span_stop;
  logic       part_span_valid;
  logic [7:0] part_span_column;
  logic [7:0] part_span_low;
  logic [7:0] part_span_high;
  logic       busy;

  rast_span_fanout u_dut (
    .clock            (clock),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .span_valid       (span_valid),
    .span_column      (span_column),
    .span_low         (span_low),
    .span_high        (span_high),
    .span_stop        (span_stop),
    .part_span_valid  (part_span_valid),
    .part_span_column (part_span_column),
    .part_span_low    (part_span_low),
    .part_span_high   (part_span_high),
    .part_almost_full (part_almost_full)
  );

  assign busy = u_dut.fanout_enable & reset_n;

  // START IN RESET
  logic started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!reset_n);
    end
  end

  // HELD WHILE THE GATE IS CLOSED
  always @(posedge clock) begin
    if (started && $past(reset_n && !busy) && reset_n) begin
      channel_valid_held: assert (u_dut.channel_valid == $past(u_dut.channel_valid));
      channel_chunk_held: assert ({u_dut.channel_column, u_dut.channel_low, u_dut.channel_high}
                                  == $past({u_dut.channel_column, u_dut.channel_low, u_dut.channel_high}));
      centre_valid_held: assert (part_span_valid == $past(part_span_valid));
      centre_chunk_held: assert ({part_span_column, part_span_low, part_span_high}
                                 == $past({part_span_column, part_span_low, part_span_high}));
    end
  end

endmodule

// Saturating 32-bit event counter with its carry split between two halves.
module rast_split_counter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  logic [15:0] low_half;
  logic [15:0] high_half;
  logic [15:0] high_half_next;  // high_half + 1, ready a cycle ahead
  logic        high_full;       // high_half all ones, a cycle late
  logic        low_full;
  logic        saturated;
  logic        step;

  assign low_full = &low_half;
  assign saturated = low_full & high_full;
  assign step = increment & ~saturated;

  // The high half changes only when the low half wraps, at most once in 65,536 cycles. Its
  // incremented value and its all-ones flag are therefore always ready in their own registers,
  // and the count is exact in every cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      high_half_next <= 16'd1;
      high_full <= 1'b0;
    end else begin
      high_half_next <= high_half + 16'd1;
      high_full <= &high_half;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      low_half <= 16'd0;
      high_half <= 16'd0;
    end else if (clear) begin
      low_half <= 16'd0;
      high_half <= 16'd0;
    end else if (step) begin
      low_half <= low_half + 16'd1;
      high_half <= low_full ? high_half_next : high_half;
    end
  end

  assign count = {high_half, low_half};

endmodule

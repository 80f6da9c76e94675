// Span pin register and input buffer, with the almost-full flag sent back to the top.
module rast_span_buffer
  import rast_pkg::*;
(
  input  logic       clock,
  input  logic       gated_clock,
  input  logic       reset_n,
  input  logic       span_valid,
  input  logic [7:0] span_column,
  input  logic [7:0] span_low,
  input  logic [7:0] span_high,
  output logic       span_almost_full,
  output logic       pin_valid,
  output logic       pending,
  input  logic       pop,
  output logic [7:0] head_column,
  output logic [7:0] head_low,
  output logic [3:0] head_length
);

  localparam int POINTER_BITS = $clog2(SPAN_BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(SPAN_BUFFER_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(SPAN_BUFFER_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] ALMOST_FULL_LEVEL = COUNT_BITS'(SPAN_BUFFER_DEPTH - SPAN_IN_FLIGHT - 1);
  localparam logic [COUNT_BITS-1:0] FULL_LEVEL = COUNT_BITS'(SPAN_BUFFER_DEPTH);

  logic [7:0]              pin_column;
  logic [7:0]              pin_low;
  logic [7:0]              pin_high;
  logic [3:0]              pin_length;
  logic [19:0]             entry [SPAN_BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    push;

  // PIN REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      pin_column <= '0;
      pin_low <= '0;
      pin_high <= '0;
    end else begin
      pin_valid <= span_valid;
      pin_column <= span_column;
      pin_low <= span_low;
      pin_high <= span_high;
    end
  end

  // BUFFER
  // A chunk never covers more than 16 levels, so its length fits in four bits and only they are kept.
  assign pin_length = pin_high[3:0] - pin_low[3:0];
  assign push = pin_valid;
  assign pending = (count != '0);
  assign {head_column, head_low, head_length} = entry[read_pointer];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int index = 0; index < SPAN_BUFFER_DEPTH; index++) begin
        entry[index] <= '0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        entry[write_pointer] <= {pin_column, pin_low, pin_length};
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // ALMOST FULL
  // The flag runs on the free clock so that it clears after reset while the buffer's gate is still closed.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      span_almost_full <= 1'b1;
    end else begin
      span_almost_full <= (count_next >= ALMOST_FULL_LEVEL);
    end
  end

  // CHECKS
  chunk_in_range: assert property (@(posedge clock) disable iff (!reset_n)
    !pin_valid || (pin_high >= pin_low && pin_high - pin_low <= 8'd15));
  span_buffer_overflow: assert property (@(posedge clock) disable iff (!reset_n)
    !(push && !pop && count == FULL_LEVEL));

endmodule

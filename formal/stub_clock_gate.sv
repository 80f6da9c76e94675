// Clock gate held open, so that gated registers step on every edge of the free clock.
module rast_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  assign gated_clock = clock;

endmodule

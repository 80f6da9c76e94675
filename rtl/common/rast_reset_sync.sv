// Reset synchronizer, asserted asynchronously and released on the clock.
module rast_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan drives the reset straight from the pin, so the synchronizer is bypassed in test mode.
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule

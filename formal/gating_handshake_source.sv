// Gating rule of the source side of rast_handshake, with the destination side cut free.
module gating_handshake_source #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             source_reset_n,
  input  logic             destination_reset_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             source_force
);

  logic             busy;
  logic [WIDTH-1:0] destination_data;
  logic             destination_busy;

  rast_handshake #(
    .WIDTH (WIDTH)
  ) u_dut (
    .source_clock            (clock),
    .source_gated_clock      (clock),
    .source_reset_n          (source_reset_n),
    .source_data             (source_data),
    .source_force            (source_force),
    .source_taken            (),
    .source_peer_alive       (),
    .source_busy             (busy),
    .destination_clock       (clock),
    .destination_gated_clock (clock),
    .destination_reset_n     (destination_reset_n),
    .destination_data        (destination_data),
    .destination_update      (),
    .destination_valid       (),
    .destination_busy        (destination_busy)
  );

  // START IN RESET
  logic started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!source_reset_n);
    end
  end

  // HELD WHILE THE GATE IS CLOSED
  always @(posedge clock) begin
    if (started && $past(source_reset_n && !busy) && source_reset_n) begin
      request_held: assert (u_dut.source_request == $past(u_dut.source_request));
      hold_held: assert (u_dut.source_hold == $past(u_dut.source_hold));
      fresh_held: assert (u_dut.source_fresh == $past(u_dut.source_fresh));
    end
  end

endmodule

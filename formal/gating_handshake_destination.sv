// Gating rule of the destination side of rast_handshake, with the source side cut free.
module gating_handshake_destination #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             source_reset_n,
  input  logic             destination_reset_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             source_force
);

  logic             source_busy;
  logic [WIDTH-1:0] destination_data;
  logic             destination_update;
  logic             destination_valid;
  logic             busy;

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
    .source_busy             (source_busy),
    .destination_clock       (clock),
    .destination_gated_clock (clock),
    .destination_reset_n     (destination_reset_n),
    .destination_data        (destination_data),
    .destination_update      (destination_update),
    .destination_valid       (destination_valid),
    .destination_busy        (busy)
  );

  // START IN RESET
  logic started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!destination_reset_n);
    end
  end

  // HELD WHILE THE GATE IS CLOSED
  always @(posedge clock) begin
    if (started && $past(destination_reset_n && !busy) && destination_reset_n) begin
      staging_held: assert (u_dut.destination_staging == $past(u_dut.destination_staging));
      staged_held: assert (u_dut.destination_staged == $past(u_dut.destination_staged));
      settle_held: assert (u_dut.destination_settle == $past(u_dut.destination_settle));
      acknowledge_held: assert (u_dut.destination_acknowledge == $past(u_dut.destination_acknowledge));
      data_held: assert (destination_data == $past(destination_data));
      valid_held: assert (destination_valid == $past(destination_valid));
      update_held: assert (destination_update == $past(destination_update));
    end
  end

endmodule

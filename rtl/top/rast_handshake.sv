// Toggle handshake that sends a held word from one clock domain to another when it changes.
module rast_handshake #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clock,
  input  logic             source_gated_clock,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             source_force,       // send even if source_data equals the held word
  output logic             source_taken,       // source_data loaded into the held word
  output logic             source_peer_alive,  // destination seen out of reset
  output logic             source_busy,        // enable term for the gate of source_gated_clock

  input  logic             destination_clock,
  input  logic             destination_gated_clock,
  input  logic             destination_reset_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update, // destination_data loaded
  output logic             destination_valid,  // a word has arrived since either reset
  output logic             destination_busy    // enable term for the gate of destination_gated_clock
);

  // A commit waits this many cycles after the capture. A reset of the source can change the held
  // word while it is captured, and its alive flag reaches the destination within three cycles, so
  // a capture that might be torn is always dropped before it is committed.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic             source_alive;
  logic             source_request;
  logic [WIDTH-1:0] source_hold;
  logic             source_fresh;       // nothing sent since either side left reset
  logic             source_changed;
  logic             source_acknowledge_synced;
  logic             source_send;

  logic             destination_alive;
  logic             destination_acknowledge;
  logic             destination_request_synced;
  logic             destination_peer_alive;
  logic             destination_staged;
  logic [2:0]       destination_settle;
  logic [WIDTH-1:0] destination_staging;
  logic             destination_capture;
  logic             destination_commit;

  // SOURCE SIDE, FREE CLOCK
  always_ff @(posedge source_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      source_alive <= 1'b0;
    end else begin
      source_alive <= 1'b1;
    end
  end

  rast_sync_bit u_acknowledge_sync (
    .clock    (source_clock),
    .reset_n  (source_reset_n),
    .data_in  (destination_acknowledge),
    .data_out (source_acknowledge_synced)
  );

  rast_sync_bit u_destination_alive_sync (
    .clock    (source_clock),
    .reset_n  (source_reset_n),
    .data_in  (destination_alive),
    .data_out (source_peer_alive)
  );

  // SOURCE SIDE, GATED CLOCK
  // A word is sent when it differs from the last one sent, while the owner forces it, and once
  // after either side leaves reset. Otherwise the request stands still and the gate can close.
  assign source_changed = (source_data != source_hold);
  assign source_send = source_peer_alive
                     & (source_acknowledge_synced == source_request)
                     & (source_fresh | source_force | source_changed);
  assign source_taken = source_send;
  assign source_busy = source_send | ~source_peer_alive;

  // The request returns to 0 while the destination is in reset, which is the state it resets to.
  always_ff @(posedge source_gated_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      source_request <= 1'b0;
      source_hold <= RESET_VALUE;
      source_fresh <= 1'b1;
    end else if (!source_peer_alive) begin
      source_request <= 1'b0;
      source_fresh <= 1'b1;
    end else if (source_send) begin
      source_request <= ~source_request;
      source_hold <= source_data;
      source_fresh <= 1'b0;
    end
  end

  // DESTINATION SIDE, FREE CLOCK
  always_ff @(posedge destination_clock or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      destination_alive <= 1'b0;
    end else begin
      destination_alive <= 1'b1;
    end
  end

  rast_sync_bit u_request_sync (
    .clock    (destination_clock),
    .reset_n  (destination_reset_n),
    .data_in  (source_request),
    .data_out (destination_request_synced)
  );

  rast_sync_bit u_source_alive_sync (
    .clock    (destination_clock),
    .reset_n  (destination_reset_n),
    .data_in  (source_alive),
    .data_out (destination_peer_alive)
  );

  // DESTINATION SIDE, GATED CLOCK
  // The settle count moves only while a word is staged, so the staged flag covers it in the busy
  // term from the capture to the commit.
  assign destination_capture = destination_peer_alive & ~destination_staged & (destination_request_synced != destination_acknowledge);
  assign destination_commit = destination_peer_alive & destination_staged & (destination_settle == SETTLE_CYCLES);
  assign destination_busy = destination_capture | destination_staged | destination_update | ~destination_peer_alive;

  // Capture and settle
  always_ff @(posedge destination_gated_clock or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      destination_staging <= RESET_VALUE;
    end else if (destination_capture) begin
      destination_staging <= source_hold;
    end
  end

  always_ff @(posedge destination_gated_clock or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      destination_staged <= 1'b0;
      destination_settle <= 3'd0;
    end else if (!destination_peer_alive || destination_commit) begin
      destination_staged <= 1'b0;
      destination_settle <= 3'd0;
    end else if (destination_capture) begin
      destination_staged <= 1'b1;
      destination_settle <= 3'd0;
    end else if (destination_staged) begin
      destination_settle <= destination_settle + 3'd1;
    end
  end

  // Commit and acknowledge
  always_ff @(posedge destination_gated_clock or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      destination_acknowledge <= 1'b0;
      destination_data <= RESET_VALUE;
      destination_valid <= 1'b0;
    end else if (!destination_peer_alive) begin
      destination_acknowledge <= 1'b0;
      destination_data <= RESET_VALUE;
      destination_valid <= 1'b0;
    end else if (destination_commit) begin
      destination_acknowledge <= ~destination_acknowledge;
      destination_data <= destination_staging;
      destination_valid <= 1'b1;
    end
  end

  always_ff @(posedge destination_gated_clock or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      destination_update <= 1'b0;
    end else begin
      destination_update <= destination_commit;
    end
  end

endmodule

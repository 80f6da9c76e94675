// Gating rule of rast_rmw_engine with the update and readout gates tied open.
module gating_rmw_engine
  import rast_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        read_select,
  input  logic [RASTER_ADDR_BITS-1:0] read_address,
  input  logic                        entry_issue,
  input  logic [RASTER_ADDR_BITS-1:0] entry_address,
  input  logic [RASTER_DATA_BITS-1:0] entry_counts,
  input  logic                        sweep_valid,
  input  logic [RASTER_ADDR_BITS-1:0] sweep_address,
  input  logic                        sweep_clear,
  input  logic [2:0]                  sweep_shift
);

  logic [RASTER_DATA_BITS-1:0] read_data;
  logic                        read_bypass;
  logic [RASTER_DATA_BITS-1:0] bypass_data;
  logic                        issue_ready;
  logic                        sweep_grant;
  logic                        sweep_in_flight;
  logic                        busy;

  rast_rmw_engine u_dut (
    .read_clock      (clock),
    .gated_clock     (clock),
    .reset_n         (reset_n),
    .read_select     (read_select),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_bypass     (read_bypass),
    .bypass_data     (bypass_data),
    .entry_issue     (entry_issue),
    .entry_address   (entry_address),
    .entry_counts    (entry_counts),
    .issue_ready     (issue_ready),
    .sweep_valid     (sweep_valid),
    .sweep_address   (sweep_address),
    .sweep_clear     (sweep_clear),
    .sweep_shift     (sweep_shift),
    .sweep_grant     (sweep_grant),
    .sweep_in_flight (sweep_in_flight),
    .busy            (busy)
  );

  // GATE ENABLES SEEN FROM ONE ENGINE
  // Each term is part of the enable in rast_partition. An issue implies a pending coalescing entry,
  // sweep_valid is a step request, read_select implies a request in the readout pin register, and
  // the readout's read_valid is that request one edge later. The partition enables hold more terms,
  // which can only open the gates more often.
  logic update_busy;
  logic read_busy;
  logic read_select_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_select_last <= 1'b0;
    end else begin
      read_select_last <= read_select;
    end
  end

  assign update_busy = busy | entry_issue | sweep_valid;
  assign read_busy = update_busy | read_select | read_select_last;

  // START IN RESET
  logic started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!reset_n);
    end
  end

  // MACRO PORTS
  // Port A is clocked by the readout gate and port B by the update gate, so neither may be enabled
  // in a cycle in which its gate is closed.
  always @(posedge clock) begin
    if (reset_n && !read_busy) begin
      macro_read_idle: assert (!u_dut.port_a_enable);
    end
    if (reset_n && !update_busy) begin
      macro_write_idle: assert (!u_dut.write_valid);
    end
  end

  // FIRST READ AFTER RESET
  // A_DOUT is not reset. After a partition reset the read data register holds zero while the macro
  // output keeps its last word, so the ungated register would load that word at the next edge and
  // the gated one does not. Nothing reads the register before a port A read has loaded it, so the
  // rule is checked from the first read on, and the modify stage must stay empty until then.
  logic macro_read_seen;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_read_seen <= 1'b0;
    end else if (u_dut.port_a_enable) begin
      macro_read_seen <= 1'b1;
    end
  end

  always @(posedge clock) begin
    if (reset_n && !macro_read_seen) begin
      stale_read_data_unused: assert (!u_dut.modify_valid);
    end
  end

  // HELD WHILE THE GATE IS CLOSED
  always @(posedge clock) begin
    if (started && $past(reset_n && !read_busy && macro_read_seen) && reset_n) begin
      read_data_held: assert (read_data == $past(read_data));
    end
  end

endmodule

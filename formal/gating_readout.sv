// Gating rule of the partition rast_readout with the readout gate tied open.
module gating_readout
  import rast_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset_n,
  input  logic                             rd_req,
  input  logic [11:0]                      rd_addr,
  input  logic [3:0]                       read_bypass,
  input  logic [3:0][RASTER_DATA_BITS-1:0] read_data,
  input  logic [3:0][RASTER_DATA_BITS-1:0] bypass_data
);

  logic                        busy;
  logic                        rd_valid;
  logic [RASTER_DATA_BITS-1:0] rd_data;
  logic [3:0]                  read_select;
  logic [RASTER_ADDR_BITS-1:0] read_address;

  rast_readout u_dut (
    .clock        (clock),
    .gated_clock  (clock),
    .reset_n      (reset_n),
    .busy         (busy),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .read_select  (read_select),
    .read_address (read_address),
    .read_bypass  (read_bypass),
    .read_data    (read_data),
    .bypass_data  (bypass_data)
  );

  // START IN RESET
  logic started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!reset_n);
    end
  end

  // READOUT PORT
  // The top merges the four partitions by OR, so rd_data must be zero while rd_valid is low.
  always @(posedge clock) begin
    if (!rd_valid) begin
      data_zero_when_idle: assert (rd_data == '0);
    end
  end

  // HELD WHILE THE GATE IS CLOSED
  // The macro select and bypass flags follow pin_address, which moves with requests to other
  // partitions, so they are allowed to change. Their valid bits must then be low, which shows that
  // every flag read with a valid bit was loaded at an open edge.
  always @(posedge clock) begin
    if (started && $past(reset_n && !busy) && reset_n) begin
      read_valid_held: assert (u_dut.read_valid == $past(u_dut.read_valid));
      data_valid_held: assert (u_dut.data_valid == $past(u_dut.data_valid));
      flags_unused: assert (!u_dut.read_valid && !u_dut.data_valid);
    end
  end

endmodule

// Readout port, which reads one raster word on port A ahead of all other traffic.
module rast_readout
  import rast_pkg::*;
(
  input  logic                              clock,
  input  logic                              gated_clock,  // readout gate output
  input  logic                              reset_n,
  output logic                              busy,         // enable term for the readout gate
  input  logic                              rd_req,
  input  logic [11:0]                       rd_addr,
  output logic                              rd_valid,
  output logic [RASTER_DATA_BITS-1:0]       rd_data,
  output logic [3:0]                        read_select,
  output logic [RASTER_ADDR_BITS-1:0]       read_address,
  input  logic [3:0]                        read_bypass,
  input  logic [3:0][RASTER_DATA_BITS-1:0] read_data,
  input  logic [3:0][RASTER_DATA_BITS-1:0] bypass_data
);

  logic                        pin_request;
  logic [11:0]                 pin_address;
  logic                        read_valid;
  logic [1:0]                  read_macro;
  logic                        read_bypassed;
  logic                        data_valid;
  logic [1:0]                  data_macro;
  logic                        data_bypassed;
  logic [RASTER_DATA_BITS-1:0] data_word;

  // PIN REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pin_request <= 1'b0;
      pin_address <= '0;
    end else begin
      pin_request <= rd_req;
      pin_address <= rd_addr;
    end
  end

  // READOUT GATE ENABLE
  // The pin registers at both ends stay on the free clock, and the input one opens the gate for
  // the read. The macro select and bypass flags follow the shared address, which moves with
  // requests to other partitions, so they go stale while the gate is closed. They are only read
  // with their valid bit.
  assign busy = pin_request | read_valid | data_valid;

  // PORT A REQUEST
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    assign read_select[macro] = pin_request & (pin_address[7:6] == 2'(macro));
  end

  assign read_address = {pin_address[11:8], pin_address[5:0]};

  // DATA SELECT
  // A write to the read word at the read edge is not in the macro's data, so its value is taken
  // from the engine's write history two edges later.
  assign data_word = data_bypassed ? bypass_data[data_macro] : read_data[data_macro];

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_macro <= '0;
      read_bypassed <= 1'b0;
      data_valid <= 1'b0;
      data_macro <= '0;
      data_bypassed <= 1'b0;
    end else begin
      read_valid <= pin_request;
      read_macro <= pin_address[7:6];
      read_bypassed <= read_bypass[pin_address[7:6]];
      data_valid <= read_valid;
      data_macro <= read_macro;
      data_bypassed <= read_bypassed;
    end
  end

  // OUTPUT PIN REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_valid <= data_valid;
      rd_data <= data_valid ? data_word : '0;
    end
  end

endmodule

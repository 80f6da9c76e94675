// Gating rule of rast_display_readout with its readout gate tied open.
module gating_display_readout (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             core_ready,
  input  logic             disp_req,
  input  logic [13:0]      disp_addr,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][31:0] rd_data
);

  logic        disp_ready;
  logic        disp_valid;
  logic [31:0] disp_data;
  logic [3:0]  rd_req;
  logic [11:0] rd_addr;
  logic        busy;

  rast_display_readout u_dut (
    .clock      (clock),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .core_ready (core_ready),
    .disp_req   (disp_req),
    .disp_addr  (disp_addr),
    .disp_ready (disp_ready),
    .disp_valid (disp_valid),
    .disp_data  (disp_data),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

  assign busy = u_dut.readout_enable & reset_n;

  // START IN RESET
  logic started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!reset_n);
    end
  end

  // PARTITION READOUT PORTS
  // A partition drives rd_data to zero while rd_valid is low. The readout proof of the partition
  // asserts the same rule.
  always @(posedge clock) begin
    for (int part = 0; part < 4; part++) begin
      if (!rd_valid[part]) begin
        assume (rd_data[part] == 32'd0);
      end
    end
  end

  // HELD WHILE THE GATE IS CLOSED
  always @(posedge clock) begin
    if (started && $past(reset_n && !busy) && reset_n) begin
      request_held: assert ({rd_req, rd_addr} == $past({rd_req, rd_addr}));
      south_held: assert ({u_dut.south_valid, u_dut.south_data} == $past({u_dut.south_valid, u_dut.south_data}));
      north_held: assert ({u_dut.north_valid, u_dut.north_data} == $past({u_dut.north_valid, u_dut.north_data}));
      output_held: assert ({disp_valid, disp_data} == $past({disp_valid, disp_data}));
    end
  end

endmodule

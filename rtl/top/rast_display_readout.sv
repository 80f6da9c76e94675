// Display readout from the east edge through the array centre and back.
module rast_display_readout (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             core_ready,
  input  logic             disp_req,
  input  logic [13:0]      disp_addr,
  output logic             disp_ready,
  output logic             disp_valid,
  output logic [31:0]      disp_data,

  output logic [3:0]       rd_req,
  output logic [11:0]      rd_addr,  // shared by the four partitions
  input  logic [3:0]       rd_valid,
  input  logic [3:0][31:0] rd_data
);

  logic        readout_clock;
  logic        readout_enable;
  logic        ready_centre;
  logic        request_east;
  logic [13:0] address_east;
  logic        south_valid;
  logic [31:0] south_data;
  logic        north_valid;
  logic [31:0] north_data;

  // READY
  // Placed at the array centre, on the way from the sequencer to the east edge.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready_centre <= 1'b0;
    end else begin
      ready_centre <= core_ready;
    end
  end

  // Placed at the east edge.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= ready_centre;
    end
  end

  // REQUEST, EAST EDGE (edge n)
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_east <= 1'b0;
    end else begin
      request_east <= disp_req & disp_ready;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      address_east <= 14'd0;
    end else if (disp_req && disp_ready) begin
      address_east <= disp_addr;
    end
  end

  // READOUT GATE
  // Ready and the east input registers stay on the free clock. Every stage after them is behind
  // the gate, which is open while a request or a word is in one of them.
  assign readout_enable = ~reset_n
                        | request_east
                        | (|rd_req)
                        | (|rd_valid)
                        | south_valid
                        | north_valid
                        | disp_valid;

  rast_clock_gate u_readout_gate (
    .clock       (clock),
    .enable      (readout_enable),
    .test_enable (scan_en),
    .gated_clock (readout_clock)
  );

  // REQUEST, CENTRE (edge n+1)
  // Partition L[1:0] gets the request. The partition pin register takes it at n+2 and loads
  // rd_valid and rd_data at n+5.
  always_ff @(posedge readout_clock or negedge reset_n) begin
    if (!reset_n) begin
      rd_req <= 4'b0000;
      rd_addr <= 12'd0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        rd_req[part] <= request_east & (address_east[7:6] == 2'(part));
      end
      rd_addr <= {address_east[13:8], address_east[5:0]};
    end
  end

  // MERGE, CENTRE (edge n+6)
  // A partition without data drives 0, so each pair is merged by OR. The south pair (0 and 1) and
  // the north pair (2 and 3) face each other across the vertical channel, where their merge is
  // placed on its own side of the centre.
  always_ff @(posedge readout_clock or negedge reset_n) begin
    if (!reset_n) begin
      south_valid <= 1'b0;
      south_data <= 32'd0;
    end else begin
      south_valid <= rd_valid[0] | rd_valid[1];
      south_data <= rd_data[0] | rd_data[1];
    end
  end

  always_ff @(posedge readout_clock or negedge reset_n) begin
    if (!reset_n) begin
      north_valid <= 1'b0;
      north_data <= 32'd0;
    end else begin
      north_valid <= rd_valid[2] | rd_valid[3];
      north_data <= rd_data[2] | rd_data[3];
    end
  end

  // OUTPUT, EAST EDGE (edge n+7)
  always_ff @(posedge readout_clock or negedge reset_n) begin
    if (!reset_n) begin
      disp_valid <= 1'b0;
      disp_data <= 32'd0;
    end else begin
      disp_valid <= south_valid | north_valid;
      disp_data <= south_data | north_data;
    end
  end

endmodule

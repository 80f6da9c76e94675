// Two-port SRAM without storage, whose port A returns a free word on every read.
module rast_sram_1024x32 (
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data
);

  logic [31:0] stored_word;  // cut to a free value in the proof script

  // A_DOUT holds while A_MEN is low
  always_ff @(posedge read_clock) begin
    if (read_enable) begin
      read_data <= stored_word;
    end
  end

endmodule

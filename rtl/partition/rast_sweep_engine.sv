// Sweep engine that walks every word of the four macros once for a decay or a clear.
module rast_sweep_engine
  import rast_pkg::*;
(
  input  logic                              clock,
  input  logic                              gated_clock,
  input  logic                              reset_n,
  input  logic                              sweep_start,
  input  logic                              sweep_clear,
  input  logic [2:0]                        cfg_decay_shift,
  output logic                              sweep_busy,
  output logic                              start_pending,
  input  logic [3:0]                        step_grant,
  input  logic [3:0]                        step_in_flight,
  output logic [3:0]                        step_valid,
  output logic [3:0][RASTER_ADDR_BITS-1:0] step_address,
  output logic                              clear_mode,
  output logic [2:0]                        decay_shift
);

  localparam logic [RASTER_ADDR_BITS-1:0] LAST_WORD = '1;

  logic       pin_clear;
  logic [2:0] pin_shift;
  logic       accept;

  // PIN REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
      pin_clear <= 1'b0;
      pin_shift <= '0;
    end else begin
      start_pending <= sweep_start;
      pin_clear <= sweep_clear;
      pin_shift <= cfg_decay_shift;
    end
  end

  // SWEEP CONTROL
  // A start that arrives while busy is dropped. Busy is set by reset, so the top sends nothing until it has fallen.
  // Busy holds until the last step has left the modify stage, so it falls at the edge that performs the last write.
  assign accept = start_pending & !sweep_busy;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_busy <= 1'b1;
      clear_mode <= 1'b0;
      decay_shift <= 3'd1;
      step_valid <= '0;
      step_address <= '0;
    end else begin
      sweep_busy <= accept | (|step_valid) | (|step_in_flight);
      if (accept) begin
        clear_mode <= pin_clear;
        decay_shift <= (pin_shift == 3'd0) ? 3'd1 : pin_shift;
      end
      for (int macro = 0; macro < 4; macro++) begin
        if (accept) begin
          step_valid[macro] <= 1'b1;
          step_address[macro] <= '0;
        end else if (step_grant[macro]) begin
          step_valid[macro] <= (step_address[macro] != LAST_WORD);
          step_address[macro] <= step_address[macro] + 1'b1;
        end
      end
    end
  end

endmodule

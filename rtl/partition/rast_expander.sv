// Expander that finds the one level of a chunk in each macro of the partition and holds it as a hit.
module rast_expander
  import rast_pkg::*;
(
  input  logic                              clock,
  input  logic                              reset_n,
  input  logic [1:0]                        part_index,
  input  logic                              chunk_valid,
  input  logic [7:0]                        chunk_column,
  input  logic [7:0]                        chunk_low,
  input  logic [3:0]                        chunk_length,
  output logic                              chunk_pop,
  input  logic [3:0]                        buffer_full,
  output logic [3:0]                        hit_valid,
  output logic [3:0][RASTER_ADDR_BITS-1:0] hit_address,
  output logic [1:0]                        hit_lane,
  output logic                              holding
);

  logic [3:0]      held_valid;
  logic [3:0][3:0] held_upper;  // level bits 7:4 of each hit
  logic [7:0]      held_column;
  logic [3:0]      found;
  logic [3:0][3:0] found_upper;
  logic            stall;

  // LEVEL SEARCH
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic [3:0] target;
    logic [4:0] offset;

    assign target = {2'(macro), part_index};
    assign offset = {1'b0, target} - {1'b0, chunk_low[3:0]};
    assign found[macro] = (offset[3:0] <= chunk_length);
    // A borrow puts the level in the next group of sixteen.
    assign found_upper[macro] = chunk_low[7:4] + {3'd0, offset[4]};
    assign hit_address[macro] = {held_upper[macro], held_column[7:2]};
  end

  // HIT REGISTER
  // A chunk waits here while any macro it hits has a full buffer, and it is then delivered to all four at once.
  assign stall = |(held_valid & buffer_full);
  assign chunk_pop = chunk_valid & !stall;
  assign hit_valid = held_valid & {4{!stall}};
  assign hit_lane = held_column[1:0];
  assign holding = |held_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_valid <= '0;
      held_upper <= '0;
      held_column <= '0;
    end else begin
      if (!stall) begin
        held_valid <= found & {4{chunk_valid}};
      end
      if (chunk_pop) begin
        held_upper <= found_upper;
        held_column <= chunk_column;
      end
    end
  end

endmodule

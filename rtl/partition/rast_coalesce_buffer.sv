// Coalescing buffer of one macro, which merges hits on one word before its read-modify-write.
module rast_coalesce_buffer
  import rast_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        hit_valid,
  input  logic [RASTER_ADDR_BITS-1:0] hit_address,
  input  logic [1:0]                  hit_lane,
  input  logic                        issue_ready,
  output logic                        pending,
  output logic                        full,
  output logic                        issue,
  output logic [RASTER_ADDR_BITS-1:0] issue_address,
  output logic [RASTER_DATA_BITS-1:0] issue_counts
);

  // ENTRIES
  // Entries are allocated at the tail and issued from the head. The valid ones are therefore contiguous,
  // and full and empty follow from the valid bits alone.
  logic [COALESCE_DEPTH-1:0]   entry_valid;
  logic [RASTER_ADDR_BITS-1:0] entry_address [COALESCE_DEPTH];
  logic [RASTER_DATA_BITS-1:0] entry_counts [COALESCE_DEPTH];
  logic [COALESCE_DEPTH-1:0]   head;  // oldest entry, one-hot
  logic [COALESCE_DEPTH-1:0]   tail;  // next free entry, one-hot

  logic [COALESCE_DEPTH-1:0]           match;
  logic [3:0][7:0]                     hit_counts;     // one hit in its own lane
  logic [COALESCE_DEPTH-1:0][3:0][7:0] merged_counts;  // each entry with the hit added
  logic                                allocate;

  assign pending = |entry_valid;
  assign full = &entry_valid;
  assign issue = pending & issue_ready;

  // MATCH
  // The entry that leaves for the RMW engine at this edge is left out, so a hit on its word takes a new
  // entry and the engine's forwarding joins the two.
  always_comb begin
    for (int index = 0; index < COALESCE_DEPTH; index++) begin
      match[index] = entry_valid[index] & (entry_address[index] == hit_address) & !(issue & head[index]);
    end
  end

  assign allocate = hit_valid & !(|match);

  // LANE MERGE
  // Lanes are written through constant slices only. Yosys writes a variable part-select on the left
  // side as a shift by a negative amount, which Verilator evaluates as no shift at all.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign hit_counts[lane] = 8'(hit_lane == 2'(lane));
  end

  for (genvar index = 0; index < COALESCE_DEPTH; index++) begin : g_entry
    logic [3:0][7:0] counts;
    logic [7:0]      lane_count;
    logic [7:0]      lane_increment;

    assign counts = entry_counts[index];
    assign lane_count = counts[hit_lane];
    assign lane_increment = (lane_count == 8'hff) ? 8'hff : lane_count + 8'd1;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign merged_counts[index][lane] = (hit_lane == 2'(lane)) ? lane_increment : counts[lane];
    end
  end

  // ISSUE SELECT
  always_comb begin
    issue_address = '0;
    issue_counts = '0;
    for (int index = 0; index < COALESCE_DEPTH; index++) begin
      issue_address = issue_address | (entry_address[index] & {RASTER_ADDR_BITS{head[index]}});
      issue_counts = issue_counts | (entry_counts[index] & {RASTER_DATA_BITS{head[index]}});
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
      head <= COALESCE_DEPTH'(1);
      tail <= COALESCE_DEPTH'(1);
      for (int index = 0; index < COALESCE_DEPTH; index++) begin
        entry_address[index] <= '0;
        entry_counts[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COALESCE_DEPTH; index++) begin
        if (allocate && tail[index]) begin
          entry_valid[index] <= 1'b1;
          entry_address[index] <= hit_address;
          entry_counts[index] <= hit_counts;
        end else if (hit_valid && match[index]) begin
          entry_counts[index] <= merged_counts[index];
        end else if (issue && head[index]) begin
          entry_valid[index] <= 1'b0;
        end
      end
      if (allocate) begin
        tail <= {tail[COALESCE_DEPTH-2:0], tail[COALESCE_DEPTH-1]};
      end
      if (issue) begin
        head <= {head[COALESCE_DEPTH-2:0], head[COALESCE_DEPTH-1]};
      end
    end
  end

  hit_into_full_buffer: assert property (@(posedge clock) disable iff (!reset_n) !(hit_valid && full));
  single_match: assert property (@(posedge clock) disable iff (!reset_n) (match & (match - 1'b1)) == '0);

endmodule

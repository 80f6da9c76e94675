// Read-modify-write engine of one raster macro, shared by hits, the sweep and readout.
module rast_rmw_engine
  import rast_pkg::*;
(
  input  logic                        read_clock,   // readout gate output
  input  logic                        gated_clock,  // update gate output
  input  logic                        reset_n,
  input  logic                        read_select,
  input  logic [RASTER_ADDR_BITS-1:0] read_address,
  output logic [RASTER_DATA_BITS-1:0] read_data,
  output logic                        read_bypass,
  output logic [RASTER_DATA_BITS-1:0] bypass_data,
  input  logic                        entry_issue,
  input  logic [RASTER_ADDR_BITS-1:0] entry_address,
  input  logic [RASTER_DATA_BITS-1:0] entry_counts,
  output logic                        issue_ready,
  input  logic                        sweep_valid,
  input  logic [RASTER_ADDR_BITS-1:0] sweep_address,
  input  logic                        sweep_clear,
  input  logic [2:0]                  sweep_shift,
  output logic                        sweep_grant,
  output logic                        sweep_in_flight,
  output logic                        busy
);

  localparam logic [1:0] SWEEP_WAIT_LIMIT = 2'd3;

  // REQUEST
  logic                        request_valid;
  logic [RASTER_ADDR_BITS-1:0] request_address;
  logic [RASTER_DATA_BITS-1:0] request_counts;
  logic [1:0]                  sweep_wait;  // RMWs that passed a waiting sweep step
  logic                        sweep_first;
  logic                        request_grant;

  // PORT A
  logic                        port_a_enable;
  logic [RASTER_ADDR_BITS-1:0] update_address;
  logic [RASTER_ADDR_BITS-1:0] port_a_address;
  logic [RASTER_DATA_BITS-1:0] macro_read_data;

  // READ STAGE
  logic                        read_stage_valid;
  logic                        read_stage_sweep;
  logic [RASTER_ADDR_BITS-1:0] read_stage_address;
  logic [RASTER_DATA_BITS-1:0] read_stage_counts;

  // MODIFY STAGE
  logic                        modify_valid;
  logic                        modify_sweep;
  logic [RASTER_ADDR_BITS-1:0] modify_address;
  logic [RASTER_DATA_BITS-1:0] modify_counts;
  logic                        forward_write;  // previous RMW, now on port B
  logic                        forward_last;   // RMW two before, written at the last edge
  logic                        forward_prior;  // RMW three before, written at the read edge
  logic [RASTER_DATA_BITS-1:0] modify_base;
  logic [RASTER_DATA_BITS-1:0] modify_result;
  logic [7:0]                  decay_mask;

  // WRITE STAGE AND HISTORY
  logic                        write_valid;
  logic [RASTER_ADDR_BITS-1:0] write_address;
  logic [RASTER_DATA_BITS-1:0] write_data;
  logic                        last_write_valid;
  logic [RASTER_ADDR_BITS-1:0] last_write_address;
  logic [RASTER_DATA_BITS-1:0] last_write_data;
  logic [RASTER_DATA_BITS-1:0] prior_write_data;

  // PORT A ARBITRATION
  // Readout always wins. A sweep step waits behind at most three RMWs, so under full hit traffic the
  // sweep still gets one read in four and a macro finishes its 1024 steps within 4096 cycles plus
  // one cycle for each readout of that macro.
  assign sweep_first = sweep_valid & (!request_valid | (sweep_wait == SWEEP_WAIT_LIMIT));
  assign sweep_grant = sweep_first & !read_select;
  assign request_grant = request_valid & !sweep_first & !read_select;
  assign issue_ready = !request_valid | request_grant;

  assign port_a_enable = read_select | request_valid | sweep_valid;
  assign update_address = sweep_first ? sweep_address : request_address;
  assign port_a_address = read_select ? read_address : update_address;

  // MACRO
  rast_sram_1024x32 u_sram (
    .read_clock    (read_clock),
    .read_enable   (port_a_enable),
    .read_address  (port_a_address),
    .read_data     (macro_read_data),
    .write_clock   (gated_clock),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // READ DATA REGISTER
  // The macro's clock-to-output leaves no time for logic, so this register takes A_DOUT directly.
  // It runs on the readout gate, which is open for a readout and whenever the update gate is open.
  always_ff @(posedge read_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

  // MODIFY
  always_comb begin
    if (forward_write) begin
      modify_base = write_data;
    end else if (forward_last) begin
      modify_base = last_write_data;
    end else if (forward_prior) begin
      modify_base = prior_write_data;
    end else begin
      modify_base = read_data;
    end
  end

  assign decay_mask = ~(8'hff << sweep_shift);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0] base;
    logic [7:0] count;
    logic [8:0] sum;
    logic [7:0] added;
    logic       remainder;
    logic [7:0] decayed;

    assign base = modify_base[8*lane +: 8];
    assign count = modify_counts[8*lane +: 8];
    assign sum = {1'b0, base} + {1'b0, count};
    assign added = sum[8] ? 8'hff : sum[7:0];
    // Decay subtracts v / 2^shift rounded up, so every lit pixel keeps falling until it reaches zero.
    // It is formed as v + ~(v >> shift) + !remainder to need one adder.
    assign remainder = |(base & decay_mask);
    assign decayed = base + ~(base >> sweep_shift) + {7'd0, !remainder};
    assign modify_result[8*lane +: 8] = modify_sweep ? (sweep_clear ? 8'd0 : decayed) : added;
  end

  // PIPELINE
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_address <= '0;
      request_counts <= '0;
      sweep_wait <= '0;
      read_stage_valid <= 1'b0;
      read_stage_sweep <= 1'b0;
      read_stage_address <= '0;
      read_stage_counts <= '0;
      modify_valid <= 1'b0;
      modify_sweep <= 1'b0;
      modify_address <= '0;
      modify_counts <= '0;
      forward_write <= 1'b0;
      forward_last <= 1'b0;
      forward_prior <= 1'b0;
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      last_write_valid <= 1'b0;
      last_write_address <= '0;
      last_write_data <= '0;
      prior_write_data <= '0;
    end else begin
      request_valid <= entry_issue | (request_valid & !request_grant);
      if (entry_issue) begin
        request_address <= entry_address;
        request_counts <= entry_counts;
      end

      if (sweep_grant) begin
        sweep_wait <= '0;
      end else if (sweep_valid && request_grant) begin
        sweep_wait <= sweep_wait + 2'd1;
      end

      read_stage_valid <= request_grant | sweep_grant;
      read_stage_sweep <= sweep_grant;
      read_stage_address <= update_address;
      read_stage_counts <= request_counts;

      // Forwarding is decided here, one stage early, against the stages that will hold the newer data.
      modify_valid <= read_stage_valid;
      modify_sweep <= read_stage_sweep;
      modify_address <= read_stage_address;
      modify_counts <= read_stage_counts;
      forward_write <= modify_valid & (modify_address == read_stage_address);
      forward_last <= write_valid & (write_address == read_stage_address);
      forward_prior <= last_write_valid & (last_write_address == read_stage_address);

      write_valid <= modify_valid;
      write_address <= modify_address;
      write_data <= modify_result;
      last_write_valid <= write_valid;
      last_write_address <= write_address;
      last_write_data <= write_data;
      prior_write_data <= last_write_data;
    end
  end

  // READOUT BYPASS
  assign read_bypass = write_valid & (write_address == read_address);
  assign bypass_data = prior_write_data;

  // STATUS
  assign sweep_in_flight = (read_stage_valid & read_stage_sweep) | (modify_valid & modify_sweep);
  assign busy = request_valid | read_stage_valid | modify_valid | write_valid | last_write_valid;

endmodule

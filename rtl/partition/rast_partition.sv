// Raster partition holding a quarter of the levels in four macros.
module rast_partition
  import rast_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic [1:0]                  part_index,
  input  logic                        span_valid,
  input  logic [7:0]                  span_column,
  input  logic [7:0]                  span_low,
  input  logic [7:0]                  span_high,
  output logic                        span_almost_full,
  input  logic                        sweep_start,
  input  logic                        sweep_clear,
  input  logic [2:0]                  cfg_decay_shift,
  output logic                        sweep_busy,
  input  logic                        rd_req,
  input  logic [11:0]                 rd_addr,
  output logic                        rd_valid,
  output logic [31:0]                 rd_data,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out
);

  // CLOCKS AND RESET
  logic reset_n;
  logic update_clock;
  logic update_enable;
  logic sweep_clock;
  logic sweep_enable;
  logic readout_clock;
  logic readout_enable;

  // SPAN BUFFER AND EXPANDER
  logic       span_pin_valid;
  logic       span_pending;
  logic       chunk_pop;
  logic [7:0] chunk_column;
  logic [7:0] chunk_low;
  logic [3:0] chunk_length;
  logic       expander_holding;

  // HITS AND COALESCING
  logic [3:0]                        hit_valid;
  logic [3:0][RASTER_ADDR_BITS-1:0] hit_address;
  logic [1:0]                        hit_lane;
  logic [3:0]                        buffer_full;
  logic [3:0]                        buffer_pending;
  logic [3:0]                        entry_issue;
  logic [3:0][RASTER_ADDR_BITS-1:0] entry_address;
  logic [3:0][RASTER_DATA_BITS-1:0] entry_counts;
  logic [3:0]                        issue_ready;

  // SWEEP
  logic                              sweep_start_pending;
  logic [3:0]                        step_valid;
  logic [3:0][RASTER_ADDR_BITS-1:0] step_address;
  logic [3:0]                        step_grant;
  logic [3:0]                        step_in_flight;
  logic                              clear_mode;
  logic [2:0]                        decay_shift;

  // READOUT AND ENGINES
  logic [3:0]                        read_select;
  logic [RASTER_ADDR_BITS-1:0]       read_address;
  logic [3:0]                        read_bypass;
  logic [3:0][RASTER_DATA_BITS-1:0] read_data;
  logic [3:0][RASTER_DATA_BITS-1:0] bypass_data;
  logic [3:0]                        engine_busy;
  logic                              readout_busy;

  // Scan chains are stitched by the flow, which also connects scan_in.
  assign scan_out = '0;

  rast_reset_sync u_reset_sync (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  // CLOCK GATES
  // The update gate must stay open up to the edge that clears the last write history entry, so the
  // macro's write enable is never left high and readout bypass data has moved into place.
  // The readout gate clocks port A and the read data registers, which RMWs and sweep steps use
  // too, so it also opens whenever the update gate does.
  // Every gate is also open while the partition is in reset, so every gated flip-flop sees a
  // clock edge during reset and takes its reset value in simulation as in silicon.
  assign update_enable = ~reset_n
                       | span_pin_valid
                       | span_pending
                       | expander_holding
                       | (|buffer_pending)
                       | (|engine_busy)
                       | (|step_valid);
  assign sweep_enable = ~reset_n | sweep_start_pending | sweep_busy;
  assign readout_enable = ~reset_n | readout_busy | update_enable;

  rast_clock_gate u_update_gate (
    .clock       (clk_core),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clock (update_clock)
  );

  rast_clock_gate u_sweep_gate (
    .clock       (clk_core),
    .enable      (sweep_enable),
    .test_enable (scan_en),
    .gated_clock (sweep_clock)
  );

  rast_clock_gate u_readout_gate (
    .clock       (clk_core),
    .enable      (readout_enable),
    .test_enable (scan_en),
    .gated_clock (readout_clock)
  );

  // SPANS
  rast_span_buffer u_span_buffer (
    .clock            (clk_core),
    .gated_clock      (update_clock),
    .reset_n          (reset_n),
    .span_valid       (span_valid),
    .span_column      (span_column),
    .span_low         (span_low),
    .span_high        (span_high),
    .span_almost_full (span_almost_full),
    .pin_valid        (span_pin_valid),
    .pending          (span_pending),
    .pop              (chunk_pop),
    .head_column      (chunk_column),
    .head_low         (chunk_low),
    .head_length      (chunk_length)
  );

  rast_expander u_expander (
    .clock        (update_clock),
    .reset_n      (reset_n),
    .part_index   (part_index),
    .chunk_valid  (span_pending),
    .chunk_column (chunk_column),
    .chunk_low    (chunk_low),
    .chunk_length (chunk_length),
    .chunk_pop    (chunk_pop),
    .buffer_full  (buffer_full),
    .hit_valid    (hit_valid),
    .hit_address  (hit_address),
    .hit_lane     (hit_lane),
    .holding      (expander_holding)
  );

  // SWEEP
  rast_sweep_engine u_sweep_engine (
    .clock           (clk_core),
    .gated_clock     (sweep_clock),
    .reset_n         (reset_n),
    .sweep_start     (sweep_start),
    .sweep_clear     (sweep_clear),
    .cfg_decay_shift (cfg_decay_shift),
    .sweep_busy      (sweep_busy),
    .start_pending   (sweep_start_pending),
    .step_grant      (step_grant),
    .step_in_flight  (step_in_flight),
    .step_valid      (step_valid),
    .step_address    (step_address),
    .clear_mode      (clear_mode),
    .decay_shift     (decay_shift)
  );

  // READOUT
  rast_readout u_readout (
    .clock        (clk_core),
    .gated_clock  (readout_clock),
    .reset_n      (reset_n),
    .busy         (readout_busy),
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

  // MACROS
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    rast_coalesce_buffer u_coalesce_buffer (
      .clock         (update_clock),
      .reset_n       (reset_n),
      .hit_valid     (hit_valid[macro]),
      .hit_address   (hit_address[macro]),
      .hit_lane      (hit_lane),
      .issue_ready   (issue_ready[macro]),
      .pending       (buffer_pending[macro]),
      .full          (buffer_full[macro]),
      .issue         (entry_issue[macro]),
      .issue_address (entry_address[macro]),
      .issue_counts  (entry_counts[macro])
    );

    rast_rmw_engine u_rmw_engine (
      .read_clock      (readout_clock),
      .gated_clock     (update_clock),
      .reset_n         (reset_n),
      .read_select     (read_select[macro]),
      .read_address    (read_address),
      .read_data       (read_data[macro]),
      .read_bypass     (read_bypass[macro]),
      .bypass_data     (bypass_data[macro]),
      .entry_issue     (entry_issue[macro]),
      .entry_address   (entry_address[macro]),
      .entry_counts    (entry_counts[macro]),
      .issue_ready     (issue_ready[macro]),
      .sweep_valid     (step_valid[macro]),
      .sweep_address   (step_address[macro]),
      .sweep_clear     (clear_mode),
      .sweep_shift     (decay_shift),
      .sweep_grant     (step_grant[macro]),
      .sweep_in_flight (step_in_flight[macro]),
      .busy            (engine_busy[macro])
    );
  end

endmodule

// Gate enables of rast_partition against the terms that the engine and readout proofs open their gates with.
module gating_partition_enables
  import rast_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [1:0] part_index,
  input  logic       span_valid,
  input  logic [7:0] span_column,
  input  logic [7:0] span_low,
  input  logic [7:0] span_high,
  input  logic       sweep_start,
  input  logic       sweep_clear,
  input  logic [2:0] cfg_decay_shift,
  input  logic       rd_req,
  input  logic [11:0] rd_addr
);

  logic                        span_almost_full;
  logic                        sweep_busy;
  logic                        rd_valid;
  logic [31:0]                 rd_data;
  logic [PARTITION_CHAINS-1:0] scan_out;
  logic                        reset_n;

  rast_partition u_dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .part_index       (part_index),
    .span_valid       (span_valid),
    .span_column      (span_column),
    .span_low         (span_low),
    .span_high        (span_high),
    .span_almost_full (span_almost_full),
    .sweep_start      (sweep_start),
    .sweep_clear      (sweep_clear),
    .cfg_decay_shift  (cfg_decay_shift),
    .sweep_busy       (sweep_busy),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  assign reset_n = u_dut.reset_n;

  // START IN RESET
  logic started = 1'b0;

  always @(posedge clk_core) begin
    started <= 1'b1;
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  // ENGINE TERMS
  // The engine proof opens the update gate only for its own busy, an issue or a sweep step, and
  // the readout gate also for a read select now or at the last edge.
  logic [3:0] update_terms;
  logic [3:0] read_terms;

  for (genvar macro = 0; macro < 4; macro++) begin : g_engine
    assign update_terms[macro] = u_dut.engine_busy[macro] | u_dut.entry_issue[macro] | u_dut.step_valid[macro];
    assign read_terms[macro] = update_terms[macro] | u_dut.read_select[macro];
  end

  always @(posedge clk_core) begin
    if (reset_n) begin
      update_terms_covered: assert (!(|update_terms) || u_dut.update_enable);
      read_terms_covered: assert (!(|read_terms) || u_dut.readout_enable);
      readout_busy_covered: assert (!u_dut.readout_busy || u_dut.readout_enable);
    end
    if (started && $past(reset_n && |u_dut.read_select) && reset_n) begin
      last_read_select_covered: assert (u_dut.readout_enable);
    end
  end

endmodule

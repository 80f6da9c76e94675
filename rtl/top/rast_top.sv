// Saaremaa-RAST top level with four raster partitions.
module rast_top (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_vid,
  input  logic        rst_vid_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  input  logic        vid_valid,
  input  logic [9:0]  vid_y,
  input  logic [9:0]  vid_c,
  input  logic        vid_line_start,
  input  logic        vid_field_start,
  input  logic        vid_field,

  input  logic        disp_req,
  input  logic [13:0] disp_addr,
  output logic        disp_ready,
  output logic        disp_valid,
  output logic [31:0] disp_data,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,        // chains 8 to 11 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // CROSSING WORDS
  localparam int CORE_CONFIG_BITS = 89;
  localparam int VID_CONFIG_BITS = 3;
  localparam int CORE_COUNTER_BITS = 118;

  localparam logic [CORE_CONFIG_BITS-1:0] CORE_CONFIG_RESET = {
    1'b0,          // clear_counters
    1'b0,          // clear_raster
    24'd3_500_000, // timer_period
    12'd290,       // cr_gain
    12'd290,       // cb_gain
    12'd298,       // y_gain
    10'd64,        // y_offset
    12'd546,       // h_scale
    3'd3,          // decay_shift
    1'b0,          // timer_enable
    1'b0           // decay_enable
  };

  // RESETS
  logic core_reset_n;
  logic vid_reset_n;
  logic fab_reset_n;

  // CLOCK GATES
  logic fabric_clock;
  logic fabric_gate_enable;
  logic video_clock;
  logic video_gate_enable;
  logic crossing_clock;
  logic crossing_gate_enable;

  // FABRIC DOMAIN
  logic        fab_enable;
  logic        fab_mode;
  logic        fab_decay_enable;
  logic        fab_timer_enable;
  logic [2:0]  fab_decay_shift;
  logic [11:0] fab_h_scale;
  logic [9:0]  fab_y_offset;
  logic [11:0] fab_y_gain;
  logic [11:0] fab_cb_gain;
  logic [11:0] fab_cr_gain;
  logic [23:0] fab_timer_period;
  logic        fab_core_clear_raster;
  logic        fab_core_clear_counters;
  logic        fab_vid_clear_counters;
  logic        fab_core_taken;
  logic        fab_core_alive;
  logic        fab_vid_taken;
  logic        fab_vid_alive;
  logic [31:0] fab_overflow_count;
  logic [31:0] fab_chunk_count;
  logic [31:0] fab_wait_cycles;
  logic [31:0] fab_stall_cycles;
  logic [10:0] fab_fifo_level;
  logic [10:0] fab_fifo_high_water;
  logic        fab_command_pending_core;
  logic        fab_command_pending_vid;
  logic        fab_ahb_busy;
  logic        config_core_source_busy;
  logic        config_vid_source_busy;
  logic        counters_core_destination_busy;
  logic        counters_vid_destination_busy;

  // CORE DOMAIN
  logic [CORE_CONFIG_BITS-1:0]  core_config;
  logic                         core_config_update;
  logic                         core_clear_counters_flag;
  logic                         core_clear_raster_flag;
  logic                         core_clear_counters;
  logic                         core_clear_raster;
  logic [23:0]                  core_timer_period;
  logic [11:0]                  core_cr_gain;
  logic [11:0]                  core_cb_gain;
  logic [11:0]                  core_y_gain;
  logic [9:0]                   core_y_offset;
  logic [11:0]                  core_h_scale;
  logic [2:0]                   core_decay_shift;
  logic                         core_timer_enable;
  logic                         core_decay_enable;
  logic [CORE_COUNTER_BITS-1:0] core_counters;
  logic [31:0]                  core_chunk_count;
  logic [31:0]                  core_wait_cycles;
  logic [31:0]                  core_stall_cycles;
  logic [10:0]                  core_fifo_level;
  logic [10:0]                  core_fifo_high_water;
  logic                         core_frame_start;
  logic                         core_stream_idle;
  logic                         core_stream_idle_status;
  logic                         core_chunk_issued;
  logic                         core_chunk_waiting;
  logic                         core_chunk_stalled;
  logic                         core_sweep_active;
  logic                         core_ready;
  logic                         core_span_hold;
  logic                         core_span_stop;
  logic                         stream_span_valid;
  logic [7:0]                   stream_span_column;
  logic [7:0]                   stream_span_low;
  logic [7:0]                   stream_span_high;
  logic                         config_core_destination_busy;
  logic                         counters_core_source_busy;

  // VIDEO DOMAIN
  logic [VID_CONFIG_BITS-1:0] vid_config;
  logic                       vid_config_update;
  logic                       vid_config_valid;
  logic                       vid_clear_counters;
  logic                       vid_enable;
  logic                       vid_mode;
  logic [31:0]                vid_overflow_count;
  logic                       vid_stream_busy;
  logic                       config_vid_destination_busy;
  logic                       counters_vid_source_busy;

  // PARTITION INTERFACE
  logic             part_span_valid;
  logic [7:0]       part_span_column;
  logic [7:0]       part_span_low;
  logic [7:0]       part_span_high;
  logic [3:0]       part_almost_full;
  logic             part_sweep_start;
  logic             part_sweep_clear;
  logic [2:0]       part_decay_shift;
  logic [3:0]       part_sweep_busy;
  logic [3:0]       part_rd_req;
  logic [11:0]      part_rd_addr;
  logic [3:0]       part_rd_valid;
  logic [3:0][31:0] part_rd_data;

  // RESET SYNCHRONIZERS
  // The partitions take core_reset_n and synchronize it again.
  rast_reset_sync u_reset_core (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  rast_reset_sync u_reset_vid (
    .clock       (clk_vid),
    .reset_in_n  (rst_vid_n),
    .test_mode   (test_mode),
    .reset_out_n (vid_reset_n)
  );

  rast_reset_sync u_reset_fab (
    .clock       (clk_fab),
    .reset_in_n  (rst_fab_n),
    .test_mode   (test_mode),
    .reset_out_n (fab_reset_n)
  );

  // CLOCK GATES
  // One gate a domain for the handshakes, the AHB registers and the FIFO write side. Their
  // synchronizers and alive flags stay on the free clocks, so that a change on the far side
  // opens the gate. Every enable holds its gate open while its own domain is in reset.
  assign fabric_gate_enable = ~fab_reset_n
                            | fab_ahb_busy
                            | config_core_source_busy
                            | config_vid_source_busy
                            | counters_core_destination_busy
                            | counters_vid_destination_busy;

  assign video_gate_enable = ~vid_reset_n
                           | vid_stream_busy
                           | config_vid_destination_busy
                           | counters_vid_source_busy;

  assign crossing_gate_enable = ~core_reset_n
                              | config_core_destination_busy
                              | counters_core_source_busy;

  rast_clock_gate u_fabric_gate (
    .clock       (clk_fab),
    .enable      (fabric_gate_enable),
    .test_enable (scan_en),
    .gated_clock (fabric_clock)
  );

  rast_clock_gate u_video_gate (
    .clock       (clk_vid),
    .enable      (video_gate_enable),
    .test_enable (scan_en),
    .gated_clock (video_clock)
  );

  rast_clock_gate u_crossing_gate (
    .clock       (clk_core),
    .enable      (crossing_gate_enable),
    .test_enable (scan_en),
    .gated_clock (crossing_clock)
  );

  // REGISTERS
  rast_ahb_regs u_ahb_regs (
    .clock                (clk_fab),
    .gated_clock          (fabric_clock),
    .reset_n              (fab_reset_n),
    .busy                 (fab_ahb_busy),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .ctrl_enable          (fab_enable),
    .ctrl_mode            (fab_mode),
    .ctrl_decay_enable    (fab_decay_enable),
    .ctrl_timer_enable    (fab_timer_enable),
    .ctrl_decay_shift     (fab_decay_shift),
    .h_scale              (fab_h_scale),
    .y_offset             (fab_y_offset),
    .y_gain               (fab_y_gain),
    .cb_gain              (fab_cb_gain),
    .cr_gain              (fab_cr_gain),
    .timer_period         (fab_timer_period),
    .core_clear_raster    (fab_core_clear_raster),
    .core_clear_counters  (fab_core_clear_counters),
    .core_taken           (fab_core_taken),
    .core_alive           (fab_core_alive),
    .vid_clear_counters   (fab_vid_clear_counters),
    .vid_taken            (fab_vid_taken),
    .vid_alive            (fab_vid_alive),
    .command_pending_core (fab_command_pending_core),
    .command_pending_vid  (fab_command_pending_vid),
    .overflow_count       (fab_overflow_count),
    .chunk_count          (fab_chunk_count),
    .wait_cycles          (fab_wait_cycles),
    .stall_cycles         (fab_stall_cycles),
    .fifo_level           (fab_fifo_level),
    .fifo_high_water      (fab_fifo_high_water),
    .core_sweep_active    (core_sweep_active),
    .core_stream_idle     (core_stream_idle_status),
    .core_ready           (core_ready)
  );

  // CONFIGURATION TO CORE
  // Commands ride in the configuration word and act once, when the word that carries them
  // is committed.
  rast_handshake #(
    .WIDTH       (CORE_CONFIG_BITS),
    .RESET_VALUE (CORE_CONFIG_RESET)
  ) u_config_core (
    .source_clock            (clk_fab),
    .source_gated_clock      (fabric_clock),
    .source_reset_n          (fab_reset_n),
    .source_data             ({fab_core_clear_counters, fab_core_clear_raster, fab_timer_period,
                               fab_cr_gain, fab_cb_gain, fab_y_gain, fab_y_offset, fab_h_scale,
                               fab_decay_shift, fab_timer_enable, fab_decay_enable}),
    .source_force            (fab_command_pending_core),
    .source_taken            (fab_core_taken),
    .source_peer_alive       (fab_core_alive),
    .source_busy             (config_core_source_busy),
    .destination_clock       (clk_core),
    .destination_gated_clock (crossing_clock),
    .destination_reset_n     (core_reset_n),
    .destination_data        (core_config),
    .destination_update      (core_config_update),
    /* verilator lint_off PINCONNECTEMPTY */
    .destination_valid       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .destination_busy        (config_core_destination_busy)
  );

  assign {core_clear_counters_flag, core_clear_raster_flag, core_timer_period,
          core_cr_gain, core_cb_gain, core_y_gain, core_y_offset, core_h_scale,
          core_decay_shift, core_timer_enable, core_decay_enable} = core_config;

  assign core_clear_counters = core_config_update & core_clear_counters_flag;
  assign core_clear_raster = core_config_update & core_clear_raster_flag;

  // CONFIGURATION TO VIDEO
  rast_handshake #(
    .WIDTH       (VID_CONFIG_BITS),
    .RESET_VALUE (3'b000)
  ) u_config_vid (
    .source_clock            (clk_fab),
    .source_gated_clock      (fabric_clock),
    .source_reset_n          (fab_reset_n),
    .source_data             ({fab_vid_clear_counters, fab_mode, fab_enable}),
    .source_force            (fab_command_pending_vid),
    .source_taken            (fab_vid_taken),
    .source_peer_alive       (fab_vid_alive),
    .source_busy             (config_vid_source_busy),
    .destination_clock       (clk_vid),
    .destination_gated_clock (video_clock),
    .destination_reset_n     (vid_reset_n),
    .destination_data        (vid_config),
    .destination_update      (vid_config_update),
    .destination_valid       (vid_config_valid),
    .destination_busy        (config_vid_destination_busy)
  );

  assign vid_enable = vid_config[0];
  assign vid_mode = vid_config[1];
  assign vid_clear_counters = vid_config_update & vid_config[2];

  // COUNTERS TO FABRIC
  // Counter words need neither strobe, so those outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  rast_handshake #(
    .WIDTH       (CORE_COUNTER_BITS),
    .RESET_VALUE ('0)
  ) u_counters_core (
    .source_clock            (clk_core),
    .source_gated_clock      (crossing_clock),
    .source_reset_n          (core_reset_n),
    .source_data             ({core_fifo_high_water, core_fifo_level, core_stall_cycles,
                               core_wait_cycles, core_chunk_count}),
    .source_force            (1'b0),
    .source_taken            (),
    .source_peer_alive       (),
    .source_busy             (counters_core_source_busy),
    .destination_clock       (clk_fab),
    .destination_gated_clock (fabric_clock),
    .destination_reset_n     (fab_reset_n),
    .destination_data        (core_counters),
    .destination_update      (),
    .destination_valid       (),
    .destination_busy        (counters_core_destination_busy)
  );

  assign {fab_fifo_high_water, fab_fifo_level, fab_stall_cycles, fab_wait_cycles, fab_chunk_count} = core_counters;

  rast_handshake #(
    .WIDTH       (32),
    .RESET_VALUE (32'd0)
  ) u_counters_vid (
    .source_clock            (clk_vid),
    .source_gated_clock      (video_clock),
    .source_reset_n          (vid_reset_n),
    .source_data             (vid_overflow_count),
    .source_force            (1'b0),
    .source_taken            (),
    .source_peer_alive       (),
    .source_busy             (counters_vid_source_busy),
    .destination_clock       (clk_fab),
    .destination_gated_clock (fabric_clock),
    .destination_reset_n     (fab_reset_n),
    .destination_data        (fab_overflow_count),
    .destination_update      (),
    .destination_valid       (),
    .destination_busy        (counters_vid_destination_busy)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // STREAM
  rast_stream u_stream (
    .clk_vid             (clk_vid),
    .vid_gated_clock     (video_clock),
    .vid_reset_n         (vid_reset_n),
    .vid_busy            (vid_stream_busy),
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .vid_valid           (vid_valid),
    .vid_y               (vid_y),
    .vid_c               (vid_c),
    .vid_line_start      (vid_line_start),
    .vid_field_start     (vid_field_start),
    .vid_field           (vid_field),
    .vid_enable          (vid_enable),
    .vid_mode            (vid_mode),
    .vid_config_valid    (vid_config_valid),
    .vid_clear_counters  (vid_clear_counters),
    .vid_overflow_count  (vid_overflow_count),
    .h_scale             (core_h_scale),
    .y_offset            (core_y_offset),
    .y_gain              (core_y_gain),
    .cb_gain             (core_cb_gain),
    .cr_gain             (core_cr_gain),
    .span_hold           (core_span_hold),
    .span_stop           (core_span_stop),
    .span_valid          (stream_span_valid),
    .span_column         (stream_span_column),
    .span_low            (stream_span_low),
    .span_high           (stream_span_high),
    .frame_start         (core_frame_start),
    .stream_idle         (core_stream_idle),
    .chunk_issued        (core_chunk_issued),
    .chunk_waiting       (core_chunk_waiting),
    .chunk_stalled       (core_chunk_stalled),
    .core_clear_counters (core_clear_counters),
    .fifo_level          (core_fifo_level),
    .fifo_high_water     (core_fifo_high_water)
  );

  // PERFORMANCE COUNTERS
  rast_perf_counters u_perf_counters (
    .clock              (clk_core),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .clear_counters     (core_clear_counters),
    .chunk_issued       (core_chunk_issued),
    .chunk_waiting      (core_chunk_waiting),
    .chunk_stalled      (core_chunk_stalled),
    .stream_idle        (core_stream_idle),
    .chunk_count        (core_chunk_count),
    .wait_cycles        (core_wait_cycles),
    .stall_cycles       (core_stall_cycles),
    .stream_idle_status (core_stream_idle_status)
  );

  // DECAY SEQUENCER
  rast_decay_sequencer u_decay_sequencer (
    .clock             (clk_core),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .frame_start       (core_frame_start),
    .clear_request     (core_clear_raster),
    .decay_enable      (core_decay_enable),
    .timer_enable      (core_timer_enable),
    .timer_period      (core_timer_period),
    .decay_shift       (core_decay_shift),
    .sweep_start       (part_sweep_start),
    .sweep_clear       (part_sweep_clear),
    .sweep_decay_shift (part_decay_shift),
    .sweep_busy        (part_sweep_busy),
    .sweep_active      (core_sweep_active),
    .core_ready        (core_ready)
  );

  // No chunk is issued during the clear that follows a core reset.
  assign core_span_hold = ~core_ready;

  // SPAN FANOUT
  rast_span_fanout u_span_fanout (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .span_valid       (stream_span_valid),
    .span_column      (stream_span_column),
    .span_low         (stream_span_low),
    .span_high        (stream_span_high),
    .span_stop        (core_span_stop),
    .part_span_valid  (part_span_valid),
    .part_span_column (part_span_column),
    .part_span_low    (part_span_low),
    .part_span_high   (part_span_high),
    .part_almost_full (part_almost_full)
  );

  // READOUT
  rast_display_readout u_readout (
    .clock      (clk_core),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .disp_req   (disp_req),
    .disp_addr  (disp_addr),
    .disp_ready (disp_ready),
    .disp_valid (disp_valid),
    .disp_data  (disp_data),
    .rd_req     (part_rd_req),
    .rd_addr    (part_rd_addr),
    .rd_valid   (part_rd_valid),
    .rd_data    (part_rd_data)
  );

  // PARTITIONS
  rast_partition u_partition_0 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .part_index       (2'd0),
    .span_valid       (part_span_valid),
    .span_column      (part_span_column),
    .span_low         (part_span_low),
    .span_high        (part_span_high),
    .span_almost_full (part_almost_full[0]),
    .sweep_start      (part_sweep_start),
    .sweep_clear      (part_sweep_clear),
    .cfg_decay_shift  (part_decay_shift),
    .sweep_busy       (part_sweep_busy[0]),
    .rd_req           (part_rd_req[0]),
    .rd_addr          (part_rd_addr),
    .rd_valid         (part_rd_valid[0]),
    .rd_data          (part_rd_data[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  rast_partition u_partition_1 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .part_index       (2'd1),
    .span_valid       (part_span_valid),
    .span_column      (part_span_column),
    .span_low         (part_span_low),
    .span_high        (part_span_high),
    .span_almost_full (part_almost_full[1]),
    .sweep_start      (part_sweep_start),
    .sweep_clear      (part_sweep_clear),
    .cfg_decay_shift  (part_decay_shift),
    .sweep_busy       (part_sweep_busy[1]),
    .rd_req           (part_rd_req[1]),
    .rd_addr          (part_rd_addr),
    .rd_valid         (part_rd_valid[1]),
    .rd_data          (part_rd_data[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  rast_partition u_partition_2 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .part_index       (2'd2),
    .span_valid       (part_span_valid),
    .span_column      (part_span_column),
    .span_low         (part_span_low),
    .span_high        (part_span_high),
    .span_almost_full (part_almost_full[2]),
    .sweep_start      (part_sweep_start),
    .sweep_clear      (part_sweep_clear),
    .cfg_decay_shift  (part_decay_shift),
    .sweep_busy       (part_sweep_busy[2]),
    .rd_req           (part_rd_req[2]),
    .rd_addr          (part_rd_addr),
    .rd_valid         (part_rd_valid[2]),
    .rd_data          (part_rd_data[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  rast_partition u_partition_3 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .part_index       (2'd3),
    .span_valid       (part_span_valid),
    .span_column      (part_span_column),
    .span_low         (part_span_low),
    .span_high        (part_span_high),
    .span_almost_full (part_almost_full[3]),
    .sweep_start      (part_sweep_start),
    .sweep_clear      (part_sweep_clear),
    .cfg_decay_shift  (part_decay_shift),
    .sweep_busy       (part_sweep_busy[3]),
    .rd_req           (part_rd_req[3]),
    .rd_addr          (part_rd_addr),
    .rd_valid         (part_rd_valid[3]),
    .rd_data          (part_rd_data[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  // TOP SCAN CHAINS
  // Chains 8 to 11 are stitched by the flow, so their outputs are tied here.
  assign scan_out[11:8] = 4'b0000;

endmodule

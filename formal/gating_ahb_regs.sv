// Gating rule of rast_ahb_regs with the fabric gate tied open.
module gating_ahb_regs (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        core_taken,
  input  logic        core_alive,
  input  logic        vid_taken,
  input  logic        vid_alive,
  input  logic [31:0] overflow_count,
  input  logic [31:0] chunk_count,
  input  logic [31:0] wait_cycles,
  input  logic [31:0] stall_cycles,
  input  logic [10:0] fifo_level,
  input  logic [10:0] fifo_high_water,
  input  logic        core_sweep_active,
  input  logic        core_stream_idle,
  input  logic        core_ready
);

  logic        busy;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ctrl_enable;
  logic        ctrl_mode;
  logic        ctrl_decay_enable;
  logic        ctrl_timer_enable;
  logic [2:0]  ctrl_decay_shift;
  logic [11:0] h_scale;
  logic [9:0]  y_offset;
  logic [11:0] y_gain;
  logic [11:0] cb_gain;
  logic [11:0] cr_gain;
  logic [23:0] timer_period;
  logic        core_clear_raster;
  logic        core_clear_counters;
  logic        vid_clear_counters;
  logic        command_pending_core;
  logic        command_pending_vid;

  rast_ahb_regs u_dut (
    .clock                (clock),
    .gated_clock          (clock),
    .reset_n              (reset_n),
    .busy                 (busy),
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
    .ctrl_enable          (ctrl_enable),
    .ctrl_mode            (ctrl_mode),
    .ctrl_decay_enable    (ctrl_decay_enable),
    .ctrl_timer_enable    (ctrl_timer_enable),
    .ctrl_decay_shift     (ctrl_decay_shift),
    .h_scale              (h_scale),
    .y_offset             (y_offset),
    .y_gain               (y_gain),
    .cb_gain              (cb_gain),
    .cr_gain              (cr_gain),
    .timer_period         (timer_period),
    .core_clear_raster    (core_clear_raster),
    .core_clear_counters  (core_clear_counters),
    .core_taken           (core_taken),
    .core_alive           (core_alive),
    .vid_clear_counters   (vid_clear_counters),
    .vid_taken            (vid_taken),
    .vid_alive            (vid_alive),
    .command_pending_core (command_pending_core),
    .command_pending_vid  (command_pending_vid),
    .overflow_count       (overflow_count),
    .chunk_count          (chunk_count),
    .wait_cycles          (wait_cycles),
    .stall_cycles         (stall_cycles),
    .fifo_level           (fifo_level),
    .fifo_high_water      (fifo_high_water),
    .core_sweep_active    (core_sweep_active),
    .core_stream_idle     (core_stream_idle),
    .core_ready           (core_ready)
  );

  // START IN RESET
  logic started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!reset_n);
    end
  end

  // HELD WHILE THE GATE IS CLOSED
  always @(posedge clock) begin
    if (started && $past(reset_n && !busy) && reset_n) begin
      control_held: assert ({ctrl_enable, ctrl_mode, ctrl_decay_enable, ctrl_timer_enable, ctrl_decay_shift}
                            == $past({ctrl_enable, ctrl_mode, ctrl_decay_enable, ctrl_timer_enable, ctrl_decay_shift}));
      h_scale_held: assert (h_scale == $past(h_scale));
      luma_held: assert ({y_offset, y_gain} == $past({y_offset, y_gain}));
      chroma_held: assert ({cb_gain, cr_gain} == $past({cb_gain, cr_gain}));
      timer_period_held: assert (timer_period == $past(timer_period));
      core_clear_raster_held: assert (core_clear_raster == $past(core_clear_raster));
      core_clear_counters_held: assert (core_clear_counters == $past(core_clear_counters));
      vid_clear_counters_held: assert (vid_clear_counters == $past(vid_clear_counters));
    end
  end

endmodule

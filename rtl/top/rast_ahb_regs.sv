// AHB-Lite slave and register file on the fabric clock.
module rast_ahb_regs (
  input  logic        clock,
  input  logic        gated_clock,          // fabric gate output
  input  logic        reset_n,
  output logic        busy,                 // enable term for the fabric gate

  // Byte address bits, the SEQ bit of htrans and the upper write data bits are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        ctrl_enable,
  output logic        ctrl_mode,
  output logic        ctrl_decay_enable,
  output logic        ctrl_timer_enable,
  output logic [2:0]  ctrl_decay_shift,
  output logic [11:0] h_scale,
  output logic [9:0]  y_offset,
  output logic [11:0] y_gain,
  output logic [11:0] cb_gain,
  output logic [11:0] cr_gain,
  output logic [23:0] timer_period,

  output logic        core_clear_raster,    // pending, sent with the next core transfer
  output logic        core_clear_counters,
  input  logic        core_taken,
  input  logic        core_alive,
  output logic        vid_clear_counters,   // pending, sent with the next video transfer
  input  logic        vid_taken,
  input  logic        vid_alive,
  output logic        command_pending_core,
  output logic        command_pending_vid,

  input  logic [31:0] overflow_count,
  input  logic [31:0] chunk_count,
  input  logic [31:0] wait_cycles,
  input  logic [31:0] stall_cycles,
  input  logic [10:0] fifo_level,
  input  logic [10:0] fifo_high_water,

  input  logic        core_sweep_active,    // clk_core
  input  logic        core_stream_idle,     // clk_core
  input  logic        core_ready            // clk_core
);

  // REGISTER MAP
  localparam int CTRL           = 0;
  localparam int H_SCALE        = 1;
  localparam int LUMA           = 2;
  localparam int CHROMA         = 3;
  localparam int TIMER_PERIOD   = 4;
  localparam int COMMAND        = 5;
  localparam int STATUS         = 6;
  localparam int OVERFLOW_COUNT = 7;
  localparam int CHUNK_COUNT    = 8;
  localparam int WAIT_CYCLES    = 9;
  localparam int STALL_CYCLES   = 10;
  localparam int FIFO_LEVEL     = 11;
  localparam int ID             = 12;
  localparam int REGISTERS      = 13;

  localparam logic [31:0] ID_VALUE = 32'h5241_5354;

  logic                 address_phase;
  logic [REGISTERS-1:0] address_select;
  logic [REGISTERS-1:0] write_select;
  logic [REGISTERS-1:0] read_select;
  logic [31:0]          read_word [REGISTERS];
  logic                 status_sweep_active;
  logic                 status_stream_idle;
  logic                 status_core_ready;
  logic                 command_write;

  // ADDRESS PHASE
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  for (genvar index = 0; index < REGISTERS; index++) begin : g_select
    assign address_select[index] = (ahb_haddr[11:2] == 10'(index));
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_select <= '0;
      read_select <= '0;
    end else begin
      write_select <= (address_phase & ahb_hwrite & (ahb_hsize == 3'd2)) ? address_select : '0;
      read_select <= (address_phase & ~ahb_hwrite) ? address_select : '0;
    end
  end

  // FABRIC GATE ENABLE
  // The select registers stay on the free clock, so a transfer after idle needs no wait state. A
  // write to a writable register opens the gate for the edge that ends its data phase.
  assign busy = (|write_select[COMMAND:CTRL])
              | (core_clear_raster & core_taken)
              | (core_clear_counters & core_taken)
              | (vid_clear_counters & vid_taken)
              | ~core_alive
              | ~vid_alive;

  // CONFIGURATION REGISTERS
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
      ctrl_mode <= 1'b0;
      ctrl_decay_enable <= 1'b0;
      ctrl_timer_enable <= 1'b0;
      ctrl_decay_shift <= 3'd3;
    end else if (write_select[CTRL]) begin
      ctrl_enable <= ahb_hwdata[0];
      ctrl_mode <= ahb_hwdata[1];
      ctrl_decay_enable <= ahb_hwdata[2];
      ctrl_timer_enable <= ahb_hwdata[3];
      ctrl_decay_shift <= ahb_hwdata[6:4];
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      h_scale <= 12'd546;
    end else if (write_select[H_SCALE]) begin
      h_scale <= ahb_hwdata[11:0];
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      y_offset <= 10'd64;
      y_gain <= 12'd298;
    end else if (write_select[LUMA]) begin
      y_offset <= ahb_hwdata[9:0];
      y_gain <= ahb_hwdata[27:16];
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      cb_gain <= 12'd290;
      cr_gain <= 12'd290;
    end else if (write_select[CHROMA]) begin
      cb_gain <= ahb_hwdata[11:0];
      cr_gain <= ahb_hwdata[27:16];
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      timer_period <= 24'd3_500_000;
    end else if (write_select[TIMER_PERIOD]) begin
      timer_period <= ahb_hwdata[23:0];
    end
  end

  // COMMANDS
  // A command stays pending until a transfer takes it. One written while the far domain is in
  // reset is dropped, since that domain clears its raster or counters on its own.
  // While a command is pending its handshake is forced to send. A second command, written before
  // the word with the first one's bit cleared has been sent, would otherwise find the held word
  // unchanged and be lost.
  assign command_write = write_select[COMMAND];
  assign command_pending_core = core_clear_raster | core_clear_counters;
  assign command_pending_vid = vid_clear_counters;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      core_clear_raster <= 1'b0;
    end else if (!core_alive) begin
      core_clear_raster <= 1'b0;
    end else if (command_write && ahb_hwdata[0]) begin
      core_clear_raster <= 1'b1;
    end else if (core_taken) begin
      core_clear_raster <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      core_clear_counters <= 1'b0;
    end else if (!core_alive) begin
      core_clear_counters <= 1'b0;
    end else if (command_write && ahb_hwdata[1]) begin
      core_clear_counters <= 1'b1;
    end else if (core_taken) begin
      core_clear_counters <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      vid_clear_counters <= 1'b0;
    end else if (!vid_alive) begin
      vid_clear_counters <= 1'b0;
    end else if (command_write && ahb_hwdata[1]) begin
      vid_clear_counters <= 1'b1;
    end else if (vid_taken) begin
      vid_clear_counters <= 1'b0;
    end
  end

  // STATUS SYNCHRONIZERS
  rast_sync_bit u_sweep_active_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_sweep_active),
    .data_out (status_sweep_active)
  );

  rast_sync_bit u_stream_idle_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_stream_idle),
    .data_out (status_stream_idle)
  );

  rast_sync_bit u_core_ready_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_ready),
    .data_out (status_core_ready)
  );

  // READ DATA
  assign read_word[CTRL]           = {25'd0, ctrl_decay_shift, ctrl_timer_enable, ctrl_decay_enable, ctrl_mode, ctrl_enable};
  assign read_word[H_SCALE]        = {20'd0, h_scale};
  assign read_word[LUMA]           = {4'd0, y_gain, 6'd0, y_offset};
  assign read_word[CHROMA]         = {4'd0, cr_gain, 4'd0, cb_gain};
  assign read_word[TIMER_PERIOD]   = {8'd0, timer_period};
  assign read_word[COMMAND]        = 32'd0;
  assign read_word[STATUS]         = {29'd0, status_core_ready, status_stream_idle, status_sweep_active};
  assign read_word[OVERFLOW_COUNT] = overflow_count;
  assign read_word[CHUNK_COUNT]    = chunk_count;
  assign read_word[WAIT_CYCLES]    = wait_cycles;
  assign read_word[STALL_CYCLES]   = stall_cycles;
  assign read_word[FIFO_LEVEL]     = {5'd0, fifo_high_water, 5'd0, fifo_level};
  assign read_word[ID]             = ID_VALUE;

  // The data phase reads the registers as they stand, so a read right after a write returns
  // the written value without a bypass.
  always_comb begin
    ahb_hrdata = 32'd0;
    for (int index = 0; index < REGISTERS; index++) begin
      ahb_hrdata = ahb_hrdata | (read_select[index] ? read_word[index] : 32'd0);
    end
  end

  // RESPONSE
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule

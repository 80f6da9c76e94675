// Dual-clock input FIFO of 1024 words in one two-port macro, written on clk_vid and read on clk_core.
module rast_video_fifo (
  input  logic        vid_clock,
  input  logic        vid_gated_clock,
  input  logic        vid_reset_n,
  output logic        vid_busy,
  input  logic        vid_valid,
  input  logic [9:0]  vid_y,
  input  logic [9:0]  vid_c,
  input  logic        vid_line_start,
  input  logic        vid_field_start,
  input  logic        vid_field,
  input  logic        vid_enable,
  input  logic        vid_mode,
  input  logic        vid_config_valid,
  input  logic        vid_clear_counters,
  output logic [31:0] vid_overflow_count,

  input  logic        core_clock,
  input  logic        core_gated_clock,
  input  logic        core_reset_n,
  output logic        flush,
  output logic        not_empty,
  output logic        busy,
  output logic        word_valid,
  output logic [23:0] word,
  input  logic        word_ready,
  output logic        frame_start,
  input  logic        core_clear_counters,
  output logic [10:0] level,
  output logic [10:0] high_water
);

  logic [10:0] write_pointer_gray;
  logic        write_alive;
  logic [10:0] read_pointer_gray;
  logic        read_alive;

  logic        memory_write_enable;
  logic [9:0]  memory_write_address;
  logic [31:0] memory_write_data;
  logic        memory_read_enable;
  logic [9:0]  memory_read_address;
  logic [31:0] memory_read_data;
  logic [7:0]  unused_read_bits;

  // WRITE SIDE
  rast_video_fifo_write u_write (
    .clock                (vid_clock),
    .gated_clock          (vid_gated_clock),
    .reset_n              (vid_reset_n),
    .busy                 (vid_busy),
    .vid_valid            (vid_valid),
    .vid_y                (vid_y),
    .vid_c                (vid_c),
    .vid_line_start       (vid_line_start),
    .vid_field_start      (vid_field_start),
    .vid_field            (vid_field),
    .enable               (vid_enable),
    .mode                 (vid_mode),
    .config_valid         (vid_config_valid),
    .clear_counters       (vid_clear_counters),
    .overflow_count       (vid_overflow_count),
    .read_pointer_gray    (read_pointer_gray),
    .read_alive           (read_alive),
    .write_pointer_gray   (write_pointer_gray),
    .write_alive          (write_alive),
    .memory_write_enable  (memory_write_enable),
    .memory_write_address (memory_write_address),
    .memory_write_data    (memory_write_data)
  );

  // MEMORY
  rast_sram_1024x32 u_memory (
    .read_clock    (core_clock),
    .read_enable   (memory_read_enable),
    .read_address  (memory_read_address),
    .read_data     (memory_read_data),
    .write_clock   (vid_gated_clock),
    .write_enable  (memory_write_enable),
    .write_address (memory_write_address),
    .write_data    (memory_write_data)
  );

  assign unused_read_bits = memory_read_data[31:24];

  // READ SIDE
  rast_video_fifo_read u_read (
    .clock               (core_clock),
    .gated_clock         (core_gated_clock),
    .reset_n             (core_reset_n),
    .write_pointer_gray  (write_pointer_gray),
    .write_alive         (write_alive),
    .read_pointer_gray   (read_pointer_gray),
    .read_alive          (read_alive),
    .memory_read_enable  (memory_read_enable),
    .memory_read_address (memory_read_address),
    .memory_read_data    (memory_read_data[23:0]),
    .flush               (flush),
    .not_empty           (not_empty),
    .busy                (busy),
    .word_valid          (word_valid),
    .word                (word),
    .word_ready          (word_ready),
    .frame_start         (frame_start),
    .clear_counters      (core_clear_counters),
    .level               (level),
    .high_water          (high_water)
  );

endmodule

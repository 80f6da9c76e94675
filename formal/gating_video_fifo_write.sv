// Gating rule of rast_video_fifo_write with the video gate tied open and the read side free.
module gating_video_fifo_write (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        vid_valid,
  input  logic [9:0]  vid_y,
  input  logic [9:0]  vid_c,
  input  logic        vid_line_start,
  input  logic        vid_field_start,
  input  logic        vid_field,
  input  logic        enable,
  input  logic        mode,
  input  logic        config_valid,
  input  logic        clear_counters,
  input  logic [10:0] read_pointer_gray,
  input  logic        read_alive
);

  logic        busy;
  logic [31:0] overflow_count;
  logic [10:0] write_pointer_gray;
  logic        write_alive;
  logic        memory_write_enable;
  logic [9:0]  memory_write_address;
  logic [31:0] memory_write_data;

  rast_video_fifo_write u_dut (
    .clock                (clock),
    .gated_clock          (clock),
    .reset_n              (reset_n),
    .busy                 (busy),
    .vid_valid            (vid_valid),
    .vid_y                (vid_y),
    .vid_c                (vid_c),
    .vid_line_start       (vid_line_start),
    .vid_field_start      (vid_field_start),
    .vid_field            (vid_field),
    .enable               (enable),
    .mode                 (mode),
    .config_valid         (config_valid),
    .clear_counters       (clear_counters),
    .overflow_count       (overflow_count),
    .read_pointer_gray    (read_pointer_gray),
    .read_alive           (read_alive),
    .write_pointer_gray   (write_pointer_gray),
    .write_alive          (write_alive),
    .memory_write_enable  (memory_write_enable),
    .memory_write_address (memory_write_address),
    .memory_write_data    (memory_write_data)
  );

  // START IN RESET
  logic started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!reset_n);
    end
  end

  // MACRO PORT B
  // Port B is clocked by the video gate, so it must not write in a cycle in which the gate is closed.
  always @(posedge clock) begin
    if (reset_n && !busy) begin
      memory_write_idle: assert (!memory_write_enable);
    end
  end

  // HELD WHILE THE GATE IS CLOSED
  logic [12:0] half_word;
  logic [1:0]  carry;
  logic [21:0] write_pointer;
  logic [41:0] memory_write_word;

  assign half_word = {u_dut.half_high, u_dut.half_line_start, u_dut.half_field_start, u_dut.half_field};
  assign carry = {u_dut.carry_field_start, u_dut.carry_field};
  assign write_pointer = {u_dut.write_binary, u_dut.write_gray};
  assign memory_write_word = {memory_write_address, memory_write_data};

  always @(posedge clock) begin
    if (started && $past(reset_n && !busy) && reset_n) begin
      read_gray_seen_held: assert (u_dut.read_gray_seen == $past(u_dut.read_gray_seen));
      format_held: assert ({u_dut.format, u_dut.format_known} == $past({u_dut.format, u_dut.format_known}));
      line_state_held: assert (u_dut.line_state == $past(u_dut.line_state));
      half_valid_held: assert (u_dut.half_valid == $past(u_dut.half_valid));
      half_word_held: assert (half_word == $past(half_word));
      field_parity_held: assert (u_dut.field_parity == $past(u_dut.field_parity));
      carry_held: assert (carry == $past(carry));
      write_pointer_held: assert (write_pointer == $past(write_pointer));
      published_pointer_held: assert (write_pointer_gray == $past(write_pointer_gray));
      memory_write_enable_held: assert (memory_write_enable == $past(memory_write_enable));
      memory_write_word_held: assert (memory_write_word == $past(memory_write_word));
      drop_increment_held: assert (u_dut.drop_increment_registered == $past(u_dut.drop_increment_registered));
      overflow_count_held: assert (overflow_count == $past(overflow_count));
    end
  end

endmodule

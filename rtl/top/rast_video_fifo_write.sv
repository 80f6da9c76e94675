// Write side of the input FIFO, which packs video sample pairs into words on clk_vid.
module rast_video_fifo_write (
  input  logic        clock,
  input  logic        gated_clock,         // video gate output
  input  logic        reset_n,
  output logic        busy,                // enable term for the video gate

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
  output logic [31:0] overflow_count,

  input  logic [10:0] read_pointer_gray,   // clk_core
  input  logic        read_alive,          // clk_core
  output logic [10:0] write_pointer_gray,
  output logic        write_alive,

  output logic        memory_write_enable,
  output logic [9:0]  memory_write_address,
  output logic [31:0] memory_write_data
);

  typedef enum logic [1:0] {
    LINE_WAIT,
    LINE_WRITE,
    LINE_DROP
  } line_state_t;

  logic        sample_valid;
  logic [9:0]  sample_y;
  logic [9:0]  sample_c;
  logic        sample_line_start;
  logic        sample_field_start;
  logic        sample_field;

  logic [10:0] read_gray_synced;
  logic [10:0] read_gray_seen;
  logic        read_alive_synced;
  logic        hold;

  line_state_t line_state;
  logic        format;
  logic        format_known;
  logic        format_now;
  logic        take_mode;
  logic        line_start;
  logic        open_line;

  logic        half_valid;
  logic [9:0]  half_high;
  logic        half_line_start;
  logic        half_field_start;
  logic        half_field;
  logic        first_sample;
  logic        second_sample;

  logic        carry_field_start;
  logic        carry_field;
  logic        field_parity;

  logic [10:0] write_binary;
  logic [10:0] write_gray;
  logic [10:0] write_binary_next;
  logic        full;
  logic        pair_write;
  logic        pair_drop;
  logic [9:0]  pair_low;

  logic [1:0]  drop_increment;
  logic [1:0]  drop_increment_registered;
  logic [32:0] overflow_sum;

  // INPUT REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_y <= 10'd0;
      sample_c <= 10'd0;
      sample_line_start <= 1'b0;
      sample_field_start <= 1'b0;
      sample_field <= 1'b0;
    end else begin
      sample_valid <= vid_valid;
      sample_y <= vid_y;
      sample_c <= vid_c;
      sample_line_start <= vid_line_start;
      sample_field_start <= vid_field_start;
      sample_field <= vid_field;
    end
  end

  // READ SIDE CROSSING
  for (genvar index = 0; index < 11; index++) begin : g_read_pointer_sync
    rast_sync_bit u_sync (
      .clock    (clock),
      .reset_n  (reset_n),
      .data_in  (read_pointer_gray[index]),
      .data_out (read_gray_synced[index])
    );
  end

  rast_sync_bit u_read_alive_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (read_alive),
    .data_out (read_alive_synced)
  );

  // The pointer takes one stage more than the alive flag. A reset of the read side clears both at
  // once, so the flag is always seen low no later than the pointer jumps to zero.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_gray_seen <= 11'd0;
    end else begin
      read_gray_seen <= read_gray_synced;
    end
  end

  assign hold = !read_alive_synced;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_alive <= 1'b0;
    end else begin
      write_alive <= 1'b1;
    end
  end

  // VIDEO GATE ENABLE
  // hold comes from the free alive synchronizer, so a reset of the read side opens the gate by
  // itself, even when both pointers are already zero.
  assign busy = sample_valid
              | hold
              | (read_gray_synced != read_gray_seen)
              | (write_gray != write_pointer_gray)
              | memory_write_enable
              | (drop_increment_registered != 2'd0)
              | clear_counters;

  // LINE AND FORMAT
  assign line_start = sample_valid & sample_line_start;
  assign open_line = enable & config_valid;
  assign take_mode = line_start & config_valid & (sample_field_start | !format_known);
  assign format_now = take_mode ? mode : format;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      format <= 1'b0;
      format_known <= 1'b0;
    end else if (hold) begin
      format_known <= 1'b0;
    end else if (take_mode) begin
      format <= mode;
      format_known <= 1'b1;
    end
  end

  // PAIR PACKING
  assign first_sample = sample_valid & (sample_line_start | !half_valid);
  assign second_sample = sample_valid & !sample_line_start & half_valid;
  assign full = (write_gray == {~read_gray_seen[10:9], read_gray_seen[8:0]});
  assign pair_write = second_sample & (line_state == LINE_WRITE) & !full & !hold;
  assign pair_drop = second_sample & (line_state == LINE_WRITE) & full & !hold;
  assign pair_low = format ? sample_c : sample_y;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      line_state <= LINE_WAIT;
    end else if (hold) begin
      line_state <= LINE_WAIT;
    end else if (line_start & open_line) begin
      line_state <= LINE_WRITE;
    end else if (line_start) begin
      line_state <= LINE_WAIT;
    end else if (pair_drop) begin
      line_state <= LINE_DROP;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      half_valid <= 1'b0;
    end else if (hold) begin
      half_valid <= 1'b0;
    end else if (line_start) begin
      half_valid <= open_line;
    end else if (second_sample) begin
      half_valid <= 1'b0;
    end else if (first_sample) begin
      half_valid <= (line_state == LINE_WRITE);
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      half_high <= 10'd0;
      half_line_start <= 1'b0;
      half_field_start <= 1'b0;
      half_field <= 1'b0;
    end else if (first_sample) begin
      half_high <= format_now ? sample_c : sample_y;
      half_line_start <= sample_line_start;
      half_field_start <= sample_line_start & (sample_field_start | carry_field_start);
      if (sample_line_start & sample_field_start) begin
        half_field <= sample_field;
      end else if (sample_line_start & carry_field_start) begin
        half_field <= carry_field;
      end else begin
        half_field <= field_parity;
      end
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      field_parity <= 1'b0;
    end else if (line_start & sample_field_start) begin
      field_parity <= sample_field;
    end
  end

  // FIELD START CARRY
  // A field start in a dropped pair is kept and sent with the next line start word, so that no
  // decay is lost on an overflow.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      carry_field_start <= 1'b0;
      carry_field <= 1'b0;
    end else if (hold) begin
      carry_field_start <= 1'b0;
      carry_field <= 1'b0;
    end else if (pair_drop & half_field_start) begin
      carry_field_start <= 1'b1;
      carry_field <= half_field;
    end else if (pair_write & half_line_start) begin
      carry_field_start <= 1'b0;
    end
  end

  // WRITE POINTER
  assign write_binary_next = write_binary + 11'd1;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_binary <= 11'd0;
      write_gray <= 11'd0;
    end else if (hold) begin
      write_binary <= 11'd0;
      write_gray <= 11'd0;
    end else if (pair_write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // The published pointer follows the allocated one by a cycle, so it moves on the edge at which
  // the macro stores the word.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer_gray <= 11'd0;
    end else if (hold) begin
      write_pointer_gray <= 11'd0;
    end else begin
      write_pointer_gray <= write_gray;
    end
  end

  // MACRO WRITE PORT
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_write_enable <= 1'b0;
    end else begin
      memory_write_enable <= pair_write;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_write_address <= 10'd0;
      memory_write_data <= 32'd0;
    end else if (pair_write) begin
      memory_write_address <= write_binary[9:0];
      memory_write_data <= {8'd0, format, half_field, half_field_start, half_line_start, half_high, pair_low};
    end
  end

  // OVERFLOW COUNT
  always_comb begin
    drop_increment = 2'd0;
    if (pair_drop) begin
      drop_increment = 2'd2;
    end else if (sample_valid & !sample_line_start & (line_state == LINE_DROP) & !hold) begin
      drop_increment = 2'd1;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      drop_increment_registered <= 2'd0;
    end else begin
      drop_increment_registered <= drop_increment;
    end
  end

  assign overflow_sum = {1'b0, overflow_count} + {31'd0, drop_increment_registered};

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      overflow_count <= 32'd0;
    end else if (clear_counters) begin
      overflow_count <= 32'd0;
    end else if (overflow_sum[32]) begin
      overflow_count <= 32'hFFFF_FFFF;
    end else begin
      overflow_count <= overflow_sum[31:0];
    end
  end

endmodule

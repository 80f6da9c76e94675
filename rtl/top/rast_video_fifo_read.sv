// Read side of the input FIFO on clk_core, presenting the oldest word first-word-fall-through.
module rast_video_fifo_read (
  input  logic        clock,               // free-running clk_core
  input  logic        gated_clock,         // stream gate output
  input  logic        reset_n,

  input  logic [10:0] write_pointer_gray,  // clk_vid
  input  logic        write_alive,         // clk_vid
  output logic [10:0] read_pointer_gray,
  output logic        read_alive,

  output logic        memory_read_enable,
  output logic [9:0]  memory_read_address,
  input  logic [23:0] memory_read_data,

  output logic        flush,               // write side in reset
  output logic        not_empty,
  output logic        busy,
  output logic        word_valid,
  output logic [23:0] word,
  input  logic        word_ready,
  output logic        frame_start,

  input  logic        clear_counters,
  output logic [10:0] level,
  output logic [10:0] high_water
);

  logic [10:0] write_gray_synced;
  logic [10:0] write_gray_seen;
  logic        write_alive_synced;
  logic [10:0] write_binary_seen;

  logic [10:0] read_binary;
  logic [10:0] read_binary_next;
  logic        take;
  logic        room;

  logic        fetch_pending;
  logic [23:0] pin_word;
  logic        pin_valid;
  logic [23:0] head_word;
  logic        head_valid;
  logic [23:0] spare_word;
  logic        spare_valid;
  logic        head_from_spare;
  logic        head_from_pin;
  logic        spare_from_pin;

  // WRITE SIDE CROSSING
  for (genvar index = 0; index < 11; index++) begin : g_write_pointer_sync
    rast_sync_bit u_sync (
      .clock    (clock),
      .reset_n  (reset_n),
      .data_in  (write_pointer_gray[index]),
      .data_out (write_gray_synced[index])
    );
  end

  rast_sync_bit u_write_alive_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (write_alive),
    .data_out (write_alive_synced)
  );

  // The pointer takes one stage more than the alive flag. A reset of the write side clears both
  // at once, so the flush always starts no later than the pointer jumps to zero.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_gray_seen <= 11'd0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  assign flush = !write_alive_synced;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_alive <= 1'b0;
    end else begin
      read_alive <= 1'b1;
    end
  end

  // READ POINTER
  // A read is issued only if the macro output, the pin register, the head and the spare then hold
  // at most two words, counting the one taken in this cycle. The pin register reloads on every
  // edge, so only the head and the spare can keep a word.
  assign not_empty = write_alive_synced & (write_gray_seen != read_pointer_gray);
  assign take = word_valid & word_ready & !flush;
  assign room = ({2'd0, fetch_pending} + {2'd0, pin_valid} + {2'd0, head_valid} + {2'd0, spare_valid}) <= 3'd1;
  assign memory_read_enable = not_empty & (room | take);
  assign memory_read_address = read_binary[9:0];
  assign read_binary_next = read_binary + 11'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_binary <= 11'd0;
      read_pointer_gray <= 11'd0;
    end else if (flush) begin
      read_binary <= 11'd0;
      read_pointer_gray <= 11'd0;
    end else if (memory_read_enable) begin
      read_binary <= read_binary_next;
      read_pointer_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // PIN REGISTER
  // It loads on every edge of the gated clock with no logic in front, since the macro's
  // clock-to-output leaves little of the period.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      pin_word <= 24'd0;
    end else begin
      pin_word <= memory_read_data;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_pending <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      fetch_pending <= memory_read_enable;
      pin_valid <= fetch_pending & !flush;
    end
  end

  // OUTPUT STAGE
  // The head holds the oldest word when it is valid, else the pin register does. The spare takes
  // the pin word when the head is full and not taken.
  assign word_valid = head_valid | pin_valid;
  assign word = head_valid ? head_word : pin_word;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!head_valid) begin
      head_valid <= pin_valid & !take;
    end else if (take) begin
      head_valid <= spare_valid | pin_valid;
      spare_valid <= 1'b0;
    end else if (pin_valid) begin
      spare_valid <= 1'b1;
    end
  end

  assign head_from_spare = head_valid & spare_valid & take;
  assign head_from_pin = pin_valid & (head_valid ? take & !spare_valid : !take);
  assign spare_from_pin = pin_valid & head_valid & !take;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      head_word <= 24'd0;
    end else if (head_from_spare) begin
      head_word <= spare_word;
    end else if (head_from_pin) begin
      head_word <= pin_word;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      spare_word <= 24'd0;
    end else if (spare_from_pin) begin
      spare_word <= pin_word;
    end
  end

  assign busy = fetch_pending | pin_valid | head_valid | spare_valid;

  // FRAME START
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= take & word[21] & !word[22];
    end
  end

  // LEVEL AND HIGH-WATER MARK
  always_comb begin
    for (int index = 0; index < 11; index++) begin
      write_binary_seen[index] = ^(write_gray_seen >> index);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      level <= 11'd0;
    end else if (flush) begin
      level <= 11'd0;
    end else begin
      level <= write_binary_seen - read_binary;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      high_water <= 11'd0;
    end else if (clear_counters) begin
      high_water <= 11'd0;
    end else if (level > high_water) begin
      high_water <= level;
    end
  end

endmodule

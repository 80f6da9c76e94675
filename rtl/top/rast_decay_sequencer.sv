// Decay and clear sweep sequencer with the frame timer.
module rast_decay_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        frame_start,
  input  logic        clear_request,
  input  logic        decay_enable,
  input  logic        timer_enable,
  input  logic [23:0] timer_period,
  input  logic [2:0]  decay_shift,

  output logic        sweep_start,
  output logic        sweep_clear,
  output logic [2:0]  sweep_decay_shift,
  input  logic [3:0]  sweep_busy,

  output logic        sweep_active,  // a sweep running or pending
  output logic        core_ready     // the clear after reset has ended
);

  logic        gated_clock;
  logic        gate_enable;
  logic [3:0]  busy_centre;
  logic [23:0] timer_count;
  logic        timer_live;
  logic        timer_expired;
  logic        timer_due;
  logic        decay_request;
  logic        pending_clear;
  logic        pending_decay;
  logic        running;
  logic [3:0]  raised;
  logic        partitions_idle;
  logic        start_now;
  logic        sweep_done;
  logic        start_strip;
  logic        clear_strip;
  logic [2:0]  shift_strip;
  logic [2:0]  shift_effective;

  // BUSY RETURN
  // Placed at the array centre. It resets to busy because the partitions read busy in reset.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy_centre <= 4'b1111;
    end else begin
      busy_centre <= sweep_busy;
    end
  end

  assign partitions_idle = (busy_centre == 4'b0000);

  // FRAME TIMER
  // The timer stays on the free-running clock so that it counts while the sequencer sleeps. The
  // compare is registered, so the count restarts at 2 after a timer request and at 1 after a
  // frame start, which makes a request come exactly timer_period cycles after the last one (a
  // period of 1 acts as 2). The count stops at its largest value.
  assign timer_live = decay_enable & timer_enable & (timer_period != 24'd0);
  assign timer_expired = timer_live & ~timer_due & (timer_count >= timer_period);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timer_count <= 24'd1;
    end else if (frame_start) begin
      timer_count <= 24'd1;
    end else if (timer_due) begin
      timer_count <= 24'd2;
    end else if (timer_count != 24'hFF_FFFF) begin
      timer_count <= timer_count + 24'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timer_due <= 1'b0;
    end else begin
      timer_due <= timer_expired;
    end
  end

  assign decay_request = (frame_start & decay_enable) | timer_due;

  // CLOCK GATE
  // Pending and running state keeps the gate open until the sweep ends. Every wake-up term comes
  // from the free-running side. The status flag reads 1 in reset, so the gated registers also
  // take their reset values in a two-state simulation whose reset never falls.
  assign gate_enable = decay_request | clear_request | pending_clear | pending_decay | running | sweep_active;

  rast_clock_gate u_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // PENDING REQUESTS
  assign start_now = ~running & (pending_clear | pending_decay) & partitions_idle;
  assign sweep_done = running & (&raised) & partitions_idle;

  // The clear after reset is the first pending request.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_clear <= 1'b1;
    end else if (clear_request) begin
      pending_clear <= 1'b1;
    end else if (start_now) begin
      pending_clear <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_decay <= 1'b0;
    end else if (decay_request) begin
      pending_decay <= 1'b1;
    end else if (start_now && !pending_clear) begin
      pending_decay <= 1'b0;
    end
  end

  // RUNNING SWEEP
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      raised <= 4'b0000;
    end else if (start_now) begin
      running <= 1'b1;
      raised <= 4'b0000;
    end else if (sweep_done) begin
      running <= 1'b0;
    end else if (running) begin
      raised <= raised | busy_centre;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else if (sweep_done) begin
      core_ready <= 1'b1;
    end
  end

  // SWEEP COMMAND
  assign shift_effective = (decay_shift == 3'd0) ? 3'd1 : decay_shift;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      start_strip <= 1'b0;
      clear_strip <= 1'b0;
      shift_strip <= 3'd1;
    end else begin
      start_strip <= start_now;
      if (start_now) begin
        clear_strip <= pending_clear;
        shift_strip <= shift_effective;
      end
    end
  end

  // Placed at the array centre, driving all four partitions.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_start <= 1'b0;
      sweep_clear <= 1'b0;
      sweep_decay_shift <= 3'd1;
    end else begin
      sweep_start <= start_strip;
      sweep_clear <= clear_strip;
      sweep_decay_shift <= shift_strip;
    end
  end

  // STATUS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
    end else begin
      sweep_active <= pending_clear | pending_decay | running;
    end
  end

endmodule

diff -ruN a/rtl/top/rast_ahb_regs.sv b/rtl/top/rast_ahb_regs.sv
--- a/rtl/top/rast_ahb_regs.sv
+++ b/rtl/top/rast_ahb_regs.sv
@@ -24,6 +24,7 @@
   output logic        ctrl_decay_enable,
   output logic        ctrl_timer_enable,
   output logic [2:0]  ctrl_decay_shift,
+  output logic        ctrl_hold,
   output logic [11:0] h_scale,
   output logic [9:0]  y_offset,
   output logic [11:0] y_gain,
@@ -116,12 +117,14 @@
       ctrl_decay_enable <= 1'b0;
       ctrl_timer_enable <= 1'b0;
       ctrl_decay_shift <= 3'd3;
+      ctrl_hold <= 1'b0;
     end else if (write_select[CTRL]) begin
       ctrl_enable <= ahb_hwdata[0];
       ctrl_mode <= ahb_hwdata[1];
       ctrl_decay_enable <= ahb_hwdata[2];
       ctrl_timer_enable <= ahb_hwdata[3];
       ctrl_decay_shift <= ahb_hwdata[6:4];
+      ctrl_hold <= ahb_hwdata[7];
     end
   end
 
@@ -230,7 +233,7 @@
   );
 
   // READ DATA
-  assign read_word[CTRL]           = {25'd0, ctrl_decay_shift, ctrl_timer_enable, ctrl_decay_enable, ctrl_mode, ctrl_enable};
+  assign read_word[CTRL]           = {24'd0, ctrl_hold, ctrl_decay_shift, ctrl_timer_enable, ctrl_decay_enable, ctrl_mode, ctrl_enable};
   assign read_word[H_SCALE]        = {20'd0, h_scale};
   assign read_word[LUMA]           = {4'd0, y_gain, 6'd0, y_offset};
   assign read_word[CHROMA]         = {4'd0, cr_gain, 4'd0, cb_gain};
diff -ruN a/rtl/top/rast_decay_sequencer.sv b/rtl/top/rast_decay_sequencer.sv
--- a/rtl/top/rast_decay_sequencer.sv
+++ b/rtl/top/rast_decay_sequencer.sv
@@ -5,6 +5,7 @@
   input  logic        scan_en,
 
   input  logic        frame_start,
+  input  logic        hold,
   input  logic        clear_request,
   input  logic        decay_enable,
   input  logic        timer_enable,
@@ -80,7 +81,8 @@
     end
   end
 
-  assign decay_request = (frame_start & decay_enable) | timer_due;
+  // While hold is 1 no decay is requested, and one already pending is dropped.
+  assign decay_request = ((frame_start & decay_enable) | timer_due) & ~hold;
 
   // CLOCK GATE
   // Pending and running state keeps the gate open until the sweep ends. Every wake-up term comes
@@ -96,7 +98,7 @@
   );
 
   // PENDING REQUESTS
-  assign start_now = ~running & (pending_clear | pending_decay) & partitions_idle;
+  assign start_now = ~running & (pending_clear | (pending_decay & ~hold)) & partitions_idle;
   assign sweep_done = running & (&raised) & partitions_idle;
 
   // The clear after reset is the first pending request.
@@ -115,7 +117,7 @@
       pending_decay <= 1'b0;
     end else if (decay_request) begin
       pending_decay <= 1'b1;
-    end else if (start_now && !pending_clear) begin
+    end else if (hold || (start_now && !pending_clear)) begin
       pending_decay <= 1'b0;
     end
   end
diff -ruN a/rtl/top/rast_mapper.sv b/rtl/top/rast_mapper.sv
--- a/rtl/top/rast_mapper.sv
+++ b/rtl/top/rast_mapper.sv
@@ -13,6 +13,8 @@
   input  logic [11:0] y_gain,
   input  logic [11:0] cb_gain,
   input  logic [11:0] cr_gain,
+  input  logic        hold,
+  input  logic        config_valid,
 
   output logic        point_valid,
   output logic [7:0]  point_column,
@@ -28,6 +30,9 @@
   logic               take;
   logic               advance;
   logic               release_point;
+  logic               draw;
+  logic               line_draw;           // the current line is drawn
+  logic               line_read;
 
   logic               word_vector;
   logic               word_line_start;
@@ -93,11 +98,11 @@
 
   // PIPELINE CONTROL
   // All four stages move together. The output stage lets go of a waveform word after its second
-  // point.
+  // point. The words of a held line are read at one a cycle and never enter the pipeline.
   assign release_point = output_valid & point_ready & (output_vector | output_second);
   assign advance = !output_valid | release_point;
-  assign word_ready = advance;
-  assign take = word_valid & advance & !flush;
+  assign word_ready = advance | !draw;
+  assign take = word_valid & advance & draw & !flush;
   assign busy = difference_valid | partial_valid | product_valid | output_valid;
 
   // LINE CONFIGURATION
@@ -130,6 +135,20 @@
   assign use_cb_gain = word_line_start ? cb_gain : line_cb_gain;
   assign use_cr_gain = word_line_start ? cr_gain : line_cr_gain;
 
+  // LINE HOLD
+  // Hold is taken at the line start word and acts there, so a line in the pipeline ends as it
+  // began. Until the configuration has arrived after a reset, every line counts as held.
+  assign draw = word_line_start ? (config_valid & !hold) : line_draw;
+  assign line_read = word_valid & word_ready & word_line_start & !flush;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      line_draw <= 1'b0;
+    end else if (line_read) begin
+      line_draw <= draw;
+    end
+  end
+
   // DIFFERENCE STAGE
   assign offset = word_vector ? 10'd512 : use_y_offset;
   assign base_sum = {1'b0, difference_base} + {8'd0, line_h_scale, 1'b0};
diff -ruN a/rtl/top/rast_stream.sv b/rtl/top/rast_stream.sv
--- a/rtl/top/rast_stream.sv
+++ b/rtl/top/rast_stream.sv
@@ -26,6 +26,8 @@
   input  logic [11:0] y_gain,
   input  logic [11:0] cb_gain,
   input  logic [11:0] cr_gain,
+  input  logic        hold,                 // CTRL.hold
+  input  logic        config_valid,         // configuration word arrived since reset
 
   input  logic        span_hold,
   input  logic        span_stop,
@@ -131,6 +133,8 @@
     .y_gain       (y_gain),
     .cb_gain      (cb_gain),
     .cr_gain      (cr_gain),
+    .hold         (hold),
+    .config_valid (config_valid),
     .point_valid  (point_valid),
     .point_column (point_column),
     .point_level  (point_level),
diff -ruN a/rtl/top/rast_top.sv b/rtl/top/rast_top.sv
--- a/rtl/top/rast_top.sv
+++ b/rtl/top/rast_top.sv
@@ -40,11 +40,12 @@
 );
 
   // CROSSING WORDS
-  localparam int CORE_CONFIG_BITS = 89;
+  localparam int CORE_CONFIG_BITS = 90;
   localparam int VID_CONFIG_BITS = 3;
   localparam int CORE_COUNTER_BITS = 118;
 
   localparam logic [CORE_CONFIG_BITS-1:0] CORE_CONFIG_RESET = {
+    1'b0,          // hold
     1'b0,          // clear_counters
     1'b0,          // clear_raster
     24'd3_500_000, // timer_period
@@ -77,6 +78,7 @@
   logic        fab_decay_enable;
   logic        fab_timer_enable;
   logic [2:0]  fab_decay_shift;
+  logic        fab_hold;
   logic [11:0] fab_h_scale;
   logic [9:0]  fab_y_offset;
   logic [11:0] fab_y_gain;
@@ -107,6 +109,8 @@
   // CORE DOMAIN
   logic [CORE_CONFIG_BITS-1:0]  core_config;
   logic                         core_config_update;
+  logic                         core_config_valid;
+  logic                         core_hold;
   logic                         core_clear_counters_flag;
   logic                         core_clear_raster_flag;
   logic                         core_clear_counters;
@@ -255,6 +259,7 @@
     .ctrl_decay_enable    (fab_decay_enable),
     .ctrl_timer_enable    (fab_timer_enable),
     .ctrl_decay_shift     (fab_decay_shift),
+    .ctrl_hold            (fab_hold),
     .h_scale              (fab_h_scale),
     .y_offset             (fab_y_offset),
     .y_gain               (fab_y_gain),
@@ -291,7 +296,7 @@
     .source_clock            (clk_fab),
     .source_gated_clock      (fabric_clock),
     .source_reset_n          (fab_reset_n),
-    .source_data             ({fab_core_clear_counters, fab_core_clear_raster, fab_timer_period,
+    .source_data             ({fab_hold, fab_core_clear_counters, fab_core_clear_raster, fab_timer_period,
                                fab_cr_gain, fab_cb_gain, fab_y_gain, fab_y_offset, fab_h_scale,
                                fab_decay_shift, fab_timer_enable, fab_decay_enable}),
     .source_force            (fab_command_pending_core),
@@ -303,13 +308,11 @@
     .destination_reset_n     (core_reset_n),
     .destination_data        (core_config),
     .destination_update      (core_config_update),
-    /* verilator lint_off PINCONNECTEMPTY */
-    .destination_valid       (),
-    /* verilator lint_on PINCONNECTEMPTY */
+    .destination_valid       (core_config_valid),
     .destination_busy        (config_core_destination_busy)
   );
 
-  assign {core_clear_counters_flag, core_clear_raster_flag, core_timer_period,
+  assign {core_hold, core_clear_counters_flag, core_clear_raster_flag, core_timer_period,
           core_cr_gain, core_cb_gain, core_y_gain, core_y_offset, core_h_scale,
           core_decay_shift, core_timer_enable, core_decay_enable} = core_config;
 
@@ -416,6 +419,8 @@
     .y_gain              (core_y_gain),
     .cb_gain             (core_cb_gain),
     .cr_gain             (core_cr_gain),
+    .hold                (core_hold),
+    .config_valid        (core_config_valid),
     .span_hold           (core_span_hold),
     .span_stop           (core_span_stop),
     .span_valid          (stream_span_valid),
@@ -454,6 +459,7 @@
     .reset_n           (core_reset_n),
     .scan_en           (scan_en),
     .frame_start       (core_frame_start),
+    .hold              (core_hold),
     .clear_request     (core_clear_raster),
     .decay_enable      (core_decay_enable),
     .timer_enable      (core_timer_enable),

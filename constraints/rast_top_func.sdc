# CLOCKS
create_clock -name clk_core -period 9.708 [get_ports clk_core]
create_clock -name clk_vid -period 13.468 [get_ports clk_vid]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]

set_clock_uncertainty -setup 0.292 [get_clocks clk_core]
set_clock_uncertainty -setup 0.405 [get_clocks clk_vid]
set_clock_uncertainty -setup 0.600 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Functional use holds both test controls low. The flow sets RAST_TEST_CONTROLS_FREE to leave them free, so that the scan enable tree, the shift paths and the reset bypass are repaired with the rest.
if {![info exists ::env(RAST_TEST_CONTROLS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en] ;# scan flops take their functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers in use
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# VIDEO INTERFACE
set video [at_mean_arrival clk_vid]
set video_inputs [get_ports {vid_valid vid_y[*] vid_c[*] vid_line_start vid_field_start vid_field}]
set_input_delay {*}$video -max 6.1 $video_inputs
set_input_delay {*}$video -min 0.0 $video_inputs

# DISPLAY INTERFACE
set display [at_mean_arrival clk_core]
set display_inputs [get_ports {disp_req disp_addr[*]}]
set display_outputs [get_ports {disp_ready disp_valid disp_data[*]}]
set_input_delay {*}$display -max 3.9 $display_inputs
set_input_delay {*}$display -min 0.0 $display_inputs
set_output_delay {*}$display -max 3.9 $display_outputs
set_output_delay {*}$display -min 0.0 $display_outputs

# AHB INTERFACE
set fabric [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 9 run on clk_core, chain 10 on clk_vid and chain 11 on clk_fab. The ports are idle in this mode but stay timed, so every chain end is a constrained endpoint.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$display -max 2.0 $scan_core_inputs
set_input_delay {*}$display -min 0.0 $scan_core_inputs
set_output_delay {*}$display -max 2.0 $scan_core_outputs
set_output_delay {*}$display -min 0.0 $scan_core_outputs
set_input_delay {*}$video -max 2.0 [get_ports {scan_in[10]}]
set_input_delay {*}$video -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$video -max 2.0 [get_ports {scan_out[10]}]
set_output_delay {*}$video -min 0.0 [get_ports {scan_out[10]}]
set_input_delay {*}$fabric -max 2.0 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max 2.0 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[11]}]

# FREE TEST CONTROLS
# The controls are static while the clocks run, so the flow times them from each clock's edge, which keeps their trees within the shortest period.
if {[info exists ::env(RAST_TEST_CONTROLS_FREE)]} {
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$display 0.0 $test_controls
  set_input_delay {*}$video 0.0 -add_delay $test_controls
  set_input_delay {*}$fabric 0.0 -add_delay $test_controls
}

# RESETS
# Each reset is asserted asynchronously and released through its own synchronizer, so its pin has no clock. The wire to the first stages is held under the period of the clock it serves, and hold is not checked.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports rst_core_n] ;# asynchronous reset of the core domain and the partitions
set_max_delay 13.468 -ignore_clock_latency -from [get_ports rst_vid_n] ;# asynchronous reset of the video domain
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_fab_n] ;# asynchronous reset of the fabric domain
set_false_path -hold -from [get_ports {rst_core_n rst_vid_n rst_fab_n}] ;# asynchronous resets, released by synchronizers

# CLOCK CROSSINGS
# The three clocks are asynchronous. Every crossing is a Gray pointer, a toggle handshake over held data or a status bit, caught by a two-stage synchronizer. The data delay is bounded by the faster clock's period so that the bits of a pointer or a held word land within one sampling edge of each other. Hold is not checked because the synchronizer resolves any arrival.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_vid] -to [get_clocks clk_core] ;# FIFO write pointer, status bits
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_vid] ;# FIFO read pointer, flush request
set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks clk_core] ;# synchronized crossing, bounded above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_vid] ;# synchronized crossing, bounded above

set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core] ;# configuration handshake and held data
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab] ;# counter snapshot handshake and held data
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core] ;# synchronized crossing, bounded above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab] ;# synchronized crossing, bounded above

set_max_delay 13.468 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_vid] ;# mode handshake and held data
set_max_delay 13.468 -ignore_clock_latency -from [get_clocks clk_vid] -to [get_clocks clk_fab] ;# overflow count snapshot handshake and held data
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_vid] ;# synchronized crossing, bounded above
set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks clk_fab] ;# synchronized crossing, bounded above

# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_vid -period 40.0 [get_ports clk_vid]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
set_case_analysis 1 [get_ports scan_en] ;# shift, every scan flop takes its scan input and clock gates are open
set_case_analysis 1 [get_ports test_mode] ;# shift, reset synchronizers bypassed

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set video [at_mean_arrival clk_vid]
set fabric [at_mean_arrival clk_fab]

# SCAN PORTS
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 10.0 $scan_core_inputs
set_input_delay {*}$core -min 0.0 $scan_core_inputs
set_output_delay {*}$core -max 10.0 $scan_core_outputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_input_delay {*}$video -max 10.0 [get_ports {scan_in[10]}]
set_input_delay {*}$video -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$video -max 10.0 [get_ports {scan_out[10]}]
set_output_delay {*}$video -min 0.0 [get_ports {scan_out[10]}]
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[11]}]

# FUNCTIONAL PORTS
# Functional outputs toggle while the chains shift. They keep their functional budgets so that no endpoint is left unconstrained.
set video_inputs [get_ports {vid_valid vid_y[*] vid_c[*] vid_line_start vid_field_start vid_field}]
set_input_delay {*}$video -max 6.1 $video_inputs
set_input_delay {*}$video -min 0.0 $video_inputs

set display_inputs [get_ports {disp_req disp_addr[*]}]
set display_outputs [get_ports {disp_ready disp_valid disp_data[*]}]
set_input_delay {*}$core -max 3.9 $display_inputs
set_input_delay {*}$core -min 0.0 $display_inputs
set_output_delay {*}$core -max 3.9 $display_outputs
set_output_delay {*}$core -min 0.0 $display_outputs

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# RESETS
# In test mode the reset pins drive the flops directly past the bypassed synchronizers. The tester changes them only between patterns, so each is bounded by one shift period and hold is not checked.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n] ;# reset of the core domain and the partitions, set between patterns
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_vid_n] ;# reset of the video domain, set between patterns
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_fab_n] ;# reset of the fabric domain, set between patterns
set_false_path -hold -from [get_ports {rst_core_n rst_vid_n rst_fab_n}] ;# resets, set between patterns

# CLOCK CROSSINGS
# The tester's three clocks keep no fixed phase, and no chain crosses a domain, so functional crossings are bounded by one shift period and hold is not checked.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_vid] -to [get_clocks clk_core] ;# functional crossing, no chain
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_vid] ;# functional crossing, no chain
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core] ;# functional crossing, no chain
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab] ;# functional crossing, no chain
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_vid] ;# functional crossing, no chain
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_vid] -to [get_clocks clk_fab] ;# functional crossing, no chain
set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks clk_core] ;# crossing, bounded above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_vid] ;# crossing, bounded above
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core] ;# crossing, bounded above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab] ;# crossing, bounded above
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_vid] ;# crossing, bounded above
set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks clk_fab] ;# crossing, bounded above

source /opt/signoff/sdc.tcl

# CLK_CORE
create_clock -name clk_core -period 9.708 [get_ports clk_core]
set_clock_uncertainty -setup 0.292 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional use holds both test controls low. The flow sets RAST_TEST_CONTROLS_FREE to
# leave them free, so that shift paths and the reset bypass are repaired with the rest.
if {![info exists ::env(RAST_TEST_CONTROLS_FREE)]} {
  # Reset synchronizers in use.
  set_case_analysis 0 [get_ports test_mode]
  # Scan flops take their functional data and clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SPAN, SWEEP AND READOUT INTERFACE
# The 9.708 ns boundary gives the partition 2.5 ns and the top 6.0 ns with the channel,
# keeps 0.6 ns for OCV on the two levels' unshared clock branches and 0.3 ns of margin,
# beside the uncertainty. The -min values leave 0.3 ns for skew between the levels.
set outside [at_mean_arrival clk_core]
set interface_inputs [get_ports {span_valid span_column[*] span_low[*] span_high[*]
  sweep_start sweep_clear cfg_decay_shift[*] rd_req rd_addr[*]}]
set interface_outputs [get_ports {span_almost_full sweep_busy rd_valid rd_data[*]}]
set_input_delay {*}$outside -max 6.9 $interface_inputs
set_input_delay {*}$outside -min 0.3 $interface_inputs
set_output_delay {*}$outside -max 6.9 $interface_outputs
set_output_delay {*}$outside -min -0.3 $interface_outputs

# SCAN PORTS
set_input_delay {*}$outside -max 6.9 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.3 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6.9 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.3 [get_ports {scan_out[*]}]
if {[info exists ::env(RAST_TEST_CONTROLS_FREE)]} {
  # The test controls are static while the clock runs at this period, so the flow times
  # them from the clock edge, which keeps their trees within one period.
  set_input_delay {*}$outside 0.0 [get_ports {scan_en test_mode}]
} else {
  set_input_delay {*}$outside -max 6.9 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.3 [get_ports scan_en]
}

# RESET
# rst_core_n asserts without a clock and is released through the reset synchronizer,
# so it gets a bound instead of a budget against clk_core.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 4.0
set_false_path -hold -from [get_ports rst_core_n]

# PART INDEX
# part_index is tied at the top to the instance number and never changes, so it gets a
# bound instead of a budget against clk_core.
set_max_delay -ignore_clock_latency -from [get_ports {part_index[*]}] 9.0
set_false_path -hold -from [get_ports {part_index[*]}]

source /opt/signoff/sdc.tcl

# CLK_CORE
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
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
# Reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
# Scan flops take the chain and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the reset released while it shifts.
set_case_analysis 1 [get_ports rst_core_n]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SCAN PORTS
# Half the shift period is left to the chain's path outside the partition.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.3 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.3 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set interface_inputs [get_ports {span_valid span_column[*] span_low[*] span_high[*]
  sweep_start sweep_clear cfg_decay_shift[*] rd_req rd_addr[*]}]
set interface_outputs [get_ports {span_almost_full sweep_busy rd_valid rd_data[*]}]
set_input_delay {*}$outside -max 20.0 $interface_inputs
set_input_delay {*}$outside -min 0.3 $interface_inputs
set_output_delay {*}$outside -max 20.0 $interface_outputs
set_output_delay {*}$outside -min -0.3 $interface_outputs

# PART INDEX
# part_index is tied at the top to the instance number and never changes, so it gets a
# bound instead of a budget against clk_core.
set_max_delay -ignore_clock_latency -from [get_ports {part_index[*]}] 9.0
set_false_path -hold -from [get_ports {part_index[*]}]

# CONSTRAINTS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RAST_FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper

# HOLD MARGIN AT THE MACROS
# Macro inputs are repaired again to a hold margin of their own. For that pass every other
# hold endpoint (registers, clock gates, output ports) is taken out by a hold false path,
# which is removed again before the database and the SDC are written.
if {[info exists ::env(RAST_MACRO_HOLD_MARGIN)]} {
  set cells [get_cells -filter "is_memory == 0" [all_registers -cells]]
  lappend cells {*}[get_cells -filter "is_clock_gate == 1" *]
  set others [concat [get_pins -of_objects $cells -filter "direction == input"] [all_outputs]]
  set_false_path -hold -to $others
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(RAST_MACRO_HOLD_MARGIN) -verbose
  unset_path_exceptions -hold -to $others
}

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

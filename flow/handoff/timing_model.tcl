foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# write_timing_model counts the input driving cell into every arc, and the chip adds its own, so
# set_driving_cell is left out. The test controls stay free, so the scan arcs are modelled too.
set ::clock_tree_built 1
set ::env(RAST_TEST_CONTROLS_FREE) 1
set filtered [open $::env(HANDOFF_WORK)/model.sdc w]
foreach file $::env(HANDOFF_SDC) {
  set sdc [open $file]
  set constraints [read $sdc]
  close $sdc
  regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
  puts $filtered $constraints
}
close $filtered
read_sdc $::env(HANDOFF_WORK)/model.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)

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
  regsub -all -line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $constraints {} constraints
  puts $filtered $constraints
}
close $filtered

# Port budgets count from the clock edge at the port, not from a register's arrival. Against a register,
# the timer credits the clock path that the register shares with the port's own paths, which the view keeps.
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
read_sdc $::env(HANDOFF_WORK)/model.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# INPUT TRANSITIONS
# Clock ports take the transition that the budgets' sg13g2_buf_4 gives them, and the checks are tabled
# over the data transitions (RAST_TOP_VIEW_CLOCK_TRANSITION, RAST_VIEW_DATA_TRANSITIONS, per corner in ns).
if {![regexp {_(slow|typ|fast)$} $::env(HANDOFF_LIBRARY) -> corner]} {
  error "library name $::env(HANDOFF_LIBRARY) names no corner"
}
foreach name {RAST_TOP_VIEW_CLOCK_TRANSITION RAST_VIEW_DATA_TRANSITIONS} {
  if {![info exists ::env($name)] || ![dict exists $::env($name) $corner]} {
    error "$name gives no value for the $corner corner"
  }
}
dict for {port transition} [dict get $::env(RAST_TOP_VIEW_CLOCK_TRANSITION) $corner] {
  lassign $transition rise fall
  set_input_transition -rise $rise [get_ports $port]
  set_input_transition -fall $fall [get_ports $port]
}

# TIMING VIEW
source [file join [file dirname [info script]] .. common timing_view.tcl]
# The min view (NAME_min.lib beside NAME.lib) is read with read_liberty -min for hold. The clock pins'
# arcs are corrected against the budgets' driver.
write_timing_view $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB) [dict get $::env(RAST_VIEW_DATA_TRANSITIONS) $corner] \
  [file rootname $::env(HANDOFF_LIB)]_min.lib {sg13g2_buf_4 X}

# PORT REGISTER CLOCKS
# Sourced by post_cts.tcl once the tree is built and the constraints are read, ahead of the timing
# repair. The east edge's port registers west of the crossing take the west arm's clock, about
# 0.9 ns ahead of the others at the slow corner (address_east[7] at 2.349 ns against a mean of
# 3.255, development build of the top of commit 186a71c), which breaks the port skew limit of
# 0.5 ns. Each port register whose clock arrives more than RAST_PORT_CLOCK_EARLY before the port
# registers' mean, on the placement estimate at the slow corner, gets a delay cell
# (RAST_PORT_CLOCK_DELAY) on its clock pin, and again until it is within that or three cells have
# gone in.
source [file join [file dirname [info script]] port_registers.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_registers [rast_east_port_registers]
proc rast_port_arrivals {names} {
  set arrivals {}
  foreach name $names {
    lappend arrivals [get_property [get_pins "$name/CLK"] arrival_max_rise]
  }
  return $arrivals
}
set names [lsort [dict keys $port_registers]]
set arrivals [rast_port_arrivals $names]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set early $::env(RAST_PORT_CLOCK_EARLY)
set delayed 0
foreach name $names arrival $arrivals {
  set cells 0
  while {$arrival < $mean - $early && $cells < 3} {
    set pin [get_pins "$name/CLK"]
    set inst [dict get $port_registers $name]
    set inst [lindex $inst 0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
    insert_buffer -buffer_cell $::env(RAST_PORT_CLOCK_DELAY) -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -location $location -buffer_name port_clock_delay -net_name port_clock_net
    incr cells
    incr delayed
    estimate_parasitics -placement
    set before $arrival
    set arrival [get_property $pin arrival_max_rise]
    puts "port_clock: $name clock at [format %.3f $before] ns, mean [format %.3f $mean], after delay cell $cells [format %.3f $arrival]"
  }
}
puts "port_clock: [llength $names] east-edge port registers, mean clock arrival [format %.3f $mean] ns, $delayed delay cells"

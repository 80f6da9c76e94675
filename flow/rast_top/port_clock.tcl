# PORT REGISTER CLOCKS
# Sourced by post_cts.tcl once the tree is built and the constraints are read, ahead of the timing
# repair. Sign-off holds each port register's clock within the port skew limit (0.5 ns) of the
# clock's mean arrival at all the top's registers, not of the port registers' own mean: on the top
# of commit fab182f, whose delay cells aimed at the port registers' mean, the reference was
# 2.929 ns at the slow corner and 28 of 52 port registers came at 3.16 to 3.62 ns.
# Here the reference is the mean arrival at the clock pins of the top's clk_core registers, clock
# gates left out, on the placement estimate at the slow corner. Each east-edge port register whose
# clock arrives more than RAST_PORT_CLOCK_EARLY before it gets a delay cell (RAST_PORT_CLOCK_DELAY)
# on its clock pin, and again until it is within that or three cells have gone in. A port register
# later than RAST_PORT_CLOCK_EARLY after it is reported: a delay cell cannot make it earlier, and
# the tree's own hook places those registers (clock_tree.tcl).
source [file join [file dirname [info script]] port_registers.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_registers [rast_east_port_registers]

# The mean clk_core arrival at the top's registers.
proc rast_clock_mean {clock} {
  set count 0
  set sum 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] eq $::env(RAST_CLOCK_GATE_CELL)} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
      error "port_clock.tcl: no timing pin for [$inst getName]/CLK"
    }
    if {$clock ni [lmap object [get_property $pin clocks] {get_full_name $object}]} continue
    incr count
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  if {$count == 0} {
    error "port_clock.tcl: no register on $clock"
  }
  return [list [expr {$sum / $count}] $count]
}

set names [lsort [dict keys $port_registers]]
lassign [rast_clock_mean clk_core] mean registers
set early $::env(RAST_PORT_CLOCK_EARLY)
set delayed 0
set late {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach name $names {
  set pin [get_pins "$name/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  set cells 0
  while {$arrival < $mean - $early && $cells < 3} {
    set inst [lindex [dict get $port_registers $name] 0]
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
  if {$arrival > $mean + $early} {
    lappend late $name
    puts "port_clock: $name clock at [format %.3f $arrival] ns, later than the mean [format %.3f $mean] by more than $early"
  }
}
puts "port_clock: [llength $names] east-edge port registers, mean clock arrival [format %.3f $mean] ns at $registers\
  clk_core registers, $delayed delay cells, [llength $late] port registers late"

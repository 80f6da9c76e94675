# WEAK DRIVERS ON LONG WIRES
# The repair on routed parasitics cuts wires over RAST_MAX_WIRE_LENGTH, and its wire buffer can
# stand at the far end: an sg13g2_nor3_1 beside the FIFO drove 447 um round the macro to its
# wire buffer, and sign-off's extraction read 2.532 ns of slew at the slow corner against the
# Liberty limit of 2.507 (top of commit ce37d83; the same net read 2.827 ns on the top of
# 186a71c), where this step's estimate had kept it inside the repair's margin. Sourced by
# global_route.tcl after the repair: a net driven by a cell of the weakest drive (_1) whose loads
# lie further than RAST_WEAK_DRIVER_REACH from the driver gets a RAST_WEAK_DRIVER_BUFFER beside
# the driver, which takes those loads. Clock nets, nets with a port and nets driven by a macro
# are left as they are. The caller legalizes and routes the change.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(RAST_WEAK_DRIVER_REACH) * $dbu}]
set buffered 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![string match sg13g2_*_1 [$master getName]]} continue
  if {[string match clk* [$inst getName]] || [string match clocktree* [$inst getName]]} continue
  lassign [$inst getLocation] dx dy
  set far {}
  set span 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set far {}
      break
    }
    set load [$iterm getInst]
    # A macro's or a partition's pin lies anywhere on it, not at its origin.
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $reach} {
      lappend far [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      set span [expr {max($span, $distance)}]
    }
  }
  if {[llength $far] == 0} continue
  insert_buffer -buffer_cell $::env(RAST_WEAK_DRIVER_BUFFER) -net [$net getName] -load_pins $far \
    -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
    -buffer_name weak_driver_buffer -net_name weak_driver_net
  incr buffered
  puts "weak_drivers: [$inst getName] ([$master getName]) drives [llength $far] loads up to\
    [format %.0f [expr {$span / $dbu}]] um away; buffered beside it"
}
puts "weak_drivers: $buffered weak drivers buffered"

# WEAK DRIVERS ON LONG WIRES
# The repair on routed parasitics cuts wires over RAST_MAX_WIRE_LENGTH, and its wire buffer can
# stand at the far end: an sg13g2_nor3_1 beside the FIFO drove 447 um round the macro to its
# wire buffer, and sign-off's extraction read 2.532 ns of slew at the slow corner against the
# Liberty limit of 2.507 (top of commit ce37d83; the same net read 2.827 ns on the top of
# 186a71c), where this step's estimate had kept it inside the repair's margin. Sourced by
# global_route.tcl after the repair: a net driven by a cell of the weakest drive (_1) whose loads
# lie further than RAST_WEAK_DRIVER_REACH from the driver, and whose slew at those loads this
# step estimates above RAST_WEAK_DRIVER_SLEW, gets a RAST_WEAK_DRIVER_BUFFER beside the driver,
# which takes those loads. Clock nets, nets with a port and nets driven by a macro are left as
# they are. The caller legalizes and routes the change.
#
# The slew bound: on the top of the development build dev6 this step estimated 1.70 ns on the
# nor3_1's loads where sign-off's extraction read 2.534, two thirds of it. The bound of 1.0 ns
# (40% of the limit) leaves room for an estimate at half of the extraction. Without it, the rule
# took 201 nets (make signoff run of commit 54153d1), the repair that follows added 174 hold
# buffers against 3 without the rule (dev6), and that top's detailed routing did not converge;
# on dev6's global route the bound keeps 24 of 193 such nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(RAST_WEAK_DRIVER_REACH) * $dbu}]
set slew_bound $::env(RAST_WEAK_DRIVER_SLEW)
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
  set slew 0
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
      set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      lappend far $pin
      set span [expr {max($span, $distance)}]
      set pin_slew [get_property $pin slew_max]
      if {$pin_slew eq ""} {
        error "weak_drivers.tcl: no slew at [get_full_name $pin]"
      }
      set slew [expr {max($slew, $pin_slew)}]
    }
  }
  if {[llength $far] == 0 || $slew <= $slew_bound} continue
  insert_buffer -buffer_cell $::env(RAST_WEAK_DRIVER_BUFFER) -net [$net getName] -load_pins $far \
    -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
    -buffer_name weak_driver_buffer -net_name weak_driver_net
  incr buffered
  puts "weak_drivers: [$inst getName] ([$master getName]) drives [llength $far] loads up to\
    [format %.0f [expr {$span / $dbu}]] um away at [format %.3f $slew] ns; buffered beside it"
}
puts "weak_drivers: $buffered weak drivers buffered"

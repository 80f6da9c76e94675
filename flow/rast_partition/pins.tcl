# INTERFACE PINS
# The pins lie on both interface edges at the north-east corner, which meets the array centre in R0. The span bus and the sweep commands, which every partition takes from the strip, face the horizontal channel on the north edge. Everything else faces the vertical channel on the east edge, so that the partitions of each column face each other across it and the readout, scan and status wires leave the crossing north and south instead of running through it. Clock and reset lie in the middle of the east group.
set north_order {
  span_valid span_column span_low span_high sweep_start sweep_clear cfg_decay_shift
}
set east_order {
  rd_data_high rd_valid rd_req rd_addr clk_core rst_core_n part_index scan_en test_mode
  scan_in scan_out span_almost_full sweep_busy rd_data_low
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set signals {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend signals [$term getName]
  }
}

# The bits of a bus in index order. rd_data is split into halves either side of the clock.
proc rast_bits {signals name} {
  set low 0
  set high 1000
  switch $name {
    rd_data_low { set name rd_data; set high 15 }
    rd_data_high { set name rd_data; set low 16 }
  }
  set bits {}
  foreach signal $signals {
    set index 0
    regexp {\[([0-9]+)\]$} $signal -> index
    if {[regsub {\[[0-9]+\]$} $signal ""] eq $name && $index >= $low && $index <= $high} {
      lappend bits [list $index $signal]
    }
  }
  if {![llength $bits]} {
    error "pins.tcl: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set north_pins [concat {*}[lmap name $north_order {rast_bits $signals $name}]]
set east_pins [concat {*}[lmap name $east_order {rast_bits $signals $name}]]
if {[llength $north_pins] + [llength $east_pins] != [llength $signals]} {
  error "pins.tcl: the order names [expr {[llength $north_pins] + [llength $east_pins]}] of [llength $signals] ports"
}

# SPREAD
# Each group sits on tracks over the last RAST_PIN_SPREAD um of its edge, ending 9.6 um from the corner, so that the channel at the top can reach each pin beside its neighbours. North pins are on Metal4 (0.48 um tracks), east pins on Metal3 (0.42 um tracks).
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]

set step [expr {$::env(RAST_PIN_SPREAD) / ([llength $north_pins] - 1)}]
set index 0
foreach pin [lreverse $north_pins] {
  set x [expr {round(($die_right - 9.6 - $index * $step) / 0.48) * 0.48}]
  place_pin -pin_name $pin -layer Metal4 -location [list $x [expr {$die_top - 0.6}]] -pin_size {0.26 1.2} \
    -force_to_die_boundary
  incr index
}

set step [expr {$::env(RAST_PIN_SPREAD) / ([llength $east_pins] - 1)}]
set index 0
foreach pin $east_pins {
  set y [expr {round(($die_top - 9.6 - $index * $step) / 0.42) * 0.42}]
  place_pin -pin_name $pin -layer Metal3 -location [list [expr {$die_right - 0.6}] $y] -pin_size {1.2 0.26} \
    -force_to_die_boundary
  incr index
}

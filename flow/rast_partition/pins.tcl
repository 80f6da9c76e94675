# INTERFACE PINS
# All pins lie on the north edge at its east end, where the array centre is in R0. West to
# east: spans and sweeps, which come from the strip, then the readout request, the clock and
# reset in the middle of the group, test pins, and the readout data nearest the centre.
set order {
  span_valid span_column span_low span_high span_almost_full
  sweep_start sweep_clear cfg_decay_shift sweep_busy rd_req rd_addr
  clk_core rst_core_n part_index scan_en test_mode scan_in scan_out rd_valid rd_data
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set signals {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend signals [$term getName]
  }
}

set pins {}
foreach name $order {
  set bits {}
  foreach signal $signals {
    set index 0
    regexp {\[([0-9]+)\]$} $signal -> index
    if {[regsub {\[[0-9]+\]$} $signal ""] eq $name} {
      lappend bits [list $index $signal]
    }
  }
  if {![llength $bits]} {
    error "pins.tcl: no port $name"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
if {[llength $pins] != [llength $signals]} {
  error "pins.tcl: the order names [llength $pins] of [llength $signals] ports"
}

# SPREAD
# Pins sit on Metal4 tracks (0.48 um) over the last RAST_PIN_SPREAD um of the edge, so that
# the channel at the top can reach each one beside its neighbours.
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]
set east_end [expr {$die_right - 9.6}]
set step [expr {$::env(RAST_PIN_SPREAD) / ([llength $pins] - 1)}]
set index 0
foreach pin [lreverse $pins] {
  set x [expr {round(($east_end - $index * $step) / 0.48) * 0.48}]
  place_pin -pin_name $pin -layer Metal4 -location [list $x [expr {$die_top - 0.6}]] -pin_size {0.26 1.2} \
    -force_to_die_boundary
  incr index
}

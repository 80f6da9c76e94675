# SPLICE
# The new wires of the touched nets are copied from the scratch session's database into the
# patched database. No other net's wire is written, so every untouched net keeps its wires and vias
# exactly. Layers and vias are matched by name.
source [file join [file dirname [info script]] .. common route_violations.tcl]
source [file join [file dirname [info script]] wires.tcl]

set lap_start [clock milliseconds]
set report [open $::env(REPORTS_DIR)/metal_splice.rpt w]

read_db $::env(METAL_PATCHED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $::env(METAL_SCRATCH)
set scratch_block [[$scratch getChip] getBlock]
lap "read"

set touched {}
set stream [open $::env(METAL_TOUCHED)]
foreach name [split [read $stream] "\n"] {
  if {$name ne ""} {
    lappend touched $name
  }
}
close $stream

# COPY
# Non-default rules are not copied, so a touched net with one stops the splice.
set copied 0
foreach name $touched {
  set source [$scratch_block findNet $name]
  set destination [$block findNet $name]
  if {$source eq "NULL" || $destination eq "NULL" || [$destination isSpecial]} {
    error "splice_touched.tcl: touched net $name is missing or special"
  }
  if {[$source getNonDefaultRule] ne "NULL"} {
    error "splice_touched.tcl: $name has a non-default rule"
  }
  if {[$destination getWire] ne "NULL"} {
    odb::dbWire_destroy [$destination getWire]
  }
  if {[$source getWire] eq "NULL"} continue
  copy_wire [$source getWire] $destination
  if {[shape_names [$source getWire]] ne [shape_names [$destination getWire]]} {
    error "splice_touched.tcl: the copy of $name differs from its route"
  }
  incr copied
}
note "spliced     $copied wires of [llength $touched] touched nets"
lap "splice"

# CHECKS
# The router's rule check and the antenna check run on the whole spliced layout, where the new
# wires meet the held ones as they will at sign-off.
if {![design_is_routed]} {
  error "splice_touched.tcl: the spliced layout has unrouted nets"
}
drt::check_drc -output_file $::env(REPORTS_DIR)/metal_check_drc.rpt
lassign [rast_route_violations $::env(REPORTS_DIR)/metal_check_drc.rpt] violations violation_nets
note "check_drc   $violations violations on [llength $violation_nets] nets: $violation_nets"
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/metal_check_antennas.log]
note "antennas    $antenna_nets nets over the ratio"
lap "checks"

write_db $::env(METAL_ROUTED)
lap "write"
close $report
if {$violations > 0 || $antenna_nets > 0} {
  error "splice_touched.tcl: $violations rule violations and $antenna_nets antenna nets in $::env(METAL_ROUTED)"
}

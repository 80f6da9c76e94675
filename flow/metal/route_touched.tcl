# SCRATCH SESSION
# An ordinary incremental route moves the neighbours of the nets that it routes, whatever their
# wire type or dont_touch: on the late-kit top of release 1.3 it changed the wires of 56 other nets
# while routing 28 new ones. So the patched layout is read from its DEF into a session of its own,
# in which every net outside the touched list becomes a special net with its wires and vias as
# special shapes, which both routers take as fixed metal. Only the touched nets are routed, and
# splice_touched.tcl copies their wires into the patched database.
source [file join [file dirname [info script]] .. common route_violations.tcl]
source [file join [file dirname [info script]] wires.tcl]

set lap_start [clock milliseconds]
set report [open $::env(REPORTS_DIR)/metal_route.rpt w]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_PATCHED_DEF)
set block [ord::get_db_block]
lap "read"

# TOUCHED NETS
set touched [dict create]
set stream [open $::env(METAL_TOUCHED)]
foreach name [split [read $stream] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_touched.tcl: touched net $name is not in the patched layout"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "route_touched.tcl: touched net $name is a supply or special net"
  }
  dict set touched $name $net
}
close $stream

# HELD NETS
# A held net's wire is replaced by special shapes of exactly its segments, vias and patches in this
# session only.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [wire_shapes $wire]
  foreach shape $shapes {
    lassign $shape kind object x1 y1 x2 y2 x y
    if {$kind eq "via"} {
      odb::dbSBox_create $special $object $x $y NONE
    } else {
      odb::dbSBox_create $special $object $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  return [llength $shapes]
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  incr held_shapes [hold_net $net]
  incr held
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "held        $held nets as $held_shapes special shapes"
note "touched     [dict size $touched] nets"
lap "hold"

# GLOBAL ROUTE
# The level's layers and adjustments, as its flow routes. METAL_MAX_ROUTING_LAYER can keep the
# touched nets off the upper layers, so that fewer masks change.
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
if {[info exists ::env(METAL_MAX_ROUTING_LAYER)] && $::env(METAL_MAX_ROUTING_LAYER) ne ""} {
  set layers $::env(MIN_ROUTING_LAYER)-$::env(METAL_MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
}
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt
lap "global route"

# ANTENNAS BY JUMPERS
# Only jumpers are allowed, since a diode is a new cell. They go into the global route, which the
# detailed route then follows. Two misses were seen on a test branch of 1.7 mm from the test_mode
# port: on TopMetal1 (ratio 3,437 against 200) no jumper can rise above the top layer, and kept to
# Metal5 the branch came out at 813 on Metal4 where the global route's check had found nothing.
# The antenna check of the spliced layout then stops the step.
repair_antennas -jumper_only -iterations $::env(METAL_ANTENNA_ROUNDS) -ratio_margin $::env(METAL_ANTENNA_MARGIN)
lap "jumpers"

# DETAILED ROUTE
set arguments [list -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
lap "detailed route"
# A violation against a held shape can be false here. The router kept one Metal2 spacing between a
# rerouted net and a held one through all its iterations, and the rule check of the spliced layout
# found none there. That check in splice_touched.tcl is the one that counts.
lassign [rast_route_violations $::env(REPORTS_DIR)/metal_route_drc.rpt] violations violation_nets
note "route       $violations violations on [llength $violation_nets] nets"
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log]
note "antennas    $antenna_nets nets over the ratio"
if {![design_is_routed]} {
  error "route_touched.tcl: touched nets are left unrouted"
}
lap "checks"

# RESULT
# The scratch database is only the source of the new wires: its held nets are special.
write_db $::env(METAL_SCRATCH)
lap "write"
close $report

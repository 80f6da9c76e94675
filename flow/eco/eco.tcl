source $::env(SCRIPTS_DIR)/load.tcl

# DATABASE ON THE UPDATED KIT
# The database keeps its own technology, and setRC.tcl writes the updated layer
# capacitance into it. The parasitics are the extraction of this database.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(RAST_FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(ECO_ROUTE_ADJUST)
set block [ord::get_db_block]
set database [ord::get_db]
set round $::env(ECO_ROUND)
set output $::env(RESULTS_DIR)/5_eco_$round
set ::report [open $::env(REPORTS_DIR)/eco.rpt a]
source [file join [file dirname [info script]] .. common route_violations.tcl]
# Wire shapes and copies; its note and lap are replaced by this round's own below.
source [file join [file dirname [info script]] .. metal wires.tcl]

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc lap {step} {
  set now [clock milliseconds]
  note [format "time        round %d %-22s %7.1f s" $::round $step [expr {($now - $::lap_start) / 1000.0}]]
  set ::lap_start $now
}

# Instance name to master, location and orientation.
proc placed_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Net name to its sorted instance pins.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# Every placed cell outside the list is locked while the placer or the antenna repair runs.
proc locked {movable script} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  uplevel 1 $script
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The router's own report missed two TopMetal1 wires 1.46 um apart that its full route had
# drawn (top ECO of commit 8e98c43, round 1), and sign-off failed on them. The whole layout is
# therefore checked again by the router's rule check, and both reports count.
# The rule check stopped with ODB-0269 on writing its markers after a cleanup route (FIFO_LEVEL
# ECO of commit 2172dec). The router's own report then counts alone, and the note says so.
proc route_findings {} {
  lassign [rast_route_violations $::env(REPORTS_DIR)/eco_route_drc.rpt] routed routed_nets
  if {[catch {drt::check_drc -output_file $::env(REPORTS_DIR)/eco_check_drc.rpt} message]} {
    note "route       round $::round rule check stopped ($message), the router's report counts alone"
    return [list $routed $routed_nets]
  }
  lassign [rast_route_violations $::env(REPORTS_DIR)/eco_check_drc.rpt] checked checked_nets
  return [list [expr {$routed + $checked}] [lsort -unique [concat $routed_nets $checked_nets]]]
}

# DRT-1231 names a pin that the router found no access point for, often on a net that the
# ECO did not touch. Those nets lose their wires too and the route is run again.
proc route_detailed {} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} {
      # The nets of violations that the router's iterations left are routed again, globally and in
      # detail: the top's full route ended its 64 iterations on 11 (ECO of commit cf0440c).
      lassign [route_findings] count names
      for {set cleanup 1} {$count > 0 && $cleanup <= $::env(ECO_ROUTE_CLEANUP_ROUNDS)} {incr cleanup} {
        if {[rast_route_again $names] == 0} break
        note "route       round $::round $count violations, their [llength $names] nets routed again"
        detailed_route {*}$arguments
        lassign [route_findings] count names
      }
      # At the top, nets still shorted with a partition are routed again on guides that keep
      # them in the channels, as after the frozen top's route (flow/rast_top/partition_shorts.tcl).
      if {$count > 0 && [info exists ::env(ECO_CROSSING_CUTS)] && $::env(ECO_CROSSING_CUTS) == 1} {
        source [file join [file dirname [info script]] .. rast_top partition_shorts.tcl]
        set shorted [rast_partition_shorts $::env(REPORTS_DIR)/eco_route_drc.rpt]
        if {$shorted > 0} {
          note "route       round $::round $shorted nets shorted with a partition routed again on channel guides"
          detailed_route {*}$arguments
          lassign [route_findings] count names
        }
      }
      note "route       round $::round $count violations left"
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach name [regexp -all -inline {[^\s/]+/[^\s/]+} $message] {
      set iterm [$::block findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    if {$nets eq {}} {
      error "no pin found in: $message"
    }
    foreach net [lsort -unique $nets] {
      note "reroute     [$net getName] after DRT-1231"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed routing still stops on DRT-1231 after three attempts"
}

set ::lap_start [clock milliseconds]
remove_fillers
set start [placed_cells]
set start_pins [net_pins]
# ECO_FULL_ROUTE: every signal net is routed again from a new global route when the round
# changed more than ECO_FULL_ROUTE_NETS nets (see ROUTING). The incremental route is started in
# either case: the resizer's buffer removal reads its grid, and crashed in
# GlobalRouter::getPinGridPositions without it (top ECO of commit cf0440c).
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) == 1}]
global_route -start_incremental -allow_congestion

# NETLIST PATCH
# ECO_PATCH names the cones of a functional change (scripts/eco_cone.py), which the first round
# puts in ahead of its repair. Such an ECO runs on the kit as released, which bars no cell.
if {[info exists ::env(ECO_PATCH)]} {
  set replacement {}
  if {$round == 1} {
    source [file join [file dirname [info script]] netlist_patch.tcl]
    rast_netlist_patch $::env(ECO_PATCH)
    # ECO_CROSSING_NETS, a list of nets by name, is set by no build since commit aec5e4c
    # (crossing_repeaters.tcl).
    if {[info exists ::env(ECO_CROSSING_NETS)]} {
      source [file join [file dirname [info script]] crossing_repeaters.tcl]
    }
    lap "netlist patch"
  }
} else {
  # BANNED CELLS
  # Buffers and inverters take the next drive of their own footprint. A banned delay cell
  # becomes sg13g2_dlygate4sd3_1 where its path keeps the setup margin with the longer delay,
  # and otherwise a pair of sg13g2_buf_2, and hold repair then makes up any shortfall. No
  # allowed scan flop has both an asynchronous set and reset, so an sg13g2_sdfbbp_1 stops the ECO.
  set replacement {
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_inv_1 sg13g2_inv_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_sdfbbp_1 {}
  }
}
dict for {banned allowed} $replacement {
  if {$banned ni $::env(DONT_USE_CELLS)} {
    error "$banned is not barred in $::env(PLATFORM_DIR)/config.mk"
  }
}
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $replacement $master]} {
    dict lappend found $master $inst
  }
}
foreach master [dict keys $replacement] {
  set count [expr {[dict exists $found $master] ? [llength [dict get $found $master]] : 0}]
  note [format "banned      round %d %-24s %6d" $round $master $count]
}
if {[dict exists $found sg13g2_sdfbbp_1]} {
  error "no allowed scan flop replaces [llength [dict get $found sg13g2_sdfbbp_1]] sg13g2_sdfbbp_1 instances"
}

set micron [$block getDbUnitsPerMicron]
set buffer [$database findMaster sg13g2_buf_2]
set pairs 0
dict for {master instances} $found {
  set allowed [$database findMaster [dict get $replacement $master]]
  foreach inst $instances {
    $inst swapMaster $allowed
    if {[$allowed getName] ne "sg13g2_dlygate4sd3_1"} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {[get_property $pin slack_max] >= $::env(ECO_SETUP_MARGIN)} continue
    $inst swapMaster $buffer
    set location [lmap value [$inst getLocation] {expr {double($value) / $micron}}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] \
      -buffer_name eco_pair_[$inst getName] -location $location
    incr pairs
  }
}
if {$pairs > 0} {
  note "pairs       round $round $pairs delay cells replaced by two sg13g2_buf_2"
}
lap "banned cells"

# CLOCK ROUTES
# In round ECO_CLOCK_ROUTE_ROUND, each clock net named in ECO_CLOCK_ROUTES takes back its wire
# from ECO_CLOCK_ROUTE_SOURCE, the database that the ECO started from, where its pins stand as
# they stand here. Nets whose wires now lie on or within a spacing of that wire lose theirs and
# are routed again, incrementally, around it. In the late-kit top ECO, round 1's full route drew
# the feed of the performance counters' clock gate (clk_core_gate_feed4097) with 1,777 um of wire,
# 1,005 of them on Metal5, against 856 um on Metal2 and Metal3 in the FIFO_LEVEL top. The slower
# edge at the 1x gate put its registers' clock 0.25 ns later, and one of them stood 0.525 ns
# behind the clock's mean at the slow corner, against sign-off's port skew limit of 0.5 ns. An
# incremental route of the feed alone drew it long again, and keeping every clock wire in round
# 1's full route tripled that route's overflow (runs/fifo_level.rst).
# That round repairs nothing: its parasitics are the last extraction's, from before the wires
# it restores, and in a trial of such a round a setup repair swapped two pins on the FIFO_LEVEL
# cone on its estimate, which read -0.019 ns once routed and extracted. Its own extraction reports
# setup and hold, and a later round repairs as any other does.
# ECO_CLOCK_ROUTE_PINS names such a net by a clock pin that it drives (instance/pin), since the
# tree's net names change from one build of the frozen top to the next.
set clock_round [expr {[info exists ::env(ECO_CLOCK_ROUTE_ROUND)] && $round == $::env(ECO_CLOCK_ROUTE_ROUND)}]
set cleared [dict create]
if {$clock_round} {
  set clock_routes [expr {[info exists ::env(ECO_CLOCK_ROUTES)] ? $::env(ECO_CLOCK_ROUTES) : {}}]
  if {[info exists ::env(ECO_CLOCK_ROUTE_PINS)]} {
    foreach pin $::env(ECO_CLOCK_ROUTE_PINS) {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL" \
            || [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] eq "NULL"} {
        error "eco.tcl: no net on the clock pin $pin"
      }
      lappend clock_routes [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
    }
  }
  if {[llength $clock_routes] == 0} {
    error "eco.tcl: round $round restores clock routes, but none is named"
  }
  set source_database [odb::dbDatabase_create]
  odb::read_db $source_database $::env(ECO_CLOCK_ROUTE_SOURCE)
  set source_block [[$source_database getChip] getBlock]
  set ::tech [$database getTech]
  set ::block $block
  # A shape as {layer xMin yMin xMax yMax}, a via as each of its boxes.
  proc routing_boxes {wire} {
    set boxes {}
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "layer"} {
        lappend boxes [list [[lindex $shape 1] getName] {*}[lrange $shape 2 5]]
        continue
      }
      lassign $shape kind via x1 y1 x2 y2 x y
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
    return $boxes
  }
  proc wire_length {wire} {
    set length 0
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] ne "layer"} continue
      lassign $shape kind layer x1 y1 x2 y2
      incr length [expr {max($x2 - $x1, $y2 - $y1)}]
    }
    return [expr {double($length) / [$::block getDbUnitsPerMicron]}]
  }
  proc placed_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }]]
  }
  set restored {}
  set keep_out [dict create]
  foreach name $clock_routes {
    set net [$block findNet $name]
    set source_net [$source_block findNet $name]
    if {$net eq "NULL" || $source_net eq "NULL" || [$net getSigType] ne "CLOCK" || [$source_net getWire] eq "NULL"} {
      error "eco.tcl: $name is not a routed clock net in both databases"
    }
    if {[placed_pins $net] ne [placed_pins $source_net]} {
      error "eco.tcl: the pins of $name differ from [file tail $::env(ECO_CLOCK_ROUTE_SOURCE)]"
    }
    if {[$net getNonDefaultRule] ne "NULL" || [$source_net getNonDefaultRule] ne "NULL"} {
      error "eco.tcl: $name has a non-default rule"
    }
    foreach box [routing_boxes [$source_net getWire]] {
      lassign $box layer x1 y1 x2 y2
      set space [[$::tech findLayer $layer] getSpacing]
      dict lappend keep_out $layer [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
    }
    lappend restored $net $source_net
  }
  foreach other [$block getNets] {
    if {[$other getSigType] in {POWER GROUND} || [$other isSpecial] || [$other getWire] eq "NULL"} continue
    if {[$other getName] in $clock_routes} continue
    foreach box [routing_boxes [$other getWire]] {
      lassign $box layer x1 y1 x2 y2
      if {![dict exists $keep_out $layer]} continue
      foreach area [dict get $keep_out $layer] {
        lassign $area a1 b1 a2 b2
        if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
          dict set cleared [$other getName] 1
          break
        }
      }
      if {[dict exists $cleared [$other getName]]} break
    }
  }
  # Each cleared net loses its wires, and a pin taken off and put back marks it for the
  # incremental route, as rast_route_again does.
  foreach name [dict keys $cleared] {
    set other [$block findNet $name]
    odb::dbWire_destroy [$other getWire]
    set iterm [lindex [$other getITerms] 0]
    $iterm disconnect
    $iterm connect $other
  }
  foreach {net source_net} $restored {
    odb::dbWire_destroy [$net getWire]
    copy_wire [$source_net getWire] $net
    if {[shape_names [$source_net getWire]] ne [shape_names [$net getWire]]} {
      error "eco.tcl: the copy of [$net getName] differs from its source"
    }
    note [format "clock       round %d %s restored, %.1f um of segments, %d nets cleared" $round [$net getName] \
      [wire_length [$net getWire]] [dict size $cleared]]
  }
  odb::dbDatabase_destroy $source_database
  lap "clock routes"
}

# REPAIR ON THE NEW CAPACITANCE
# repair_timing can stop with RSZ-0074 on a net whose global route reaches only some of its
# pins (top ECO of commit 8e98c43, round 3, on a net that repair_design had split). A global
# route of the whole design left the net so. The repair is then run once more on parasitics
# estimated from placement.
proc repair_routed {arguments} {
  if {![catch {repair_timing {*}$arguments} message]} {
    return
  }
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  note "repair      round $::round RSZ-0074, repair on placement parasitics"
  estimate_parasitics -placement
  repair_timing {*}$arguments
}

# Repair keeps each cell's footprint, so that swaps stay in place. ECO_MATCH_FOOTPRINT = 0 frees
# it: the FIFO_LEVEL patch brings its cones at synthesis sizes, and its longest path, from the
# write pointer's synchronizer through the subtractor and the compare, missed setup by 0.08 ns
# with footprint-matched repair alone (flat timing, runs/fifo_level.rst).
set footprint {-match_cell_footprint}
if {[info exists ::env(ECO_MATCH_FOOTPRINT)] && $::env(ECO_MATCH_FOOTPRINT) == 0} {
  set footprint {}
}
if {!$clock_round} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) {*}$footprint
  # ECO_SKIP_PIN_SWAP = 1 keeps the setup repair from swapping pins. In the FIFO_LEVEL ECO of the
  # spare-clock-gate frozen top, each round's swaps on the high_water cone, judged on estimates
  # for the nets they reroute, moved its critical path between two nand3_1 gates (no larger size
  # in the kit) that drove 60 to 80 fF of wire, and the extraction read -0.055 to -0.147 ns in
  # every one of five rounds after the repair had seen +0.25 ns.
  set swaps [expr {[info exists ::env(ECO_SKIP_PIN_SWAP)] && $::env(ECO_SKIP_PIN_SWAP) == 1 ? {-skip_pin_swap} : {}}]
  repair_routed [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$footprint {*}$swaps -verbose]

  # CONE REPAIR
  # ECO_CONE_CELLS names, as a glob, the cells of a functional change that an earlier ECO put in
  # at synthesis sizes. They alone are resized, without keeping footprints, to
  # ECO_CONE_SETUP_MARGIN, and every other cell is held; no buffer is added or removed and no pin
  # swapped. In the late-kit top ECO of the FIFO_LEVEL top, footprint-matched repair judged the
  # cone's high_water endpoints met after four pin swaps, and they read -0.123 ns once routed and
  # extracted; repair without footprints and to 0.25 ns over the whole top moved the route at the
  # crossing's corner into a partition (runs/fifo_level.rst). The FIFO_LEVEL ECO met the cone by
  # upsizing alone. Cone resizing on the first round of that ECO, which routes every net again,
  # left shorts with partitions at the crossing's corners after its cleanup, as two other first
  # rounds that changed more than footprint-matched repair did; ECO_CONE_ROUNDS names the rounds
  # that resize the cone, whose routes are incremental.
  if {[info exists ::env(ECO_CONE_CELLS)] && $round in $::env(ECO_CONE_ROUNDS)} {
    set cone [get_cells $::env(ECO_CONE_CELLS)]
    if {[llength $cone] == 0} {
      error "eco.tcl: ECO_CONE_CELLS $::env(ECO_CONE_CELLS) matches no cell"
    }
    set cone_names [dict create]
    foreach cell $cone {
      dict set cone_names [get_full_name $cell] 1
    }
    set held_cells [lmap cell [get_cells *] {
      if {[dict exists $cone_names [get_full_name $cell]]} continue
      set cell
    }]
    set_dont_touch $held_cells
    note "cone        round $round [llength $cone] cells free for resizing to $::env(ECO_CONE_SETUP_MARGIN) ns"
    repair_routed [list -setup -setup_margin $::env(ECO_CONE_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -verbose]
    unset_dont_touch $held_cells
  }
  repair_routed [list -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    {*}$footprint -verbose]
  lap "repair"
}

# CHANGES
set end [placed_cells]
set end_pins [net_pins]
set movable [dict create]
set added 0
set resized 0
dict for {name cell} $end {
  if {![dict exists $start $name]} {
    dict set movable $name 1
    incr added
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $cell 0]} {
    dict set movable $name 1
    incr resized
  }
}
set removed [expr {[dict size $start] + $added - [dict size $end]}]
set rewired [dict create]
dict for {name pins} $end_pins {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    dict set rewired $name 1
  }
}
foreach name [dict keys $cleared] {
  dict set rewired $name 1
}
if {[dict size $movable] == 0 && [dict size $rewired] == 0} {
  note "round $round     no change"
  filler_placement $::env(FILL_CELLS)
  write_db $output.odb
  write_sdc -no_timestamp $output.sdc
  close $::report
  exit
}

# PLACEMENT
locked $movable {
  detailed_placement
}
lap "legalize"

# NETS TO ROUTE AGAIN
set dirty $rewired
set moved 0
dict for {name cell} [placed_cells] {
  if {[dict exists $start $name] && [dict get $start $name] eq $cell} continue
  if {[dict exists $start $name] && [lrange [dict get $start $name] 1 end] ne [lrange $cell 1 end]} {
    incr moved
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] 1
    }
  }
}
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note [format "changes     round %d  %d swapped or resized, %d added, %d removed, %d moved, %d nets rerouted" \
  $round $resized $added $removed $moved [dict size $dirty]]

# ROUTING
# At the partition the changed nets are routed incrementally. At the top, whose channels carry
# every wire between the strip and the array, an incremental route of the 5,532 changed nets put
# 995 units of overflow on full gcells, and the detailed route stood at 259 shorts after 64
# iterations (top of commit 186a71c). There every signal net loses its wires and the top is
# routed again as the frozen flow routes it: a global route of all nets under the same
# arguments, layer adjustments and TopMetal1 obstructions (kept in the database), then the
# detailed route.
# A later round changes a few nets (41 in round 2 of the top's ECO of commit d0587ef, after 5,363
# in round 1). There the full route threw away a clean route: its detailed route, 0 violations
# in round 1, ended round 2 with 11 shorts on Metal5 beside the strip's clock taps after its
# cleanup rounds. A round that changes at most ECO_FULL_ROUTE_NETS nets routes only those,
# incrementally, as at the partition.
global_route -end_incremental -allow_congestion -verbose
if {$full_route && [dict size $dirty] <= $::env(ECO_FULL_ROUTE_NETS)} {
  note "routing     round $round [dict size $dirty] nets, at most $::env(ECO_FULL_ROUTE_NETS): routed incrementally"
  set full_route 0
}
if {$full_route} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  note "routing     round $round every signal net routed again ($rerouted wires removed)"
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  # ECO_CROSSING_CUTS: nets that the new global route draws through a partition's corner at the
  # crossing get a repeater there, as in the frozen top's flow (flow/rast_top/crossing_repeaters.tcl).
  if {[info exists ::env(ECO_CROSSING_CUTS)] && $::env(ECO_CROSSING_CUTS) == 1} {
    source [file join [file dirname [info script]] .. rast_top crossing_repeaters.tcl]
    set repeaters [rast_crossing_repeaters $::env(RESULTS_DIR)/eco_crossing_$round.guide \
      $::env(REPORTS_DIR)/eco_crossing_cuts_$round.txt $::env(REPORTS_DIR)/eco_congestion_crossing_$round.rpt]
    note "crossing    round $round $repeaters repeaters at the crossing (eco_crossing_cuts_$round.txt)"
  }
}
lap "global route"
filler_placement $::env(FILL_CELLS)
route_detailed
lap "detailed route"

# ANTENNAS
# Rerouted nets can break the antenna rule again. Diodes go beside their gates with every
# other cell locked, and the fillers make room. The repair aims ECO_ANTENNA_MARGIN percent under
# the limit: a wire buffer's input in the top's ECO came out of its one round at a ratio of 212
# against 200 (ECO of the top of commit fab182f).
for {set pass 1} {$pass <= $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr pass} {
  remove_fillers
  locked {} {
    repair_antennas -iterations 1 -allow_congestion -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  }
  filler_placement $::env(FILL_CELLS)
  route_detailed
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  note "antennas    round $round violations left after $::env(ECO_ANTENNA_ROUNDS) repairs (eco_antennas.log)"
}
lap "antennas"

# RESULT
if {![design_is_routed]} {
  error "the ECO database has unrouted nets"
}
global_connect
write_db $output.odb
write_sdc -no_timestamp $output.sdc
lap "write"
close $::report

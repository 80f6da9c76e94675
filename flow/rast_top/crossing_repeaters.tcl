# CUTS THROUGH THE PARTITIONS AT THE CROSSING
# Global routing costs a wire over a partition like any other overflow, so where the crossing of
# the channels overflows it draws a net that turns a corner of the crossing through the corner of
# a partition, on layers that the partition's abstract closes. The detailed router then has no
# legal place for the wire: on the frozen top of commit 2172dec two such nets ended on Metal1
# inside partitions 1 and 3 (six shorts, and 24 after three cleanup rounds on the same guides),
# which sign-off read as shorts, Metal1 spacing faults and LVS faults.
#
# rast_partition_cuts reads a guide file and returns the signal nets with a guide on Metal1 to
# Metal5 that reaches more than RAST_PARTITION_CUT_DEPTH um into a partition, with the distance
# of that guide from the crossing's centre. rast_crossing_repeaters writes the guides and gives
# each such net within RAST_CROSSING_REACH um of the centre a repeater (RAST_CROSSING_BUFFER) at
# the centre, so that each part of it runs along one channel, then legalizes and routes the new
# nets incrementally. A net with a cut further out, or a clock or other non-signal net (the tree
# builder marks its nets as clock nets), is reported and left as it is.
# The FIFO_LEVEL ECO of commit 2172dec's frozen top gave the two nets such repeaters by name, and
# its route came out clean.
source [file join [file dirname [file normalize [info script]]] geometry.tcl]

proc rast_crossing_centre {} {
  set layout [rast_layout]
  return [list [expr {[dict get $layout strip] + [dict get $layout width] + $::rast_channel_x / 2}] \
    [expr {[dict get $layout height] + $::rast_channel_y / 2}]]
}

proc rast_partition_cuts {guide_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set depth [expr {round($::env(RAST_PARTITION_CUT_DEPTH) * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rast_partition"} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] + $depth}] [expr {[$box yMin] + $depth}] \
      [expr {[$box xMax] - $depth}] [expr {[$box yMax] - $depth}]]
  }
  if {[llength $boxes] != 4} {
    error "crossing_repeaters: [llength $boxes] partitions, expected 4"
  }
  lassign [rast_crossing_centre] centre_x centre_y
  set centre_x [expr {$centre_x * $dbu}]
  set centre_y [expr {$centre_y * $dbu}]
  set stream [open $guide_file]
  set cuts [dict create]
  set net ""
  set lines 0
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 1 && $words ni {( )}} {
      set net [lindex $words 0]
      continue
    }
    if {[llength $words] == 1} continue
    if {[llength $words] != 5} {
      close $stream
      error "crossing_repeaters: unparsed guide line '$line'"
    }
    incr lines
    lassign $words x1 y1 x2 y2 layer
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} continue
    foreach box $boxes {
      lassign $box name bx1 by1 bx2 by2
      if {max($x1, $bx1) >= min($x2, $bx2) || max($y1, $by1) >= min($y2, $by2)} continue
      set dx [expr {max(0, max($x1 - $centre_x, $centre_x - $x2))}]
      set dy [expr {max(0, max($y1 - $centre_y, $centre_y - $y2))}]
      set distance [expr {hypot($dx, $dy) / $dbu}]
      if {![dict exists $cuts $net] || [lindex [dict get $cuts $net] 1] > $distance} {
        dict set cuts $net [list $name $distance $layer]
      }
    }
  }
  close $stream
  if {$lines == 0} {
    error "crossing_repeaters: no guides in $guide_file"
  }
  return $cuts
}

proc rast_crossing_repeaters {guide_file report_file congestion_file} {
  write_guides $guide_file
  set cuts [rast_partition_cuts $guide_file]
  lassign [rast_crossing_centre] centre_x centre_y
  set report [open $report_file w]
  puts $report "# net partition distance_from_crossing_um layer action"
  set chosen {}
  dict for {name cut} $cuts {
    lassign $cut partition distance layer
    set db_net [[ord::get_db_block] findNet $name]
    set net [get_nets -quiet $name]
    if {$db_net eq "NULL" || $net eq ""} {
      close $report
      error "crossing_repeaters: no net $name"
    }
    set action left
    if {[$db_net getSigType] eq "SIGNAL" && $distance <= $::env(RAST_CROSSING_REACH)} {
      lappend chosen $net
      set action repeater
    }
    puts $report [format "%s %s %.1f %s %s" $name $partition $distance $layer $action]
  }
  close $report
  puts "crossing_repeaters: [dict size $cuts] nets cut through a partition, [llength $chosen] get a repeater at the crossing"
  if {[llength $chosen] == 0} {
    return 0
  }
  # The incremental route takes -allow_congestion from its start too: without it, the parasitics
  # update behind the new nets' route stopped on GRT-0232 in the first top run with this step.
  global_route -start_incremental -allow_congestion
  foreach net $chosen {
    insert_buffer -buffer_cell $::env(RAST_CROSSING_BUFFER) -net $net -buffer_name crossing_repeater \
      -location [list $centre_x $centre_y]
  }
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
  return [llength $chosen]
}

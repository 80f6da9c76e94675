# SHORTS WITH A PARTITION
# Sourced by route_cleanup.tcl once its rounds are done. A net whose global route cuts a
# partition's corner at the crossing can end its detailed route on shorts inside the partition's
# obstruction, and routing it again globally draws the same cut (route_cleanup.tcl). Each net
# named in a remaining violation together with a partition instance here loses its guides inside
# the partitions, deeper than RAST_PARTITION_CUT_DEPTH um, and gets guides on Metal1 to Metal5
# over both channels within RAST_CROSSING_REACH um of the crossing's centre in their place. Its
# wires are removed and the detailed router routes it again on those guides, with every other
# net's route in place. In the first top run with crossing repeaters, u_readout.south_data[0]
# kept two Metal1 shorts inside partition 2 after the detailed route's 64 iterations.
source [file join [file dirname [file normalize [info script]]] crossing_repeaters.tcl]

proc rast_partition_short_nets {report} {
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources] && [regexp {inst:u_partition_\d} $sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $stream
  return [lsort -unique $nets]
}

proc rast_partition_shorts {report} {
  # Names compare without their escapes: the report and the guides escape a bus bit apart.
  set names [rast_partition_short_nets $report]
  if {![llength $names]} {
    return 0
  }
  set plain [lmap name $names {string map {\\ {}} $name}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layout [rast_layout]
  lassign [rast_crossing_centre] centre_x centre_y
  set reach $::env(RAST_CROSSING_REACH)
  set depth [expr {round($::env(RAST_PARTITION_CUT_DEPTH) * $dbu)}]
  set vertical_x1 [expr {[dict get $layout strip] + [dict get $layout width]}]
  set horizontal_y1 [dict get $layout height]
  set bands [list \
    [list [expr {$centre_x - $reach}] $horizontal_y1 [expr {$centre_x + $reach}] [expr {$horizontal_y1 + $::rast_channel_y}]] \
    [list $vertical_x1 [expr {$centre_y - $reach}] [expr {$vertical_x1 + $::rast_channel_x}] [expr {$centre_y + $reach}]]]
  set interiors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rast_partition"} continue
    set box [$inst getBBox]
    lappend interiors [list [expr {[$box xMin] + $depth}] [expr {[$box yMin] + $depth}] \
      [expr {[$box xMax] - $depth}] [expr {[$box yMax] - $depth}]]
  }

  # The guides of every net, as global routing and the repeaters left them.
  set old_file $::env(RESULTS_DIR)/partition_shorts_before.guide
  set new_file $::env(RESULTS_DIR)/partition_shorts_after.guide
  write_guides $old_file
  set stream [open $old_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set gcell 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 5} {
      lassign $words x1 y1 x2 y2
      foreach size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] {
        if {$size > 0 && ($gcell == 0 || $size < $gcell)} {
          set gcell $size
        }
      }
    }
  }
  if {$gcell == 0} {
    error "partition_shorts: no guide boxes in $old_file"
  }
  set die [$block getDieArea]
  set out [open $new_file w]
  set net ""
  set changed {}
  set dropped 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 1 && $words ni {( )}} {
      set net [lindex $words 0]
      puts $out $line
      continue
    }
    if {$words eq ")" && [string map {\\ {}} $net] in $plain} {
      # The channels' bands, out to whole gcells, on every layer that the partitions close.
      foreach band $bands {
        lassign $band x1 y1 x2 y2
        set x1 [expr {max([$die xMin], int(floor($x1 * $dbu / $gcell)) * $gcell)}]
        set y1 [expr {max([$die yMin], int(floor($y1 * $dbu / $gcell)) * $gcell)}]
        set x2 [expr {min([$die xMax], int(ceil($x2 * $dbu / $gcell)) * $gcell)}]
        set y2 [expr {min([$die yMax], int(ceil($y2 * $dbu / $gcell)) * $gcell)}]
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
          puts $out "$x1 $y1 $x2 $y2 $layer"
        }
      }
      lappend changed $net
      puts $out $line
      continue
    }
    if {[llength $words] == 5 && [string map {\\ {}} $net] in $plain} {
      lassign $words x1 y1 x2 y2 layer
      set inside 0
      foreach interior $interiors {
        lassign $interior ix1 iy1 ix2 iy2
        if {max($x1, $ix1) < min($x2, $ix2) && max($y1, $iy1) < min($y2, $iy2)} {
          set inside 1
        }
      }
      if {$inside && $layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        incr dropped
        continue
      }
    }
    puts $out $line
  }
  close $out
  if {[llength $changed] != [llength $names]} {
    error "partition_shorts: guides found for [llength $changed] of the nets [join $names {, }]"
  }
  read_guides $new_file
  foreach name $plain {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "partition_shorts: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "partition_shorts: [llength $names] nets routed again on the channels' guides ($dropped guide boxes inside partitions dropped): [join $names {, }]"
  return [llength $names]
}

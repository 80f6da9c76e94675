# SUPPLY VIA STACKS IN THE HORIZONTAL CHANNEL
# pdngen joins every Metal1 rail to every TopMetal1 strap above it by a stack of vias through
# Metal2 to Metal5. In the horizontal channel a strap of one net crosses every 11.7 um, and each
# stack's pads on Metal3 and Metal5 lie across the east-west tracks beside its rail, on all six
# rails of the channel. Here each strap keeps its stack on the rail of its net nearest the
# channel's edge; on the inner rails only the Metal1 to Metal2 via stays (the upper vias and their
# Metal5 pad go), and at every
# RAST_CHANNEL_GRID_BAR_EVERY-th strap of a net a Metal2 bar under the strap joins them to the
# kept stack. The bars stand far enough apart for the widest flip-flop between them, and a hard
# placement blockage keeps cells from under each, since the legalizer takes a Metal2 supply shape
# over a cell as an obstruction. The crossing gets no bar, so that its rows stay whole for cells;
# its inner rails run on to the bars either side.
source [file dirname [info script]]/geometry.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set metal2 [$tech findLayer Metal2]
set layout [rast_layout]
set south [expr {round([dict get $layout height] * $dbu)}]
set north [expr {round(([dict get $layout height] + $::rast_channel_y) * $dbu)}]
set west [expr {round(([dict get $layout strip] + [dict get $layout width]) * $dbu)}]
set east [expr {$west + round($::rast_channel_x * $dbu)}]
set strip [expr {round([dict get $layout strip] * $dbu)}]
set every $::env(RAST_CHANNEL_GRID_BAR_EVERY)

proc rast_via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    error "channel_grid: a via box without a via"
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed 0
set pads_removed 0
set bars 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stacks [dict create]
  set rail_via [dict create]
  set upper {}
  set pads {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ne "Metal5"} {
        continue
      }
      # Only the rails inside the channel: the vertical channel's rows end on its edges, with a
      # rail of their own there that is no rail of the horizontal channel.
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$centre_y <= $south + $dbu || $centre_y >= $north - $dbu || [$box xMax] <= $strip} {
        continue
      }
      # Positions to 0.1 um, so that the vias of one stack share them.
      set cx [expr {round(([$box xMin] + [$box xMax]) / 200.0) * 100}]
      set cy [expr {round($centre_y / 100.0) * 100}]
      if {![$box isVia]} {
        # A stack's Metal5 pad, which goes with its upper vias.
        lappend pads [list $box $cx $cy]
      } elseif {[lindex [rast_via_layers $box] 0] eq "Metal1"} {
        dict set rail_via "$cx,$cy" 1
        dict lappend stacks $cx [list $cy [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } else {
        lappend upper [list $box $cx $cy]
      }
    }
  }
  # Per strap, the rail nearest a channel edge keeps its stack.
  set keep [dict create]
  dict for {cx vias} $stacks {
    set best ""
    foreach via $vias {
      set cy [lindex $via 0]
      set edge [expr {min($cy - $south, $north - $cy)}]
      if {$best eq "" || $edge < [lindex $best 0]} {
        set best [list $edge $cy]
      }
    }
    dict set keep $cx [lindex $best 1]
  }
  # An upper via or pad with no rail via below it is no rail's stack.
  foreach {list counter} {upper removed pads pads_removed} {
    foreach entry [set $list] {
      lassign $entry box cx cy
      if {![dict exists $rail_via "$cx,$cy"] || [dict get $keep $cx] == $cy} {
        continue
      }
      odb::dbSBox_destroy $box
      incr $counter
    }
  }
  # Bars at every few straps of the net, counted from the west.
  set wire [odb::dbSWire_create $net ROUTED]
  set index 0
  foreach cx [lsort -integer [dict keys $stacks]] {
    set vias [dict get $stacks $cx]
    if {[incr index] % $every != 0 || [llength $vias] < 2 || ($cx > $west && $cx < $east)} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap via $vias {lindex $via 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap via $vias {lindex $via 2}]]
    set y0 [tcl::mathfunc::min {*}[lmap via $vias {lindex $via 3}]]
    set y1 [tcl::mathfunc::max {*}[lmap via $vias {lindex $via 4}]]
    odb::dbSBox_create $wire $metal2 $x0 $y0 $x1 $y1 STRIPE
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    incr bars
  }
}
puts "channel_grid: $removed vias and $pads_removed Metal5 pads removed from the horizontal channel's inner rails, $bars Metal2 bars"

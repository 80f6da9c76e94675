set block [ord::get_db_block]
set top_metal [[[ord::get_db] getTech] findLayer TopMetal1]

# GRID BLOCKAGES
# The TopMetal1 blockages that pdn.tcl set over the partitions are removed, since global placement counts a blockage as taken area and then cannot spread the cells. Global routing sets them again.
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] ne "TopMetal1"} continue
  odb::dbObstruction_destroy $obstruction
  incr removed
}
set partitions [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] rast_partition]]
if {$removed != $partitions} {
  error "partition_straps.tcl: removed $removed TopMetal1 blockages for $partitions partitions"
}

# BRIDGES ACROSS THE HORIZONTAL CHANNEL
# The partitions' TopMetal1 straps are their supply pins, and the core grid is kept off the partitions, so pdngen stops the top's straps short of them. Each pair of facing partition straps is joined by a top strap of its net and width that spans the channel and abuts both pin ends. Both partitions of a column have their straps at the same positions.
set spans {}
set channel_bottom 0
set channel_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rast_partition"} continue
  set box [$inst getBBox]
  if {[$box yMin] == [[$block getDieArea] yMin]} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin
      if {[$layer getName] ne "TopMetal1"} continue
      dict lappend spans [list [$pin xMin] [$pin xMax] [$net getName]] [$inst getName]
    }
  }
}

set bridges 0
dict for {span owners} $spans {
  lassign $span x_min x_max net_name
  if {[llength [lsort -unique $owners]] != 2} {
    error "partition_straps.tcl: the $net_name strap at [expr {$x_min / 1000.0}] um has no partner across the channel"
  }
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $wire $top_metal $x_min $channel_bottom $x_max $channel_top STRIPE
  incr bridges
}
puts "partition straps: $bridges TopMetal1 bridges across the horizontal channel"

# JUMPERS TO THE TOP STRAPS
# The top's straps lie a quarter pitch off the bridges, so each bridge is joined to the nearest top strap of its net in the channel by a TopMetal1 jumper across the channel's middle. A second strap set on the bridges' own positions would do the same, but its via stacks take Metal2 to Metal5 tracks all along the vertical channel.
lassign [lindex [dict keys $spans] 0] first_min first_max
set jumper_height [expr {$first_max - $first_min}]
set jumper_bottom [expr {($channel_bottom + $channel_top - $jumper_height) / 2}]
set straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne $top_metal || [$box getDX] > [$box getDY]} continue
      if {[$box yMin] > $jumper_bottom || [$box yMax] < $jumper_bottom + $jumper_height} continue
      lappend straps [list [$box xMin] [$box xMax] $net_name]
    }
  }
}
set jumpers 0
dict for {span owners} $spans {
  lassign $span x_min x_max net_name
  set best {}
  foreach strap $straps {
    lassign $strap strap_min strap_max strap_net
    if {$strap_net ne $net_name || ($strap_max >= $x_min && $strap_min <= $x_max)} continue
    set gap [expr {$strap_min > $x_max ? $strap_min - $x_max : $x_min - $strap_max}]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $strap_min $strap_max]
    }
  }
  if {$best eq {}} {
    error "partition_straps.tcl: the $net_name bridge at [expr {$x_min / 1000.0}] um has no top strap of its net in the channel"
  }
  lassign $best gap strap_min strap_max
  set left [expr {min($x_min, $strap_min)}]
  set right [expr {max($x_max, $strap_max)}]
  foreach strap $straps {
    lassign $strap other_min other_max other_net
    if {$other_net ne $net_name && $other_max > $left && $other_min < $right} {
      error "partition_straps.tcl: a $other_net strap lies between the $net_name bridge at [expr {$x_min / 1000.0}] um and its top strap"
    }
  }
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $wire $top_metal $left $jumper_bottom $right [expr {$jumper_bottom + $jumper_height}] STRIPE
  incr jumpers
}
puts "partition straps: $jumpers TopMetal1 jumpers from the bridges to the top straps"

# SUPPLY PINS
# pdngen also puts the Metal1 rails and Metal5 straps into the supply pins where they reach the die edge. The chip joins the block on TopMetal1 alone, so each pin is made again from its TopMetal1 shapes, and the wires stay as they are.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set kept 0
  set dropped 0
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr dropped
      }
    }
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $pin $top_metal {*}$shape
      incr kept
    }
    $pin setPlacementStatus FIRM
  }
  puts "partition straps: $name pin keeps $kept TopMetal1 shapes and drops $dropped others"
}
source [file dirname [info script]]/channel_grid.tcl

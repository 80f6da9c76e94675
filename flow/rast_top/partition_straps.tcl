set block [ord::get_db_block]
set top_metal [[[ord::get_db] getTech] findLayer TopMetal1]

# BRIDGES ACROSS THE HORIZONTAL CHANNEL
# The partitions' TopMetal1 straps are their supply pins, and their abstract blocks TopMetal1 everywhere else, so pdngen stops the top's straps short of them. Each pair of facing partition straps is joined by a top strap of its net and width that spans the channel and abuts both pin ends. Both partitions of a column have their straps at the same positions.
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

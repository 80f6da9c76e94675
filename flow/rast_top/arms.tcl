# ARMS OF THE CHANNEL CROSSING
# The channels meet at the array centre, and every wire between two arms of them passes one of the
# crossing's four faces, about 104 vertical (north and south faces) and 118 horizontal (west and
# east faces) tracks wide. The strip opens into the west arm. Shared by readout_place.tcl and
# arm_split.tcl, which are sourced after global placement.
source [file dirname [info script]]/geometry.tcl

proc rast_arms_init {} {
  set layout [rast_layout]
  set block [ord::get_db_block]
  set ::rast_arm_dbu [$block getDbUnitsPerMicron]
  set ::rast_arm_strip [dict get $layout strip]
  set ::rast_arm_cx [expr {$::rast_arm_strip + [dict get $layout width] + $::rast_channel_x / 2}]
  set ::rast_arm_cy [expr {[dict get $layout height] + $::rast_channel_y / 2}]
  # Half widths of the channels, with a micron for pins on the partitions' edges.
  set ::rast_arm_hx [expr {$::rast_channel_x / 2 + 1.0}]
  set ::rast_arm_hy [expr {$::rast_channel_y / 2 + 1.0}]
}

# The arm that holds a point in um: west (the strip included), east, north, south, centre (the
# crossing itself), or over (a partition).
proc rast_arm {x y} {
  if {$x < $::rast_arm_strip} {
    return west
  }
  set in_h [expr {abs($y - $::rast_arm_cy) <= $::rast_arm_hy}]
  set in_v [expr {abs($x - $::rast_arm_cx) <= $::rast_arm_hx}]
  if {$in_h && $in_v} {
    return centre
  }
  if {$in_h} {
    return [expr {$x < $::rast_arm_cx ? "west" : "east"}]
  }
  if {$in_v} {
    return [expr {$y > $::rast_arm_cy ? "north" : "south"}]
  }
  return over
}

proc rast_inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::rast_arm_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::rast_arm_dbu}]]
}

# Where an instance pin or a port lies, in um: a partition's pin at its shape, a cell's pin at the
# cell's centre.
proc rast_iterm_xy {iterm} {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "arms: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    return [list [expr {$x / double($::rast_arm_dbu)}] [expr {$y / double($::rast_arm_dbu)}]]
  }
  return [rast_inst_xy $inst]
}

proc rast_bterm_xy {bterm} {
  lassign [$bterm getFirstPinLocation] ok x y
  if {!$ok} {
    error "arms: port [$bterm getName] has no pin"
  }
  return [list [expr {$x / double($::rast_arm_dbu)}] [expr {$y / double($::rast_arm_dbu)}]]
}

# A box of an arm in um {x0 y0 x1 y1}: depth um of the arm from the crossing's face, and the
# crossing itself for centre, each kept a margin inside the channel.
proc rast_arm_box {arm depth} {
  set cx $::rast_arm_cx
  set cy $::rast_arm_cy
  set hx [expr {$::rast_channel_x / 2 - 1.0}]
  set hy [expr {$::rast_channel_y / 2 - 1.0}]
  set fx [expr {$::rast_channel_x / 2 + 1.0}]
  set fy [expr {$::rast_channel_y / 2 + 1.0}]
  switch $arm {
    centre {return [list [expr {$cx - $hx}] [expr {$cy - $hy}] [expr {$cx + $hx}] [expr {$cy + $hy}]]}
    north {return [list [expr {$cx - $hx}] [expr {$cy + $fy}] [expr {$cx + $hx}] [expr {$cy + $fy + $depth}]]}
    south {return [list [expr {$cx - $hx}] [expr {$cy - $fy - $depth}] [expr {$cx + $hx}] [expr {$cy - $fy}]]}
    east {return [list [expr {$cx + $fx}] [expr {$cy - $hy}] [expr {$cx + $fx + $depth}] [expr {$cy + $hy}]]}
    west {return [list [expr {$cx - $fx - $depth}] [expr {$cy - $hy}] [expr {$cx - $fx}] [expr {$cy + $hy}]]}
  }
  error "arms: no arm $arm"
}

rast_arms_init

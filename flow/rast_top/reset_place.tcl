# CORE RESET SYNCHRONIZER AT THE CROSSING
# After global placement and before the resizer, the core reset's synchronizer is put at the
# north arm's end beside the crossing of the channels. Global placement put it beside rst_core_n at
# the vertical channel's north end, so its test_mode input ran from the test pins at the strip's
# north edge, and global routing drew that wire straight over the north-west partition (net3222:
# 269 of 862 overflowed gcell edges after 20 iterations, runs/top_route.rst). Beside the crossing
# its input and its output both follow the channels. A cell already in the box stays; one outside
# is moved to the nearest point inside, and the legalizer does the rest.
source [file dirname [info script]]/arms.tcl

proc rast_clamp_inst {inst box} {
  lassign $box x0 y0 x1 y1
  set master [$inst getMaster]
  set w [expr {[$master getWidth] / double($::rast_arm_dbu)}]
  set h [expr {[$master getHeight] / double($::rast_arm_dbu)}]
  lassign [$inst getLocation] lx ly
  set lx [expr {$lx / double($::rast_arm_dbu)}]
  set ly [expr {$ly / double($::rast_arm_dbu)}]
  set nx [expr {min(max($lx, $x0), $x1 - $w)}]
  set ny [expr {min(max($ly, $y0), $y1 - $h)}]
  if {$nx == $lx && $ny == $ly} {
    return 0
  }
  $inst setLocation [expr {round($nx * $::rast_arm_dbu)}] [expr {round($ny * $::rast_arm_dbu)}]
  return 1
}

# The cells of a net's fan-in cone up to depth levels of logic, stopping at registers, ports and
# partitions.
proc rast_fanin_cone {net depth} {
  set cells {}
  if {$depth == 0 || $net eq "NULL"} {
    return $cells
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $cells
  }
  set cell [$driver getInst]
  if {[$cell isBlock] || [$cell findITerm CLK] ne "NULL"} {
    return $cells
  }
  lappend cells $cell
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells {*}[rast_fanin_cone [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $cells
}

set block [ord::get_db_block]
set box [rast_arm_box north $::env(RAST_RESET_ARM_DEPTH)]
set cells {}
foreach inst [$block getInsts] {
  if {[string match u_reset_core.* [$inst getName]]} {
    lappend cells $inst
  }
}
lappend cells {*}[rast_fanin_cone [$block findNet core_reset_n] 3]
set moved 0
foreach cell [lsort -unique $cells] {
  incr moved [rast_clamp_inst $cell $box]
}
puts [format "reset_place: core reset synchronizer, %d cells, %d moved into y %.1f to %.1f um" \
  [llength [lsort -unique $cells]] $moved [lindex $box 1] [lindex $box 3]]

# ARM SPLIT OF HIGH-FANOUT NETS
# After global placement, the resizer buffers nets such as the scan enable and the asynchronous
# resets into trees of eight loads a buffer, clustered by distance alone. Near the crossing such a
# cluster takes loads in two or three arms, so one net passed the crossing's faces up to 32 times
# (scan enable, build of commit 52191c3; the core reset's fan-out about 20). Here each net of at
# least RAST_ARM_SPLIT_FANOUT loads gets one buffer in each arm, other than its driver's, that holds
# two or more of its loads, placed just beyond that arm's face and driving that arm's loads. The
# resizer then buffers each arm on its own. Clock nets are left to clock_tree.tcl.
source [file dirname [info script]]/arms.tcl

set block [ord::get_db_block]
set limit $::env(RAST_ARM_SPLIT_FANOUT)
set master [[ord::get_db] findMaster $::env(RAST_ARM_SPLIT_BUFFER)]
if {$master eq "NULL"} {
  error "arm_split: no master $::env(RAST_ARM_SPLIT_BUFFER)"
}
set clock_pins {CLK}
set offset 10.0
array set tap [list \
  west [list [expr {$::rast_arm_cx - $::rast_arm_hx - $offset}] $::rast_arm_cy] \
  east [list [expr {$::rast_arm_cx + $::rast_arm_hx + $offset}] $::rast_arm_cy] \
  north [list $::rast_arm_cx [expr {$::rast_arm_cy + $::rast_arm_hy + $offset}]] \
  south [list $::rast_arm_cx [expr {$::rast_arm_cy - $::rast_arm_hy - $offset}]]]

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[$net getITermCount] <= $limit} {
    continue
  }
  lappend candidates $net
}

set split_nets 0
set buffers 0
foreach net $candidates {
  set driver_arm ""
  set loads [dict create]
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_arm [rast_arm {*}[rast_iterm_xy $iterm]]
      continue
    }
    if {[[$iterm getMTerm] getName] in $clock_pins && ![[$iterm getInst] isBlock]} {
      set clock 1
      break
    }
    dict lappend loads [rast_arm {*}[rast_iterm_xy $iterm]] $iterm
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_arm [rast_arm {*}[rast_bterm_xy $bterm]]
    }
  }
  if {$clock || $driver_arm eq ""} {
    continue
  }
  set made {}
  foreach arm {west east north south} {
    if {$arm eq $driver_arm || ![dict exists $loads $arm] || [llength [dict get $loads $arm]] < 2} {
      continue
    }
    set name [string map {. _ [ _ ] _ \\ {} $ _} [$net getName]]
    set inst [odb::dbInst_create $block $master arm_split_${arm}_$name]
    if {$inst eq "NULL"} {
      error "arm_split: cannot create a buffer for [$net getName] in the $arm arm"
    }
    set arm_net [odb::dbNet_create $block ${name}_$arm]
    foreach iterm [dict get $loads $arm] {
      $iterm disconnect
      $iterm connect $arm_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $arm_net
    lassign $tap($arm) x y
    $inst setLocation [expr {round($x * $::rast_arm_dbu)}] [expr {round($y * $::rast_arm_dbu)}]
    $inst setPlacementStatus PLACED
    lappend made "$arm [llength [dict get $loads $arm]]"
    incr buffers
  }
  if {[llength $made] > 0} {
    incr split_nets
    puts "arm_split: [$net getName] (driver in the $driver_arm arm): [join $made {, }]"
  }
}
puts "arm_split: $buffers buffers on $split_nets of [llength $candidates] nets above $limit loads"

# WAYPOINTS AT THE CHANNEL MOUTH
# A net between the strip, far north or south of the horizontal channel, and the channels has to
# run down the strip to the channel's mouth. The resizer buffers such a net along the straight
# line, over a partition, and the legalizer put those buffers on the nearest rows: the far end of
# the vertical channel (a scan input wire from the strip's north edge to a buffer at the vertical
# channel's north end, which global routing then drew straight over the partition: 269 overflowed
# gcell edges, top built with this script's first form). Such a net, between the strip and the
# crossing or an arm beyond it, gets a buffer in the strip at the mouth, which drives its pins on
# the far side; the resizer then buffers each part along its channel. Nets to the west arm are left
# alone: with them, 198 such buffers crowded the FIFO's band at the mouth.
set reach $::env(RAST_MOUTH_REACH)
set mouth [list [expr {$::rast_arm_strip - 5.0}] $::rast_arm_cy]
proc rast_far {xy} {
  lassign $xy x y
  return [expr {$x < $::rast_arm_strip && abs($y - $::rast_arm_cy) > $::rast_mouth_reach}]
}
set ::rast_mouth_reach $reach
# Beyond the west arm: in the crossing or another arm, which a wire from the strip reaches only
# through the crossing.
proc rast_beyond {xy} {
  return [expr {[rast_arm {*}$xy] in {centre east north south}}]
}
# REPEATERS OVER A PARTITION
# Timing-driven global placement adds repeaters and may leave one over a partition, where no pin
# can stay: neither the far-and-beyond test nor the legalizer then knows which way its net runs. A
# scan input's repeater between the strip's north edge and partition 0 lay over partition 2's
# north-east corner; the legalizer took it to the vertical channel's north end, and global routing
# ran its input wire along the die's north edge over partition 2 (269 units of overflow on gcells
# of no capacity, development build of commit 994da6f). A buffer or inverter over a partition that
# joins a far strip pin to a pin beyond the strip is therefore put at the mouth, where the channels
# carry both its wires.
set repeaters_moved 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  if {[rast_arm {*}[rast_inst_xy $inst]] ne "over"} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[$inputs getNet] getSigType] eq "CLOCK"} {
    continue
  }
  # The driver of its input and the loads of its output.
  set driver ""
  foreach iterm [[$inputs getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [rast_iterm_xy $iterm]
    }
  }
  foreach bterm [[$inputs getNet] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [rast_bterm_xy $bterm]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set loads {}
  foreach iterm [[$outputs getNet] getITerms] {
    if {$iterm ne $outputs} {
      lappend loads [rast_iterm_xy $iterm]
    }
  }
  foreach bterm [[$outputs getNet] getBTerms] {
    lappend loads [rast_bterm_xy $bterm]
  }
  set across 0
  foreach load $loads {
    if {([rast_far $driver] && [rast_beyond $load]) || ([rast_beyond $driver] && [rast_far $load])} {
      set across 1
    }
  }
  if {!$across} {
    continue
  }
  lassign $mouth x y
  set was [rast_inst_xy $inst]
  $inst setLocation [expr {round($x * $::rast_arm_dbu)}] [expr {round($y * $::rast_arm_dbu)}]
  incr repeaters_moved
  puts [format "arm_split: repeater %s over a partition at (%.1f, %.1f) um moved to the mouth" [$inst getName] {*}$was]
}
puts "arm_split: $repeaters_moved repeaters over a partition moved to the mouth"

set waypoints 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver ""
  set loads {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in $clock_pins && ![[$iterm getInst] isBlock]} {
      set clock 1
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver [rast_iterm_xy $iterm]
    } else {
      lappend loads [list $iterm [rast_iterm_xy $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [rast_bterm_xy $bterm]
    } else {
      lappend loads [list $bterm [rast_bterm_xy $bterm]]
    }
  }
  if {$clock || $driver eq "" || [llength $loads] == 0} {
    continue
  }
  # The pins that the waypoint drives: those beyond the strip for a far driver in the strip, and
  # the far ones in the strip for a driver beyond it.
  set moved {}
  foreach load $loads {
    lassign $load term xy
    if {([rast_far $driver] && [rast_beyond $xy]) || ([rast_beyond $driver] && [rast_far $xy])} {
      lappend moved $term
    }
  }
  if {[llength $moved] == 0} {
    continue
  }
  set name [string map {. _ [ _ ] _ \\ {} $ _} [$net getName]]
  set inst [odb::dbInst_create $block $master mouth_waypoint_$name]
  set mouth_net [odb::dbNet_create $block ${name}_mouth]
  foreach term $moved {
    $term disconnect
    $term connect $mouth_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $mouth_net
  lassign $mouth x y
  $inst setLocation [expr {round($x * $::rast_arm_dbu)}] [expr {round($y * $::rast_arm_dbu)}]
  $inst setPlacementStatus PLACED
  incr waypoints
  puts "arm_split: waypoint at the mouth on [$net getName] for [llength $moved] pins"
}
puts "arm_split: $waypoints waypoints at the channel mouth"

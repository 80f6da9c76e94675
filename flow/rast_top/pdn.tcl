source [file dirname [info script]]/geometry.tcl

set layout [rast_layout]
set strip [dict get $layout strip]
set partition_width [dict get $layout width]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION STRAPS
# The partitions' TopMetal1 straps are their supply pins, placed symmetrically about the partition centre, so every orientation puts them at the same offsets.
proc rast_strap_centres {master net} {
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend centres [list [rast_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [rast_microns [$box getDX]]]
        }
      }
    }
  }
  return [lsort -real -unique -index 0 $centres]
}
set partition [[ord::get_db] findMaster rast_partition]
set power_straps [rast_strap_centres $partition VDD]
set ground_straps [rast_strap_centres $partition VSS]
if {[llength $power_straps] < 2 || [llength $ground_straps] < 1} {
  error "pdn.tcl: rast_partition has no TopMetal1 straps on VDD and VSS"
}
lassign [lindex $power_straps 0] first_power strap_width
set partition_pitch [expr {[lindex $power_straps 1 0] - $first_power}]
set first_ground [lindex $ground_straps 0 0]
if {abs($first_ground - $first_power - $partition_pitch / 2) > 0.01} {
  error "pdn.tcl: rast_partition's VSS straps do not lie midway between its VDD straps"
}

# TOP TOPMETAL1 STRAPS
# The top's pitch is the partitions' divided by an odd number, and at 40 um or less every one of the FIFO's Metal4 supply bars, the shortest 47 um long, is crossed by a strap of its net. The straps are set a quarter pitch off the partitions' own, so the vertical channel holds one strap of each net clear of both partition edges, where the partitions' pins now lie.
set divisor 1
while {$partition_pitch / $divisor > 40.0} {
  incr divisor 2
}
set strap_pitch [expr {$partition_pitch / $divisor}]
set column_pitch [expr {$partition_width + $::rast_channel_x}]
if {abs($column_pitch / $strap_pitch - round($column_pitch / $strap_pitch)) > 0.001} {
  error [format "pdn.tcl: the column pitch %.2f um is not a multiple of the strap pitch %.2f um" $column_pitch $strap_pitch]
}
set strap_offset [expr {fmod($strip + $first_power + $strap_pitch / 4, $strap_pitch)}]
puts [format "pdn: partition strap pitch %.2f um, top pitch %.2f um, width %.2f um, first centred at %.2f um" \
  $partition_pitch $strap_pitch $strap_width $strap_offset]

# METAL5 STRAPS
# Metal5 runs east-west like the Metal1 rails, so its straps join only TopMetal1, and the rails reach TopMetal1 through their own via stacks. Each strap lies at the middle of a row, clear of both rails and their stacks. The pair nearest the horizontal channel is set either side of it, which leaves the channel's Metal5 tracks to the span and readout wires.
set block [ord::get_db_block]
set row_height [rast_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set metal5_width 2.0
set metal5_pitch [expr {20 * $row_height}]
set channel_bottom [dict get $layout height]
set channel_top [expr {$channel_bottom + $::rast_channel_y}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
set below [expr {(round(($channel_middle - $metal5_pitch / 4) / $row_height - 0.5) + 0.5) * $row_height}]
set above [expr {$below + $metal5_pitch / 2}]
if {$below + $metal5_width / 2 > $channel_bottom || $above - $metal5_width / 2 < $channel_top} {
  error [format "pdn.tcl: the Metal5 straps at %.2f and %.2f um reach into the horizontal channel" $below $above]
}
set metal5_offset [expr {fmod($below, $metal5_pitch)}]
puts [format "pdn: Metal5 pitch %.2f um, width %.2f um, VDD at %.2f um and VSS at %.2f um beside the channel" \
  $metal5_pitch $metal5_width $below $above]

# TOPMETAL1 BLOCKAGES OVER THE PARTITIONS
# The partitions' abstract leaves TopMetal1 open between their straps. A blockage over each partition keeps the top's straps off them while pdngen runs, and partition_straps.tcl removes it.
set top_metal [[[ord::get_db] getTech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rast_partition"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# CORE GRID
# TopMetal2 belongs to the chip and carries nothing.
define_pdn_grid -name grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
  -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -starts_with POWER
add_pdn_stripe -grid grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -starts_with POWER
add_pdn_connect -grid grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid grid -layers {Metal5 TopMetal1}

# INPUT FIFO
# Rotated R90, the macro's Metal4 supply pins run east-west, so they are joined to the TopMetal1 straps above them.
define_pdn_grid -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist -name fifo -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid fifo -layers {Metal4 TopMetal1}

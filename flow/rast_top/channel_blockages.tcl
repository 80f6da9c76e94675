source [file dirname [info script]]/geometry.tcl

# HORIZONTAL CHANNEL
# The channel carries about 70 nets along its length and takes the partitions' span and sweep pins near the centre, on two horizontal layers in 25 um. Soft blockages keep global placement out of it, except at the crossing with the vertical channel and on the readout stretch east of the partition pins, so that its tracks stay for routing. Repair buffers and the legalizer may still use its rows.
set layout [rast_layout]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [dict get $layout strip]
set south [dict get $layout height]
set north [expr {$south + $::rast_channel_y}]
set centre_x [expr {$strip + [dict get $layout width] + $::rast_channel_x / 2}]
set window $::env(RAST_CHANNEL_CENTRE_WINDOW)
set east_end [expr {[dict get $layout die_width] - $::env(RAST_CHANNEL_EAST_WINDOW)}]

set mouth [expr {$strip + $::env(RAST_CHANNEL_MOUTH)}]
foreach {x0 x1} [list $mouth [expr {$centre_x - $window}] [expr {$centre_x + $window}] $east_end] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($north * $dbu)}]]
  $blockage setSoft
  puts [format "channel_blockages: soft blockage from x %.2f to %.2f um" $x0 $x1]
}

# CHANNEL MOUTH
# Every net between the strip and the array passes the channel's west end, so its rows are closed to the legalizer too. Without this it put the FIFO's tie cells there once the band beside the macro's pins was full.
set blockage [odb::dbBlockage_create $block [expr {round($strip * $dbu)}] [expr {round($south * $dbu)}] \
  [expr {round($mouth * $dbu)}] [expr {round($north * $dbu)}]]
puts [format "channel_blockages: hard blockage from x %.2f to %.2f um" $strip $mouth]

# VERTICAL CHANNEL
# The partitions' readout, scan and status pins face each other across the vertical channel within about 410 um of the crossing, and the readout merge belongs between them. Beyond that a cell would reach the rest of the top only through the crossing, so global placement is kept out.
set reach $::env(RAST_CHANNEL_VERTICAL_WINDOW)
set west [expr {$strip + [dict get $layout width]}]
set east [expr {$west + $::rast_channel_x}]
foreach {y0 y1} [list 0 [expr {$south - $reach}] [expr {$north + $reach}] [dict get $layout die_height]] {
  set blockage [odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "channel_blockages: soft blockage from y %.2f to %.2f um" $y0 $y1]
}

source [file dirname [info script]]/geometry.tcl

# OUTLINE FROM THE PARTITION ABSTRACT
# Two partitions and the horizontal channel make the height, the strip, two partitions and the vertical channel the width. The partition outline is chosen so that this comes to 1.6:1.
lassign [rast_master_size rast_partition] partition_width partition_height
set strip_width [rast_strip_width]
set die_width [expr {$strip_width + 2 * $partition_width + $::rast_channel_x}]
set die_height [expr {2 * $partition_height + $::rast_channel_y}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.6) > 0.016} {
  error [format "outline.tcl: the die would be %.3f:1, more than 1%% from 1.6:1" $aspect]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "outline: partition %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), strip %.2f um, channels %.2f and %.2f um" \
  $partition_width $partition_height $die_width $die_height $aspect \
  $strip_width $::rast_channel_x $::rast_channel_y]

source [file dirname [info script]]/geometry.tcl

set block [ord::get_db_block]
set layout [rast_layout]
set ::rast_die_width [dict get $layout die_width]
set ::rast_die_height [dict get $layout die_height]
set strip [dict get $layout strip]
set partition_width [dict get $layout width]
set partition_height [dict get $layout height]

proc rast_ports {args} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

proc rast_snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Pins on one edge, centred at middle and spread at pitch. Two layers, when given, alternate.
proc rast_edge_pins {names edge middle pitch layers} {
  set count [llength $names]
  set first [expr {$middle - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::rast_die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::rast_die_height] }
    }
    set size [expr {$edge in {west east} ? {0.96 0.24} : {0.24 0.96}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# WEST, VIDEO
# Across the FIFO's west face. The wires cross the macro on the upper layers to the write side in the band.
set channel_middle [expr {$partition_height + $::rast_channel_y / 2}]
rast_edge_pins [concat clk_vid rst_vid_n [rast_ports vid_*]] west [rast_snap $channel_middle 0.42] 4.20 Metal3

# EAST, DISPLAY
# At the end of the horizontal channel, alternating Metal3 and Metal5 so that 50 pins fit in its 25 um.
rast_edge_pins [rast_ports disp_*] east [rast_snap $channel_middle 0.42] 0.42 {Metal3 Metal5}

# SOUTH, AHB
set fabric [concat clk_fab rst_fab_n [rast_ports ahb_*]]
set pitch [expr {floor(($strip - 40.0) / [llength $fabric] / $::rast_site_width) * $::rast_site_width}]
rast_edge_pins $fabric south [rast_snap [expr {$strip / 2}] $::rast_site_width] $pitch Metal2

# NORTH, TEST
rast_edge_pins [concat scan_en test_mode [rast_ports scan_in*] [rast_ports scan_out*]] north \
  [rast_snap [expr {$strip / 2}] $::rast_site_width] 4.80 Metal2

# NORTH, CORE CLOCK AND RESET
# At the end of the vertical channel, which carries them south to the array centre.
set channel_centre [expr {$strip + $partition_width + $::rast_channel_x / 2}]
rast_edge_pins {clk_core rst_core_n} north [rast_snap $channel_centre $::rast_site_width] 2.40 Metal2

# EVERY PIN PLACED
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: no edge given for [join $unplaced {, }]"
}

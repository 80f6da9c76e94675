source [file dirname [info script]]/geometry.tcl

# SCAN ORDER ALONG THE CHANNELS
# Flops in the channels are chained along them, since a serpentine across the die joins the strip to the vertical channel over a partition, where the top has no tracks. The strip keeps the serpentine, then the chain runs east along the horizontal channel to the crossing, south and north along the vertical channel, and on to the east edge.
set layout [rast_layout]
set ::rast_scan_strip [expr {round([dict get $layout strip] * $::rast_scan_units)}]
set ::rast_scan_south [expr {round([dict get $layout height] * $::rast_scan_units)}]
set ::rast_scan_north [expr {round(([dict get $layout height] + $::rast_channel_y) * $::rast_scan_units)}]
set ::rast_scan_west [expr {round(([dict get $layout strip] + [dict get $layout width]) * $::rast_scan_units)}]
set ::rast_scan_east [expr {round(([dict get $layout strip] + [dict get $layout width] + $::rast_channel_x) * $::rast_scan_units)}]

proc rast_scan_key {x y} {
  if {$x < $::rast_scan_strip} {
    set row [expr {$y / $::rast_scan_band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
  }
  set column [expr {$x >= $::rast_scan_west && $x < $::rast_scan_east}]
  if {$column && $y < $::rast_scan_south} {
    return [list 1000001 [expr {-$y}]]
  }
  if {$column && $y >= $::rast_scan_north} {
    return [list 1000002 $y]
  }
  if {$x < $::rast_scan_west} {
    return [list 1000000 $x]
  }
  return [list 1000003 $x]
}

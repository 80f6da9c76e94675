# CROSSING REPEATERS
# Each net in ECO_CROSSING_NETS turns a corner of the crossing, and gets a repeater at the
# crossing's centre, so that each part runs straight along one channel. Without it the router
# cut the partitions' corners on Metal1, inside their obstructions, and cleanup routes on the
# same guides made more shorts.
# Outside the build: the frozen top's flow now gives such nets their repeaters itself
# (flow/rast_top/crossing_repeaters.tcl), and the ECOs find them in their own full route
# (ECO_CROSSING_CUTS). This list, eco/fifo_level/crossing_nets.txt, names nets of the frozen top of
# commit 2172dec's flow, and make top-fifo runs it at commit aec5e4c.
source [file join [file dirname [info script]] .. rast_top geometry.tcl]
set layout [rast_layout]
set crossing_x [expr {[dict get $layout strip] + [dict get $layout width] + $::rast_channel_x / 2}]
set crossing_y [expr {[dict get $layout height] + $::rast_channel_y / 2}]
set channel [open $::env(ECO_CROSSING_NETS)]
set names [split [read $channel] "\n"]
close $channel
foreach name $names {
  set name [string trim $name]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "crossing_repeaters: no net $name"
  }
  insert_buffer -buffer_cell $::env(ECO_CROSSING_BUFFER) -net $net -buffer_name eco_crossing \
    -location [list $crossing_x $crossing_y]
  note "crossing    round $::round repeater on $name at ($crossing_x, $crossing_y) um"
}

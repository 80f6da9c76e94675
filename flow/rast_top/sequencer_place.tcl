# DECAY SEQUENCER IN THE STRIP
# The sequencer's registers are held in the band between the FIFO's pins and the array, south of
# the channel's mouth, while global placement runs. Its fan-in comes from the strip and only its
# busy and sweep registers face the partitions, but timing-driven placement weighs both ends
# alike: after the FIFO_LEVEL change (a few gates elsewhere in the strip) it took the running,
# raised, ready and timer registers to the south arm beside the crossing and strung the command
# registers along the horizontal channel, the nets between the arms rose by about 40 and the
# first global route overflowed by 2,852 units against 85 for the same flow before the change.
# The registers are fixed here in a grid and released by gp_attach.tcl, since the tree builder
# stops on a fixed sink.
source [file dirname [info script]]/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layout [rast_layout]
set strip [dict get $layout strip]
set south [dict get $layout height]
set ::rast_sequencer_held {}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_decay_sequencer.* $name]} {
    continue
  }
  if {[string match u_decay_sequencer.busy_centre* $name] || [string match u_decay_sequencer.sweep_* $name]} {
    continue
  }
  lappend ::rast_sequencer_held $inst
}

set x0 [expr {$strip - $::env(RAST_SEQUENCER_BAND)}]
set x1 [expr {$strip - 5.0}]
set y1 [expr {$south - $::env(RAST_SEQUENCER_GAP)}]
set pitch_x 12.0
set pitch_y 7.56
set columns [expr {int(($x1 - $x0) / $pitch_x)}]
set index 0
foreach inst $::rast_sequencer_held {
  set x [expr {$x0 + ($index % $columns) * $pitch_x}]
  set y [expr {$y1 - (1 + $index / $columns) * $pitch_y}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "sequencer_place: %d registers and gates held from x %.1f um, y %.1f um down" \
  [llength $::rast_sequencer_held] $x0 $y1]

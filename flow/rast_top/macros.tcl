source [file dirname [info script]]/geometry.tcl

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set layout [rast_layout]

proc rast_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# PARTITION ARRAY
# Mirrored so that every interface corner (north-east in R0) meets at the array centre. The partitions reach the die's north and south edges, past the last whole row, so they are placed in the database rather than by place_macro, which keeps macros inside the rows.
set partitions [rast_instances_of rast_partition]
if {[llength $partitions] != 4} {
  error "macros.tcl: expected four rast_partition instances, found [llength $partitions]"
}
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $layout $name]} {
    error "macros.tcl: $name is not one of u_partition_0 to u_partition_3"
  }
  lassign [dict get $layout $name] x y orientation
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# INPUT FIFO
# R90 turns the pin edge east, toward the logic.
set fifos [rast_instances_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
if {[llength $fifos] != 1} {
  error "macros.tcl: expected one input FIFO macro, found [llength $fifos]"
}
set fifo [lindex $fifos 0]
lassign [dict get $layout fifo] x y orientation
place_macro -macro_name [$fifo getName] -location [list $x $y] -orientation $orientation

# Locked, so that the macro placer that runs after this script keeps them.
foreach inst [concat $partitions $fifo] {
  $inst setPlacementStatus LOCKED
}

foreach inst [concat $partitions $fifo] {
  set box [$inst getBBox]
  puts [format "macros: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Puts back the clock and reset pins that gp_detach.tcl took off for global placement, moves the
# core reset's synchronizer beside the crossing, stitches the scan chains, and splits the nets that
# span the crossing's arms (arm_split.tcl).
set block [ord::get_db_block]
set count 0
foreach entry $::rast_gp_detached {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "gp_attach: $inst_name or $net_name is gone after global placement"
  }
  [$inst findITerm $pin_name] connect $net
  incr count
}
if {$count != [llength $::rast_gp_detached]} {
  error "gp_attach: put back $count of [llength $::rast_gp_detached] pins"
}
puts "gp_attach: $count clock and reset pins back on their nets"
source [file dirname [file normalize [info script]]]/reset_place.tcl
source [file dirname [file normalize [info script]]]/../common/scan_stitch.tcl
source [file dirname [file normalize [info script]]]/arm_split.tcl

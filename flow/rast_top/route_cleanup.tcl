# LAST ROUTING VIOLATIONS
# Sourced after the detailed route and its antenna rounds (POST_DETAIL_ROUTE_TCL). Global routing
# leaves a few guides across a partition where the crossing overflows, and the detailed router then
# ends on shorts with the partition's obstruction that no iteration can clear: two shorts of
# part_rd_addr[11] with u_partition_1 on Metal5 after 64 iterations (development build of the top of
# commit cf0440c). Each net named in the last violation report is routed again, globally and in
# detail (flow/common/route_violations.tcl), at most RAST_ROUTE_CLEANUP_ROUNDS times, until no
# violation is left.
source [file join [file dirname [info script]] .. common route_violations.tcl]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= $::env(RAST_ROUTE_CLEANUP_ROUNDS)} {incr round} {
  lassign [rast_route_violations $report] count names
  puts "route_cleanup: $count violations in $report, nets: $names"
  if {$count == 0} {
    break
  }
  if {[rast_route_again $names] == 0} {
    puts "route_cleanup: no signal net to route again"
    break
  }
  detailed_route {*}$::all_args
}
lassign [rast_route_violations $report] count names
puts "route_cleanup: $count violations left"

# LAST ROUTING VIOLATIONS
# Sourced after the detailed route and its antenna rounds (POST_DETAIL_ROUTE_TCL). Global routing
# leaves a few guides across a partition where the crossing overflows, and the detailed router then
# ends on shorts with the partition's obstruction that no iteration can clear: two shorts of
# part_rd_addr[11] with u_partition_1 on Metal5 after 64 iterations (development build of the top of
# commit cf0440c). Each net named in the last violation report loses its wires, takes a new global
# route (a pin is taken off and put back, which marks it for the incremental route), and the
# detailed route runs again; at most RAST_ROUTE_CLEANUP_ROUNDS times, until no violation is left.
proc rast_route_violations {report} {
  set nets {}
  set count 0
  if {![file exists $report]} {
    error "route_cleanup.tcl: no violation report $report"
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $stream
  return [list $count [lsort -unique $nets]]
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= $::env(RAST_ROUTE_CLEANUP_ROUNDS)} {incr round} {
  lassign [rast_route_violations $report] count names
  puts "route_cleanup: $count violations in $report, nets: $names"
  if {$count == 0} {
    break
  }
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # The report escapes brackets; the database name may not.
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  if {[llength $nets] == 0} {
    puts "route_cleanup: no signal net to route again"
    break
  }
  global_route -start_incremental -allow_congestion
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion -verbose
  detailed_route {*}$::all_args
}
lassign [rast_route_violations $report] count names
puts "route_cleanup: $count violations left"

# ROUTING VIOLATIONS AND THEIR NETS
# rast_route_violations reads a detailed-route violation report and returns its count of
# violations and the nets it names. rast_route_again gives those nets a new global route (each
# loses its wires, and a pin taken off and put back marks it for the incremental route); the
# caller then runs the detailed route again. Used by flow/rast_top/route_cleanup.tcl and
# flow/eco/eco.tcl.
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

proc rast_route_again {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # A bus bit's brackets are escaped in the database's name.
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  if {[llength $nets] == 0} {
    return 0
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
  # Without a report file named here, a congestion report named route_detailed appeared in the
  # project's root after the ECO's cleanup route (ECO of the 8e98c43 build).
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/route_again_congestion.rpt
  return [llength $nets]
}

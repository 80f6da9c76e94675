set design $::env(HANDOFF_DESIGN)

# NETLIST
define_corners {*}[dict keys $::env(HANDOFF_CORNER_LIBS)]
dict for {corner libs} $::env(HANDOFF_CORNER_LIBS) {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

set csv [open $::env(HANDOFF_PINS)]
set listed [lmap line [lrange [split [string trim [read $csv]] \n] 1 end] {lindex [split $line ,] 0}]
close $csv
set ports [lmap port [get_ports *] {get_full_name $port}]
if {[lsort $ports] ne [lsort $listed]} {
  error "the netlist has [llength $ports] ports, which differ from the [llength $listed] of the pin order"
}
puts "netlist: $design linked, [llength $ports] ports as in the pin order"

# PARASITICS
# A driver without loads (an unread input, a dummy clock load) has no wire and needs no parasitics.
proc loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "the annotation report names $name, which is no pin of the netlist"
  }
  if {[$pin is_top_level_port]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  set count 0
  foreach load [get_pins -quiet -of_objects $net] {
    incr count [expr {[get_property $load direction] eq "input"}]
  }
  foreach port [get_ports -quiet [get_full_name $net]] {
    incr count [expr {[get_property $port direction] eq "output"}]
  }
  return $count
}

dict for {corner spef} $::env(HANDOFF_CORNER_SPEF) {
  read_spef -corner $corner $spef
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "no annotation summary for $spef"
  }
  set missing {}
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> driver] && [loads $driver]} {
      lappend missing $driver
    }
  }
  if {[llength $missing] || $partial} {
    error "$spef leaves [llength $missing] loaded drivers unannotated ([lrange $missing 0 4]) and $partial partly annotated"
  }
  puts "parasitics $corner: [file tail $spef], every loaded driver annotated ($unannotated without loads)"
}

# CONSTRAINTS
read_sdc $::env(HANDOFF_SDC)
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  error "$::env(HANDOFF_SDC) defines no clock"
}
puts "constraints: [file tail $::env(HANDOFF_SDC)] read, clocks [join $clocks {, }]"

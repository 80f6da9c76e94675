set design $::env(HANDOFF_DESIGN)

# The netlist is linked to the LEF masters alone, since a Liberty cell has no supply ports.
read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# SUPPLY CONNECTIONS
set block [ord::get_db_block]
set open {}
set connected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open "[$inst getName]/[$mterm getName]"
    } else {
      incr connected
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins are not on VDD or VSS as their type says ([lrange $open 0 4])"
}
puts "supply netlist: $design linked, [llength [$block getInsts]] instances, $connected supply pins on VDD and VSS"

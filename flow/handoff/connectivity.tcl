if {[info exists ::env(HANDOFF_DB)]} {
  read_db $::env(HANDOFF_DB)
} else {
  read_lef $::env(HANDOFF_TECH_LEF)
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
}
set block [ord::get_db_block]

# CONNECTIVITY
# One line for each instance, each connected instance pin and each port, supply pins included.
set out [open $::env(HANDOFF_CONNECTIVITY) w]
foreach inst [$block getInsts] {
  puts $out "instance [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "port [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
close $out
puts "connectivity: [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  [llength [$block getBTerms]] ports"

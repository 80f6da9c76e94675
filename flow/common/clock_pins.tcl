# CLOCKED REGISTERS
# The tree builder can drop a register from the tree without a message: three registers that a
# hook had put on one spot were left unclocked (development build of the top of commit 186a71c,
# where sign-off's structure check then named their clock pins undriven and the gate-level
# workload test failed). A register or clock gate whose clock pin has no net stops the flow.
# Sourced by post_cts.tcl after the tree is built; run alone on a database with
#   openroad -exit flow/common/clock_pins_run.tcl  (RAST_DATABASE, RAST_CLOCK_GATE_CELL)
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && [$master getName] ne $::env(RAST_CLOCK_GATE_CELL)} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL"} {
      lappend unclocked [$inst getName]
    }
  }
}
if {[llength $unclocked] > 0} {
  error "clock_pins.tcl: [llength $unclocked] registers without a clock after the tree: $unclocked"
}
puts "clock_pins.tcl: every register and clock gate has a clock net"

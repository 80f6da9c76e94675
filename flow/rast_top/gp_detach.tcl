# CLOCK AND RESET PINS OUT OF GLOBAL PLACEMENT
# Global placement weighs a net by its extreme pins, whatever its fanout. The core reset (about
# 1,500 sinks, nearly all in the strip) and the gated clocks then drew the readout registers,
# whose data runs between the partitions' pins at the vertical channel and the display pins at
# the east edge, to the strip's corner, so that their data crossed the horizontal channel twice.
# The clock and asynchronous reset pins of every net above RAST_GP_DETACH_FANOUT sinks are taken
# off their nets for global placement, and put back by gp_attach.tcl in the same session. Both
# kinds of net are built as trees after placement (clock tree, and the resizer's buffering).
set ::rast_gp_detached {}
set block [ord::get_db_block]
set limit $::env(RAST_GP_DETACH_FANOUT)
set pins {CLK RESET_B SET_B}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] <= $limit} {
    continue
  }
  set taken 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni $pins} {
      continue
    }
    lappend ::rast_gp_detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
    incr taken
  }
  if {$taken > 0} {
    incr nets
    puts [format "gp_detach: %5d pins off %s" $taken [$net getName]]
  }
}
puts [format "gp_detach: %d pins off %d nets for global placement" [llength $::rast_gp_detached] $nets]

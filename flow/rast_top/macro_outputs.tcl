# MACRO OUTPUTS
# The FIFO macro's outputs have a Liberty load limit of 64 fF. Its read data pins face the column
# between the macro and the partitions, which is full, and the repair's wire buffers for them
# were legalized along it: A_DOUT[17]'s stood 250 um south of its pin, which sign-off's extraction
# read as 69.27 fF against the limit, where this step's estimate had kept it under the repair's
# margin (top of commit fab182f). Sourced by global_route.tcl after the repair on routed
# parasitics: an output of a RAST_MACRO_OUTPUT_MASTERS instance with a load further than
# RAST_MACRO_OUTPUT_REACH from its pin gets a RAST_MACRO_OUTPUT_BUFFER at the pin, which takes all
# its loads. The caller legalizes and routes the change.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(RAST_MACRO_OUTPUT_REACH) * $dbu}]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(RAST_MACRO_OUTPUT_MASTERS)} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    set far 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set load [$other getInst]
      lappend loads [get_pins "[$load getName]/[[$other getMTerm] getName]"]
      lassign [$load getLocation] x y
      set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
    }
    if {$far <= $reach || [llength $loads] == 0} continue
    insert_buffer -buffer_cell $::env(RAST_MACRO_OUTPUT_BUFFER) -net [get_full_name [get_nets -of_objects \
      [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]] -load_pins $loads \
      -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
      -buffer_name macro_output_buffer -net_name macro_output_net
    incr buffered
    puts "macro_outputs: [$inst getName]/[[$iterm getMTerm] getName] had a load\
      [format %.0f [expr {$far / $dbu}]] um away; buffered at the pin"
  }
}
puts "macro_outputs: $buffered macro outputs buffered at their pins"

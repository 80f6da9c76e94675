# MACRO OUTPUTS
# The FIFO macro's outputs have a Liberty load limit of 64 fF. Its read data pins face the column
# between the macro and the partitions, which is full, and the repair's wire buffers for them
# were legalized along it: A_DOUT[17]'s stood 250 um south of its pin, which sign-off's extraction
# read as 69.27 fF against the limit, where this step's estimate had kept it under the repair's
# margin (top of commit fab182f). Its write data pins on the same face had the same wires from
# the other side: B_DIN[22], driven by a buffer 262 um away, read 0.85 ns of slew against the pin's
# 0.6 ns once the late kit update had raised the wires' capacitance by 10% (ECO of the same top).
# Sourced by global_route.tcl after the repair on routed parasitics: a signal pin of a
# RAST_MACRO_OUTPUT_MASTERS instance whose net reaches further than RAST_MACRO_OUTPUT_REACH from
# it gets a RAST_MACRO_OUTPUT_BUFFER at the pin: an output's buffer takes all its loads, an
# input's is driven by the net and drives the pin alone. The caller legalizes and routes the
# change.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(RAST_MACRO_OUTPUT_REACH) * $dbu}]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(RAST_MACRO_OUTPUT_MASTERS)} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set output [$iterm isOutputSignal]
    if {!$output && ![$iterm isInputSignal]} continue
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
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {!$output} {
      # A constant input has no driver to buffer.
      if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} continue
      set loads [list $pin]
    }
    insert_buffer -buffer_cell $::env(RAST_MACRO_OUTPUT_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $loads -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
      -buffer_name macro_pin_buffer -net_name macro_pin_net
    incr buffered
    puts "macro_outputs: [$inst getName]/[[$iterm getMTerm] getName] ([expr {$output ? "output" : "input"}])\
      reaches [format %.0f [expr {$far / $dbu}]] um; buffered at the pin"
  }
}
puts "macro_outputs: $buffered macro pins buffered"

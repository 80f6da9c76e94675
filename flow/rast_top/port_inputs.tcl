# FAR INPUT PORTS
# The west edge's inputs beside the FIFO have their pins where the macro leaves no rows, so their
# first cell stands 300 to 480 um away, north or south of it (top of commit fab182f). A wire that
# long on one layer, into the gate of an sg13g2_buf_1 (0.18 um2 of gate), breaks the antenna ratio
# of 200: vid_y[6], 397 um on Metal2 into input380, read 446 at sign-off, and the flow's diodes,
# which the router joined through Metal3, did not clear it. An input port whose first cell stands
# further than RAST_PORT_INPUT_REACH from its pin gets RAST_PORT_INPUT_BUFFER as that cell: a
# buffer is resized to it, any other cell gets one ahead of it, beside it. Its 0.73 um2 of gate
# holds the ratio under 200 up to about 700 um of wire on one layer. Sourced by global_route.tcl
# before anything is estimated; the changed cells are legalized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(RAST_PORT_INPUT_REACH) * $dbu}]
set strong $::env(RAST_PORT_INPUT_BUFFER)
set strong_master [[ord::get_db] findMaster $strong]
if {$strong_master eq "NULL"} {
  error "port_inputs.tcl: no master $strong"
}
set changed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    # A buffer of the same drive or more has the gate already.
    set drive 0
    set is_buffer [regexp {^sg13g2_buf_(\d+)$} [$master getName] -> drive]
    if {$is_buffer && $drive >= [regsub {^sg13g2_buf_} $strong {}]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance <= $reach} continue
    if {$is_buffer} {
      $inst swapMaster $strong_master
      puts "port_inputs: [$bterm getName] reaches [$inst getName] over [format %.0f [expr {$distance / $dbu}]] um,\
        resized from [$master getName] to $strong"
    } else {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      insert_buffer -buffer_cell $strong -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_input_buffer -net_name port_input_net
      puts "port_inputs: [$bterm getName] reaches [$inst getName] ([$master getName]) over\
        [format %.0f [expr {$distance / $dbu}]] um, $strong put ahead of it"
    }
    incr changed
  }
}
if {$changed > 0} {
  detailed_placement
}
puts "port_inputs: $changed far input cells given $strong"

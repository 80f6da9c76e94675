# SPARE-LAUNCHED ENDPOINTS
# Spare flops take their clock from a spare clock gate that opens on scan_en alone, so the
# functional constraints, which hold scan_en at 0, give them no clock. The scan data pin that
# follows a spare flop on its chain then has no clocked path in that mode, and check_setup lists
# it as an unconstrained endpoint. Such a pin is inactive there (scan_en holds every scan flop on
# its D input) and the shift mode times it. rast_split_unconstrained takes check_setup's verbose
# text and returns the number of unconstrained endpoints, those among them whose every startpoint
# is a spare flop, and the text with the spare-launched endpoints taken out of the list. The
# endpoint's driver is followed back through cells of one input (buffers, delay cells and
# inverters that hold repair adds on a scan path) to a spare flop's output.
proc rast_spare_launched {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {[string match "*spare_*_flop_*" [get_full_name $cell]]} {
      return 1
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin [lindex $inputs 0]
  }
  return 0
}
proc rast_split_unconstrained {text} {
  set total 0
  set spare 0
  set kept {}
  set in_list 0
  foreach line [split $text "\n"] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> total]} {
      set in_list 1
      continue
    }
    if {$in_list && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" && [get_ports -quiet $name] eq ""} {
        error "spare_endpoints: endpoint '$name' not found"
      }
      # An output port is never spare-launched.
      if {$pin ne "" && [rast_spare_launched $pin]} {
        incr spare
        continue
      }
      lappend kept $line
      continue
    }
    set in_list 0
    lappend kept $line
  }
  if {$total > 0 && $total - $spare > 0} {
    set kept [linsert $kept 0 "Warning: There are [expr {$total - $spare}] unconstrained endpoints besides the spare-launched ones."]
  }
  return [list $total $spare [string trim [join $kept "\n"]]]
}

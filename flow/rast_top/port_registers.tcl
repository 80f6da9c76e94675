# EAST-EDGE PORT REGISTERS
# The registers with a path of at most RAST_PORT_REGISTER_LEVELS cells to or from a port on the
# east edge, as a dictionary of instance name to {instance, port height in database units}.
proc rast_east_port_registers {} {
  set port_block [ord::get_db_block]
  set port_dbu [$port_block getDbUnitsPerMicron]
  set east_edge [[$port_block getDieArea] xMax]
  set levels $::env(RAST_PORT_REGISTER_LEVELS)
  set port_registers [dict create]
  foreach bterm [$port_block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMax] != $east_edge || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while {[llength $todo] > 0} {
      lassign [lindex $todo end] net depth
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {$input} {
        set steps {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
          lappend steps $iterm
        }
      } else {
        set driver [$net getFirstOutput]
        set steps [expr {$driver eq "NULL" ? {} : [list $driver]}]
      }
      foreach iterm $steps {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          if {![dict exists $port_registers [$inst getName]]} {
            dict set port_registers [$inst getName] [list $inst $port_y]
          }
          continue
        }
        if {[$master getName] eq $::env(RAST_CLOCK_GATE_CELL) || $depth >= $levels} continue
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
          if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
            lappend todo [list $next [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $port_registers
}

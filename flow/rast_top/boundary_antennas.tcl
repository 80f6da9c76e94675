# BOUNDARY DIODES
# The partition's abstract carries no antenna areas, so the top's check cannot see the gates behind a partition input or the wires into a gate that a partition output drives. A diode is placed beside each partition input and beside each top gate that a partition drives. The FIFO macro's LEF has its antenna areas, so its pins get none.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(RAST_BOUNDARY_DIODE)]
if {$diode eq "NULL"} {
  error "boundary_antennas.tcl: no $::env(RAST_BOUNDARY_DIODE) master"
}

proc rast_add_diode {block diode net x y} {
  set name "boundary_diode_[incr ::rast_diode_count]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::rast_diode_count 0
set inputs 0
set gates 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "rast_partition"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      rast_add_diode $block $diode $net [$box xMin] [$box yMin]
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          lassign [$inst getLocation] x y
          rast_add_diode $block $diode $net $x $y
          incr gates
        }
      }
    }
  }
}
puts "boundary_antennas: $inputs diodes at partition inputs, $gates at gates driven by partitions"

global_connect
detailed_placement
check_placement -verbose

source $::env(RAST_ROUTE_ADJUST)

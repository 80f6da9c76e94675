set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set out $::env(VIEW_OUT)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
set cells $::env(VIEW_PLATFORM)/lib/sg13g2_stdcell
set libs [dict create \
  slow [list ${cells}_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  typ [list ${cells}_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib] \
  fast [list ${cells}_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]

# ROUTED PARTITION, ONE CORNER
# With several corners loaded, every view would take the slow corner's clock-to-output.
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
read_db $source/6_final.odb

# The flow extracts at nominal RC. VIEW_C_SCALE gives the corner's capacitance factor, written into the
# C_UNIT line of a copy, as sign-off scales it. The hand-off passes sign-off's own corner SPEF and no factor.
if {[info exists ::env(VIEW_C_SCALE)]} {
  set spef [open $source/6_final.spef]
  set parasitics [read $spef]
  close $spef
  if {[regsub -line {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $parasitics "*C_UNIT $::env(VIEW_C_SCALE) PF" parasitics] != 1} {
    error "$source/6_final.spef has no C_UNIT line of 1 PF"
  }
  set spef [open $out/rast_partition_$corner.spef w]
  puts -nonewline $spef $parasitics
  close $spef
  unset parasitics
  read_spef $out/rast_partition_$corner.spef
  file delete $out/rast_partition_$corner.spef
} else {
  read_spef $source/6_final.spef
}

# CONSTRAINTS
# write_timing_model counts the input driving cell into every arc, and the top adds its own, so set_driving_cell is left out. The test controls stay free, so the scan arcs are modelled too.
set ::clock_tree_built 1
set ::env(RAST_TEST_CONTROLS_FREE) 1
set sdc [open $::env(VIEW_SDC)]
set constraints [read $sdc]
close $sdc
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints

# Port budgets count from the clock edge at clk_core, not from a register's arrival. Against a register,
# the timer credits the clock path that the register shares with the pin's own paths, which the view keeps.
if {[regsub -all -line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $constraints {} constraints] != 1} {
  error "$::env(VIEW_SDC) does not source the sign-off SDC helper once"
}
set filtered [open $out/rast_partition_views.sdc w]
puts $filtered "proc at_mean_arrival {clock} { return \[list -clock \$clock\] }"
puts $filtered $constraints
close $filtered
read_sdc $out/rast_partition_views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# INPUT TRANSITIONS
# clk_core arrives with the transition that the top's partition tree delivers, and the checks are tabled
# over the data transitions (RAST_VIEW_CLOCK_TRANSITION, RAST_VIEW_DATA_TRANSITIONS, per corner in ns).
foreach name {RAST_VIEW_CLOCK_TRANSITION RAST_VIEW_DATA_TRANSITIONS} {
  if {![info exists ::env($name)] || ![dict exists $::env($name) $corner]} {
    error "$name gives no value for the $corner corner"
  }
}
lassign [dict get $::env(RAST_VIEW_CLOCK_TRANSITION) $corner] clock_rise clock_fall
set_input_transition -rise $clock_rise [get_ports clk_core]
set_input_transition -fall $clock_fall [get_ports clk_core]

# TIMING VIEW
source [file join [file dirname [info script]] .. common timing_view.tcl]
write_timing_view rast_partition_$corner $out/rast_partition_$corner.lib [dict get $::env(RAST_VIEW_DATA_TRANSITIONS) $corner]

# The abstract is the same at every corner, so the slow session alone writes it.
if {$corner ne "slow"} {
  exit
}

# TOPMETAL1 SHAPES
# The LEF leaves TopMetal1 open to the top, so every TopMetal1 shape of the partition must lie
# on a supply pin of its own net. Anything else stops the views here.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set supply_pins [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      set net [$bterm getNet]
      if {[$net getSigType] ni {POWER GROUND}} {
        error "TopMetal1 pin [$bterm getName] is on signal net [$net getName]"
      }
      dict lappend supply_pins [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc on_supply_pin {supply_pins net x0 y0 x1 y1} {
  if {![dict exists $supply_pins $net]} {
    return 0
  }
  foreach pin [dict get $supply_pins $net] {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
      return 1
    }
  }
  return 0
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set strap_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[[$part getTechLayer] getName] ne "TopMetal1"} continue
          set rect [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          if {![on_supply_pin $supply_pins $name {*}$rect]} {
            error "TopMetal1 via at ([expr {double($x) / $micron}], [expr {double($y) / $micron}]) um on net $name lies on no supply pin of its net"
          }
          incr strap_shapes
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![on_supply_pin $supply_pins $name {*}$rect]} {
          set corners [lmap value $rect {expr {double($value) / $micron}}]
          error "TopMetal1 shape ($corners) um of net $name lies on no supply pin of its net"
        }
        incr strap_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      if {[[$shape cget -layer] getName] in {TopVia1 TopMetal1}} {
        error "net $name is routed on TopMetal1"
      }
    }
  }
}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set layers [lmap box [$master getObstructions] {[$box getTechLayer] getName}]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend layers {*}[lmap box [$mpin getGeometry] {[$box getTechLayer] getName}]
    }
  }
  if {"TopMetal1" in $layers} {
    error "cell [$master getName] has shapes on TopMetal1"
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
    error "the partition has a TopMetal1 obstruction"
  }
}
puts "TopMetal1: $strap_shapes shapes, all on supply pins of their nets"

# ABSTRACT
# The bloated obstructions close Metal1 to Metal5. The TopMetal1 obstruction is taken out of
# the OBS section, so the top can route TopMetal1 between the supply straps, which stay as pins.
write_abstract_lef -bloat_occupied_layers $out/rast_partition.lef
set lef [open $out/rast_partition.lef]
set lines [split [read $lef] \n]
close $lef
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq "TopMetal1"}]
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  }
  if {!$skip} {
    lappend kept $line
  }
}

# PIN ANTENNA AREAS
source [file join [file dirname [info script]] .. common pin_antennas.tcl]
set kept [add_pin_antennas $block $kept $out]

set lef [open $out/rast_partition.lef w]
puts -nonewline $lef [join $kept \n]
close $lef

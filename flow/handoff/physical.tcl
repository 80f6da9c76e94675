read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(HANDOFF_OUT)
set micron [expr {double([$block getDbUnitsPerMicron])}]

# NETLISTS
# Masters without a signal pin (fill, decap, tap) are left out of the functional netlist. The netlist
# with supplies keeps every instance.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] ni {POWER GROUND}}}]
  if {1 ni $signals} {
    lappend physical [$master getName]
  }
}
puts "physical-only masters: [join $physical {, }]"
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v

# PIN ORDER
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin $name has [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[llength $edges] != 1} {
    error "pin $name touches [llength $edges] die edges ([join $edges {, }])"
  }
  set edge [lindex $edges 0]
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  }
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list $name $edge [[$box getTechLayer] getName] $position $direction \
    [lsearch {north east south west} $edge]]
}
set csv [open $out/${design}_pins.csv w]
puts $csv "pin,edge,layer,position_um,direction"
foreach row [lsort -integer -index 5 [lsort -real -index 3 $rows]] {
  lassign $row name edge layer position direction
  puts $csv [format "%s,%s,%s,%.3f,%s" $name $edge $layer $position $direction]
}
close $csv
puts "pin order: [llength $rows] signal pins"

if {!$::env(HANDOFF_ABSTRACT)} {
  exit
}

# SUPPLY SHAPES ON TOPMETAL1
# Every TopMetal1 shape of VDD and VSS becomes a pin shape: the block's own straps and bridges, and the
# partitions' straps, which lie on the same nets and under nothing but the chip's TopMetal2.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set supply [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal} continue
      dict lappend supply [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $top_metal} continue
      dict lappend supply [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {$layer ne $top_metal} continue
      dict lappend supply [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
# A shape within a larger one of its net (the end pieces of a partition strap) is dropped.
proc inside {shape shapes} {
  lassign $shape x0 y0 x1 y1
  foreach other $shapes {
    lassign $other ox0 oy0 ox1 oy1
    if {$other ne $shape && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      return 1
    }
  }
  return 0
}
foreach name {VDD VSS} {
  if {![dict exists $supply $name]} {
    error "no TopMetal1 shape on $name"
  }
  set shapes [lsort -unique [dict get $supply $name]]
  dict set supply $name [lmap shape $shapes {expr {[inside $shape $shapes] ? [continue] : $shape}}]
  puts "abstract: $name has [llength [dict get $supply $name]] TopMetal1 pin shapes"
}

# TOPMETAL1 BLOCKAGE
# TopMetal1 also carries signal wires, so it is closed to the chip except over the supply shapes,
# which stay clear by the layer's spacing so that a TopVia2 can land anywhere on them.
set spacing [$top_metal getSpacing]
set region [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set grown {}
dict for {name shapes} $supply {
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    lassign $region rx0 ry0 rx1 ry1
    set region [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
    lappend grown [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  }
}
# The region less the grown shapes is cut into bands at every shape end, and a gap that goes on in
# the next band extends the rectangle below it.
lassign $region rx0 ry0 rx1 ry1
set levels [list $ry0 $ry1]
foreach shape $grown {
  lassign $shape x0 y0 x1 y1
  lappend levels [expr {max($ry0, min($ry1, $y0))}] [expr {max($ry0, min($ry1, $y1))}]
}
set levels [lsort -integer -unique $levels]
set open_rects [dict create]
set blockages {}
for {set index 1} {$index < [llength $levels]} {incr index} {
  set bottom [lindex $levels [expr {$index - 1}]]
  set top [lindex $levels $index]
  set spans {}
  foreach shape $grown {
    lassign $shape x0 y0 x1 y1
    if {$y0 <= $bottom && $y1 >= $top} {
      lappend spans [list $x0 $x1]
    }
  }
  set gaps {}
  set left $rx0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $left} {
      lappend gaps [list $left [expr {min($x0, $rx1)}]]
    }
    set left [expr {max($left, $x1)}]
  }
  if {$left < $rx1} {
    lappend gaps [list $left $rx1]
  }
  set next_open [dict create]
  foreach gap $gaps {
    if {[dict exists $open_rects $gap]} {
      dict set next_open $gap [dict get $open_rects $gap]
      dict unset open_rects $gap
    } else {
      dict set next_open $gap $bottom
    }
  }
  dict for {gap start} $open_rects {
    lappend blockages [list [lindex $gap 0] $start [lindex $gap 1] $bottom]
  }
  set open_rects $next_open
}
dict for {gap start} $open_rects {
  lappend blockages [list [lindex $gap 0] $start [lindex $gap 1] $ry1]
}
puts "abstract: TopMetal1 blockage in [llength $blockages] rectangles, [expr {$spacing / $micron}] um clear of the supply shapes"

proc lef_rects {rects micron indent} {
  set lines {}
  foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
    lappend lines "$indent[format {RECT %.3f %.3f %.3f %.3f ;} {*}[lmap value $rect {expr {$value / $micron}}]]"
  }
  return $lines
}

# ABSTRACT
# The bloated blockages close Metal1 to Metal5. The supply pins and the TopMetal1 blockage of the
# written abstract are replaced by the shapes above.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/$design.abstract.lef
set lef [open $::env(HANDOFF_WORK)/$design.abstract.lef]
set lines [split [string trimright [read $lef] \n] \n]
close $lef

set kept {}
set skip_pin ""
set in_obs 0
set obs_written 0
set skip_layer 0
set replaced {}
foreach line $lines {
  if {$skip_pin ne ""} {
    if {[regexp "^\\s*END\\s+$skip_pin\\s*$" $line]} {
      set skip_pin ""
    }
    continue
  }
  if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> name]} {
    set use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    lappend kept "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER TopMetal1 ;"
    lappend kept {*}[lef_rects [dict get $supply $name] $micron "        "]
    lappend kept "    END" "  END $name"
    lappend replaced $name
    set skip_pin $name
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip_layer [expr {$layer eq "TopMetal1"}]
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    lappend kept "    LAYER TopMetal1 ;"
    lappend kept {*}[lef_rects $blockages $micron "     "]
    set obs_written 1
    set in_obs 0
    set skip_layer 0
  }
  if {!$skip_layer} {
    lappend kept $line
  }
}
if {!$obs_written} {
  error "the written abstract has no OBS section"
}
if {[lsort $replaced] ne {VDD VSS}} {
  error "the written abstract has supply pins [lsort $replaced], expected VDD and VSS"
}

# PIN ANTENNA AREAS
source [file join [file dirname [info script]] .. common pin_antennas.tcl]
set kept [add_pin_antennas $block $kept $::env(HANDOFF_WORK)]

set lef [open $out/$design.lef w]
puts $lef [join $kept \n]
close $lef

set design $::env(HANDOFF_DESIGN)

# ABSTRACT
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(HANDOFF_LEF) defines no macro $design"
}
if {![$master isBlock]} {
  error "$design in $::env(HANDOFF_LEF) is of class [$master getType], expected BLOCK"
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
set lef_pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          error "supply pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    lappend supplies [$mterm getName]
    continue
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] != 1} {
    error "pin [$mterm getName] has [llength $boxes] shapes in the abstract"
  }
  set box [lindex $boxes 0]
  dict set lef_pins [$mterm getName] [list [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
    [string tolower [$mterm getIoType]]]
}
if {[lsort $supplies] ne {VDD VSS}} {
  error "the abstract has supply pins [lsort $supplies], expected VDD and VSS"
}
puts [format "abstract: %s, %.2f x %.2f um, %d signal pins, VDD and VSS on TopMetal1" $design $width $height [dict size $lef_pins]]

# PIN ORDER AGAINST THE ABSTRACT
set csv [open $::env(HANDOFF_PINS)]
set lines [lrange [split [string trim [read $csv]] \n] 1 end]
close $csv
set listed {}
foreach line $lines {
  lassign [split $line ,] name edge layer position direction
  if {![dict exists $lef_pins $name]} {
    error "pin order lists $name, which the abstract does not have"
  }
  lassign [dict get $lef_pins $name] lef_layer x y lef_direction
  set along [expr {$edge in {west east} ? $y : $x}]
  set inset [dict get [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]] $edge]
  if {$lef_layer ne $layer || abs($along - $position) > 0.001 || $inset > 1.0 || $lef_direction ne $direction} {
    error "pin order has $line, the abstract $name on $lef_layer at ($x, $y) um, $lef_direction"
  }
  lappend listed $name
}
set unlisted [lmap name [dict keys $lef_pins] {expr {$name in $listed ? [continue] : $name}}]
if {[llength $unlisted] || [llength $listed] != [llength [lsort -unique $listed]]} {
  error "pin order misses [llength $unlisted] pins of the abstract or lists a pin twice"
}
puts "pin order: [llength $listed] pins, edges, layers and positions as in the abstract"

# TIMING VIEWS
# A min view must have the arc sets of its corner's max view, or a reader cannot pair the two.
set views {}
foreach {corner lib} $::env(HANDOFF_CORNER_LIB) {
  lappend views $corner $lib ""
}
if {[info exists ::env(HANDOFF_CORNER_MIN_LIB)]} {
  foreach {corner lib} $::env(HANDOFF_CORNER_MIN_LIB) {
    lappend views $corner $lib _min
  }
}
set arc_names [dict create]
foreach {corner lib suffix} $views {
  read_liberty $lib
  set library [get_name [lindex [get_libs -quiet ${design}_$corner$suffix] 0]]
  if {$library eq ""} {
    error "$lib holds no library ${design}_$corner$suffix"
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    error "$lib holds no cell $design"
  }
  set lib_pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  set lib_pins [lmap name $lib_pins {expr {$name in {VDD VSS} ? [continue] : $name}}]
  if {[lsort $lib_pins] ne [lsort [dict keys $lef_pins]]} {
    error "$lib has [llength $lib_pins] signal pins that differ from the abstract's [dict size $lef_pins]"
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {!$arcs} {
    error "$lib has no timing arcs for $design"
  }
  set names {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    lappend names [list [expr {$from eq "NULL" ? "" : [get_name $from]}] [get_name [$arc_set to]] [$arc_set role]]
  }
  set names [lsort $names]
  if {$suffix eq ""} {
    dict set arc_names $corner $names
  } elseif {![dict exists $arc_names $corner] || $names ne [dict get $arc_names $corner]} {
    error "$lib does not have the arc sets of the $corner max view"
  }
  puts "liberty $corner$suffix: $library/$design, [llength $lib_pins] pins as in the abstract, $arcs arc sets"
}

# CELL PIN AREAS
# odb writes each library out as LEF and the areas are read back from it, since the Tcl
# interface cannot return a pin's area list. A pin's largest value over layers is kept, as
# check_antennas does.
proc cell_antenna_areas {scratch} {
  set areas [dict create]
  foreach lib [[ord::get_db] getLibs] {
    set path [file join $scratch antenna_[$lib getName].lef]
    odb::write_lef $lib $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    file delete $path
    set master ""
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
        set pin ""
        continue
      }
      regexp {^\s*PIN\s+(\S+)} $line -> pin
      if {[regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> model] && $model ne "OXIDE1"} {
        error "pin_antennas: $master/$pin has antenna model $model, and only OXIDE1 is counted"
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
        set key [list $master $pin [string tolower $kind]]
        if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
          dict set areas $key $value
        }
      }
    }
  }
  return $areas
}

proc add_area {areas_name layer area} {
  upvar $areas_name areas
  if {[dict exists $areas $layer]} {
    set area [expr {[dict get $areas $layer] + $area}]
  }
  dict set areas $layer $area
}

# BLOCK PIN AREAS
# check_antennas reads only ANTENNAGATEAREA and ANTENNADIFFAREA of a block pin. The partial
# areas are written for other readers of the abstract.
proc pin_antenna_lines {block scratch} {
  set cells [cell_antenna_areas $scratch]
  set tech [ord::get_db_tech]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set lines [dict create]
  set no_gate {}
  set no_diffusion {}

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[llength [$net getBTerms]] > 1} {
      error "pin_antennas: pin $name shares net [$net getName] with another pin, and a feed-through has no model in the abstract"
    }

    # METAL AND CUTS INSIDE
    set metal [dict create]
    set pin_level 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        add_area metal [$layer getName] [expr {[$box getDX] * [$box getDY] / $square}]
        if {$pin_level == 0 || [$layer getRoutingLevel] < $pin_level} {
          set pin_level [$layer getRoutingLevel]
          set pin_layer [$layer getName]
        }
      }
    }
    set top_level $pin_level
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![$shape isVia]} {
            set layer [$shape getTechLayer]
            add_area metal [$layer getName] [expr {[$shape getDX] * [$shape getDY] / $square}]
            set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            continue
          }
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            add_area metal [$layer getName] [expr {[$box getDX] * [$box getDY] / $square}]
            set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
          }
        }
      }
    }

    # GATES AND DIFFUSION INSIDE
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [list [$master getName] [[$iterm getMTerm] getName]]
      set counted 0
      if {[$iterm getIoType] in {INPUT INOUT} && [dict exists $cells [list {*}$key gate]]} {
        set gate [expr {$gate + [dict get $cells [list {*}$key gate]]}]
        set counted 1
      }
      if {[dict exists $cells [list {*}$key diff]]} {
        set diffusion [expr {$diffusion + [dict get $cells [list {*}$key diff]]}]
        set counted 1
      }
      if {!$counted && [$master isBlock]} {
        error "pin_antennas: [[$iterm getInst] getName]/[lindex $key 1] on the net of pin $name has no antenna areas in its LEF"
      }
    }

    # A driver or diode may reach the pin only through a layer above it, which the next level's
    # check cannot tell, so such a net gives its pin no diffusion area.
    if {$diffusion > 0 && $top_level > $pin_level} {
      lappend no_diffusion $name
      set diffusion 0.0
    }

    set pin_lines {}
    foreach layer [$tech getLayers] {
      set layer_name [$layer getName]
      if {![dict exists $metal $layer_name]} continue
      set keyword [expr {[$layer getType] eq "CUT" ? "ANTENNAPARTIALCUTAREA" : "ANTENNAPARTIALMETALAREA"}]
      lappend pin_lines [format "    %s %.4f LAYER %s ;" $keyword [dict get $metal $layer_name] $layer_name]
    }
    if {$diffusion > 0} {
      lappend pin_lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $pin_layer]
    }
    if {$gate > 0} {
      lappend pin_lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
    } elseif {[$bterm getIoType] eq "INPUT"} {
      lappend no_gate $name
    }
    dict set lines $name $pin_lines
  }
  puts "pin_antennas: [dict size $lines] signal pins; no gate behind [llength $no_gate] inputs ([join $no_gate {, }]);\
    diffusion left out on [llength $no_diffusion] pins routed above their pin layer ([join $no_diffusion {, }])"
  return $lines
}

# ABSTRACT LINES
proc add_pin_antennas {block lef_lines scratch} {
  set antennas [pin_antenna_lines $block $scratch]
  set result {}
  set pin ""
  set written {}
  foreach line $lef_lines {
    regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin
    if {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
      if {[dict exists $antennas $pin]} {
        lappend result {*}[dict get $antennas $pin]
        lappend written $pin
      }
      set pin ""
    }
    lappend result $line
  }
  set missing [lmap name [dict keys $antennas] {expr {$name in $written ? [continue] : $name}}]
  if {[llength $missing]} {
    error "pin_antennas: the abstract has no PIN section for [join $missing {, }]"
  }
  return $result
}

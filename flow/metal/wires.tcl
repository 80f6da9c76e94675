# WIRE SHAPES
# Shared by route_touched.tcl and splice_touched.tcl here, and by the ECO rounds (flow/eco/eco.tcl).

# RECT opcodes (the router's patches) in a wire's raw stream, in order, each as four offsets from
# the point before it. The path iterator leaves patches out, and the decoder's getRect takes output
# arguments that Tcl cannot pass.
proc wire_patches {wire} {
  set patches {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  return $patches
}

proc via_other_layer {via layer} {
  if {[$via getBottomLayer] eq $layer} {
    return [$via getTopLayer]
  }
  return [$via getBottomLayer]
}

# Every patch of a wire as {layer xMin yMin xMax yMax}.
proc patch_boxes {wire} {
  set patches [wire_patches $wire]
  if {$patches eq {}} {
    return {}
  }
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set x 0
  set y 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [via_other_layer [$decoder getTechVia] $layer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [via_other_layer [$decoder getVia] $layer]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [lindex $patches [llength $boxes]] x1 y1 x2 y2
      lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  if {[llength $boxes] != [llength $patches]} {
    error "wires.tcl: [llength $patches] patches in the raw wire, [llength $boxes] decoded"
  }
  return $boxes
}

# Segments, vias and patches of a wire as {via VIA xMin yMin xMax yMax x y} or
# {layer LAYER xMin yMin xMax yMax}, where x and y place the via.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$point x] [$point y]]
      } else {
        lappend shapes [list layer [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach box [patch_boxes $wire] {
    lappend shapes [concat layer $box]
  }
  return $shapes
}

# COPY
# A wire copied from another database into the block ::block of the technology ::tech, with its
# patches, junctions and pins. Layers and vias are matched by name, and a block via that is
# missing (one that the router made) is made from the source's parameters.
proc target_via {via} {
  set copy [$::block findVia [$via getName]]
  if {$copy ne "NULL"} {
    return $copy
  }
  if {![$via hasParams]} {
    error "wires.tcl: block via [$via getName] has no parameters to copy"
  }
  set copy [odb::dbVia_create $::block [$via getName]]
  $copy setViaParams [$via getViaParams]
  return $copy
}

proc copy_wire {source destination} {
  set patches [wire_patches $source]
  set patch 0
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin [odb::dbWire_create $destination]
  set junctions [dict create]
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        $encoder newPath [$::tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } \
      $odb::dbWireDecoder_JUNCTION {
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
      } \
      $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set junctions [$decoder getJunctionId] \
          [$encoder addTechVia [$::tech findVia [[$decoder getTechVia] getName]]]
      } \
      $odb::dbWireDecoder_VIA {
        dict set junctions [$decoder getJunctionId] [$encoder addVia [target_via [$decoder getVia]]]
      } \
      $odb::dbWireDecoder_RECT {
        $encoder addRect {*}[lindex $patches $patch]
        incr patch
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [$::block findITerm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      } \
      $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$::block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        error "wires.tcl: opcode $opcode in [$destination getName] is not copied"
      }
  }
  $encoder end
}

# A wire's shapes by layer or via name, sorted, to compare a copy with its source.
proc shape_names {wire} {
  return [lsort [lmap shape [wire_shapes $wire] {lreplace $shape 1 1 [[lindex $shape 1] getName]}]]
}

# REPORT
# Lines go to the log and to the open ::report, with the time since the last lap.
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc lap {step} {
  set now [clock milliseconds]
  note [format "time        %-24s %7.1f s" $step [expr {($now - $::lap_start) / 1000.0}]]
  set ::lap_start $now
}

source [file join [file dirname [file normalize [info script]]] .. common clock_root.tcl]

read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PATCH
# One line a cell or pin, and # starts a comment:
#   gate NAME MASTER PIN=NET ...   a spare gate of that master
#   flop NAME CLOCK D=NET Q=NET    a spare flop of that clock port's domain
#   move INSTANCE/PIN NET          an existing pin taken onto the net
#   move INSTANCE NET WAS          the input of the cell that is on WAS, or behind buffers on it
# A net that the layout lacks is new, and the patch gives it exactly one driver. A spare input
# that the patch leaves out stays on its tie. A flop keeps its clock, reset and scan pins, and
# when its Q already drives a scan net, the patch's net for Q is that net.
# An existing net can be written @INSTANCE/PIN, the net on that pin before the patch. Repair
# buffers and their nets differ between builds, so existing logic is named by its registers and
# cells. A gate output may take an existing net only when the patch moves the net's driver off.
# Repair can swap like pins of a cell, so an input is moved by the net it is on, not by its name.
set cells {}
set moves {}
set new_nets [dict create]

proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  return $inst
}

proc find_pin {name where} {
  set split [string last / $name]
  set inst NULL
  if {$split > 0} {
    set inst [find_inst [string range $name 0 [expr {$split - 1}]]]
  }
  if {$inst eq "NULL" || [$inst findITerm [string range $name [expr {$split + 1}] end]] eq "NULL"} {
    error "map_spares.tcl: $where: no pin $name"
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc find_net {name where} {
  if {[string index $name 0] eq "@"} {
    set net [[find_pin [string range $name 1 end] $where] getNet]
    if {$net eq "NULL"} {
      error "map_spares.tcl: $where: [string range $name 1 end] is on no net"
    }
    return $net
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  return $net
}

# Existing nets go by their names in the layout from here on.
proc net_name {name where} {
  set net [find_net $name $where]
  if {$net eq "NULL"} {
    return $name
  }
  return [$net getName]
}

# A net and the nets behind the buffers that drive it, hold buffers included.
proc behind_buffers {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
    lappend nets $net
  }
  return $nets
}

set stream [open $::env(METAL_PATCH)]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {$words eq {}} continue
  set where "$::env(METAL_PATCH) line $number"
  lassign $words kind name type was_name
  switch -- $kind {
    gate - flop {
      if {[llength $words] < 4} {
        error "map_spares.tcl: $where: a $kind needs a name, a type and its pins"
      }
      set pins [dict create]
      foreach word [lrange $words 3 end] {
        set split [string first = $word]
        if {$split < 1} {
          error "map_spares.tcl: $where: '$word' is not PIN=NET"
        }
        dict set pins [string range $word 0 [expr {$split - 1}]] \
          [net_name [string range $word [expr {$split + 1}] end] $where]
      }
      if {$kind eq "flop" && [lsort [dict keys $pins]] ne {D Q}} {
        error "map_spares.tcl: $where: a flop takes D and Q, and nothing else"
      }
      if {$kind eq "gate" && [[ord::get_db] findMaster $type] eq "NULL"} {
        error "map_spares.tcl: $where: no master $type"
      }
      lappend cells [list $kind $name $type $pins]
    }
    move {
      if {[llength $words] == 3 && [string first / $name] > 0} {
        set iterm [find_pin $name $where]
      } elseif {[llength $words] == 4 && [string first / $name] < 0} {
        set inst [find_inst $name]
        set was [find_net $was_name $where]
        if {$inst eq "NULL" || $was eq "NULL"} {
          error "map_spares.tcl: $where: no cell $name or no net $was_name"
        }
        set found {}
        foreach candidate [$inst getITerms] {
          if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
              && $was in [behind_buffers [$candidate getNet]]} {
            lappend found $candidate
          }
        }
        if {[llength $found] != 1} {
          error "map_spares.tcl: $where: $name has [llength $found] inputs on $was_name"
        }
        set iterm [lindex $found 0]
      } else {
        error "map_spares.tcl: $where: a move takes INSTANCE/PIN and a net, or INSTANCE, a net and the net it leaves"
      }
      lappend moves [list $iterm [net_name $type $where]]
    }
    default {
      error "map_spares.tcl: $where: '$kind' is not gate, flop or move"
    }
  }
}
close $stream

# FREE SPARES
# A spare is free while every input that the mapping may take (a flop's D) is on a spare tie and its
# output drives nothing. Gates are listed by master, flops by the clock port behind them.
proc spare_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^spare_\d+_tie_\d+$} [[$driver getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc driven_pins {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(gate|flop)_\d+$} [$inst getName] -> kind]} continue
  set usable 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "gate" && [$iterm isInputSignal] && ![spare_tied $iterm]} {
      set usable 0
    }
    if {$kind eq "gate" && [$iterm isOutputSignal] && [driven_pins $iterm] > 0} {
      set usable 0
    }
    if {$kind eq "flop" && $pin eq "D" && ![spare_tied $iterm]} {
      set usable 0
    }
  }
  if {!$usable} continue
  if {$kind eq "gate"} {
    dict lappend free [[$inst getMaster] getName] $inst
  } else {
    set domain [rast_clock_root [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "map_spares.tcl: no clock port found behind [$inst getName]"
    }
    dict lappend free "flop $domain" $inst
  }
}

# PLACES
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net's source: the cell that drives it, or for an input port the cells that it feeds, since
# the input buffer stands by the logic and the pin can be far off.
proc source_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [centre [[$iterm getInst] getBBox]]]
    }
  }
  set places [lmap iterm [$net getITerms] {centre [[$iterm getInst] getBBox]}]
  if {$places eq {}} {
    set places [lmap bterm [$net getBTerms] {centre [$bterm getBBox]}]
  }
  return $places
}

proc mean {places} {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    lassign $place x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# MAPPING
# Each patch cell has a target, the mean place of the existing pins that it connects to (the
# sources of the existing nets on its pins and the pins moved onto its new nets) and of the
# targets of the patch cells that share its new nets. Cells can chain through new nets alone, so
# the targets are relaxed until they settle. Each cell then takes the free spare of its kind that
# is nearest its target, in the patch's order.
set anchors [dict create]
set neighbours [dict create]
foreach cell $cells {
  lassign $cell kind name type pins
  dict set anchors $name {}
  dict set neighbours $name {}
  dict for {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict lappend anchors $name {*}[source_place $net]
      continue
    }
    foreach move $moves {
      lassign $move iterm target
      if {$target eq $net_name} {
        dict lappend anchors $name [centre [[$iterm getInst] getBBox]]
      }
    }
    foreach other $cells {
      lassign $other - other_name - other_pins
      if {$other_name ne $name && $net_name in [dict values $other_pins]} {
        dict lappend neighbours $name $other_name
      }
    }
  }
}

set targets [dict create]
for {set round 0} {$round < 100} {incr round} {
  set next [dict create]
  foreach cell $cells {
    set name [lindex $cell 1]
    set places [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
      if {[dict exists $targets $other]} {
        lappend places [dict get $targets $other]
      }
    }
    if {$places ne {}} {
      dict set next $name [mean $places]
    }
  }
  set targets $next
}
if {[dict size $targets] < [llength $cells]} {
  error "map_spares.tcl: [expr {[llength $cells] - [dict size $targets]}] patch cells connect to nothing placed"
}

set mapped [dict create]
set used {}
foreach cell $cells {
  lassign $cell kind name type pins
  lassign [dict get $targets $name] target_x target_y
  set key [expr {$kind eq "gate" ? $type : "flop $type"}]
  set best ""
  set best_distance 0
  foreach spare [expr {[dict exists $free $key] ? [dict get $free $key] : {}}] {
    lassign [centre [$spare getBBox]] x y
    set distance [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "map_spares.tcl: no free spare left for $name ($key)"
  }
  dict set free $key [lsearch -all -inline -not -exact [dict get $free $key] $best]
  dict set mapped $name $best
  lappend used [list $name $best $best_distance]
}

# NEW NETS
# A flop's Q net is kept where it already has one.
set nets [dict create]
foreach cell $cells {
  lassign $cell kind name type pins
  if {$kind ne "flop"} continue
  set scan [[[dict get $mapped $name] findITerm Q] getNet]
  if {$scan ne "NULL"} {
    dict set nets [dict get $pins Q] $scan
  }
}
proc patch_net {name} {
  if {[dict exists $::nets $name]} {
    return [dict get $::nets $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    dict set ::new_nets $name $net
  }
  dict set ::nets $name $net
  return $net
}

# CONNECTIONS
# Spare gates and ties are dont_touch, which bars connecting them, so the flag is lifted only while
# their pins are changed.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne $net} {
    touch $old
    touch $net
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

set moving [lmap move $moves {lindex $move 0}]
foreach cell $cells {
  lassign $cell kind name type pins
  set inst [dict get $mapped $name]
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "map_spares.tcl: [[$inst getMaster] getName] has no pin $pin ($name)"
    }
    set net [patch_net $net_name]
    if {[$iterm isOutputSignal] && ![dict exists $new_nets $net_name] && [$iterm getNet] ne $net} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && $driver ni $moving} {
          error "map_spares.tcl: $name/$pin would drive the existing net $net_name"
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          error "map_spares.tcl: $name/$pin would drive the input net $net_name"
        }
      }
    }
    reconnect $iterm $net
  }
}
foreach move $moves {
  lassign $move iterm net_name
  reconnect $iterm [patch_net $net_name]
}

# CHECKS
# The clock tree stays as it is, and every new net and every touched net with loads has exactly
# one driver.
dict for {name -} $touched {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    error "map_spares.tcl: the patch changes the clock net $name"
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($drivers == 0 && ($loads > 0 || [dict exists $new_nets $name]))} {
    error "map_spares.tcl: net $name has $drivers drivers and $loads loads after the patch"
  }
}

# RESULTS
set stream [open $::env(METAL_SPARES_USED) w]
puts $stream "# patch_cell instance master x_um y_um orientation from_target_um"
foreach entry $used {
  lassign $entry name inst distance
  lassign [$inst getLocation] x y
  puts $stream [format "%s %s %s %.2f %.2f %s %.1f" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [expr {$distance / $dbu}]]
}
close $stream
set stream [open $::env(METAL_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream
write_db $::env(METAL_PATCHED)
write_def $::env(METAL_PATCHED_DEF)
utl::info FLW 921 "Metal patch: [llength $cells] spares used, [llength $moves] pins moved, [dict size $touched] nets touched."

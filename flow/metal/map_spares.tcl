source [file join [file dirname [file normalize [info script]]] .. common clock_root.tcl]

read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PATCH
# One line a cell or pin, and # starts a comment:
#   gate NAME MASTER PIN=NET ...   a spare gate of that master
#   flop NAME CLOCK D=NET Q=NET    a spare flop of that clock port's domain
#   move INSTANCE/PIN NET          an existing pin taken onto the net
# A net that the layout lacks is new, and the patch gives it exactly one driver. A spare input
# that the patch leaves out stays on its tie. A flop keeps its clock, reset and scan pins, and
# when its Q already drives a scan net, the patch's net for Q is that net.
set cells {}
set moves {}
set new_nets [dict create]
set stream [open $::env(METAL_PATCH)]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {$words eq {}} continue
  set where "$::env(METAL_PATCH) line $number"
  lassign $words kind name type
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
        dict set pins [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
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
      if {[llength $words] != 3} {
        error "map_spares.tcl: $where: a move takes INSTANCE/PIN and a net"
      }
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      if {$split < 1 || $inst eq "NULL" || [$inst findITerm [string range $name [expr {$split + 1}] end]] eq "NULL"} {
        error "map_spares.tcl: $where: no pin $name"
      }
      lappend moves [list [$inst findITerm [string range $name [expr {$split + 1}] end]] $type]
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
    dict lappend free "flop [rast_clock_root [$inst findITerm CLK]]" $inst
  }
}

# PLACES
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net's source: its input port or the cell that drives it.
proc source_place {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [centre [$bterm getBBox]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [centre [[$iterm getInst] getBBox]]]
    }
  }
  return {}
}

# MAPPING
# Each patch cell goes to the nearest free spare of its kind, measured from the mean place of the
# existing pins that it connects to: the sources of existing nets on its inputs, and the pins moved
# onto its new nets. A cell that touches only new nets waits until a cell on them is mapped, and is
# then measured from there.
set mapped [dict create]
set used {}
while {[dict size $mapped] < [llength $cells]} {
  set chosen ""
  foreach cell $cells {
    lassign $cell kind name type pins
    if {[dict exists $mapped $name]} continue
    set anchors {}
    dict for {pin net_name} $pins {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        lappend anchors {*}[source_place $net]
        continue
      }
      foreach move $moves {
        lassign $move iterm target
        if {$target eq $net_name} {
          lappend anchors [centre [[$iterm getInst] getBBox]]
        }
      }
      foreach other $cells {
        lassign $other - other_name - other_pins
        if {[dict exists $mapped $other_name] && $net_name in [dict values $other_pins]} {
          lappend anchors [centre [[dict get $mapped $other_name] getBBox]]
        }
      }
    }
    if {$anchors ne {}} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    error "map_spares.tcl: [expr {[llength $cells] - [dict size $mapped]}] patch cells connect to nothing placed"
  }
  lassign $chosen kind name type pins
  set sum_x 0.0
  set sum_y 0.0
  foreach anchor $anchors {
    lassign $anchor x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set anchor_x [expr {$sum_x / [llength $anchors]}]
  set anchor_y [expr {$sum_y / [llength $anchors]}]
  set key [expr {$kind eq "gate" ? $type : "flop $type"}]
  set best ""
  set best_distance 0
  foreach spare [expr {[dict exists $free $key] ? [dict get $free $key] : {}}] {
    lassign [centre [$spare getBBox]] x y
    set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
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
      error "map_spares.tcl: $name/$pin would drive the existing net $net_name"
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
puts $stream "# patch_cell instance master x_um y_um orientation distance_um"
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

# The verilog reader keeps bus brackets of escaped names as \[ and \], so a name from the
# netlist is looked up both as written and in that form.
proc rast_patch_lookup {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc rast_patch_has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc rast_patch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc rast_patch_mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc rast_netlist_patch {path} {
  set block [ord::get_db_block]
  set database [ord::get_db]

  # READ PATCH
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set cells {}
  set nets {}
  set connections {}
  set registers {}
  set combinational {}
  set sequential {}
  set ties {}
  set prefix ""
  foreach line $lines {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    set words $line
    switch -- [lindex $words 0] {
      prefix        { set prefix [lindex $words 1] }
      combinational { foreach master [lindex $words 1] { dict set combinational $master 1 } }
      sequential    { foreach master [lindex $words 1] { dict set sequential $master 1 } }
      tie           { dict set ties [lindex $words 1] [lrange $words 2 3] }
      cell          { lappend cells [lrange $words 1 2] }
      net           { lappend nets [lindex $words 1] }
      connect       { lappend connections [lrange $words 1 3] }
      register      { lappend registers [lrange $words 1 3] }
      default       { error "rast_netlist_patch: cannot read line in $path: $line" }
    }
  }
  if {$prefix eq "" || [llength $registers] == 0} {
    error "rast_netlist_patch: $path has no prefix or no register"
  }

  # CHECK BEFORE EDITING
  # Every name is resolved before the first edit, so a bad patch leaves the database as it was.
  foreach cell $cells {
    lassign $cell name master
    if {[$database findMaster $master] eq "NULL"} {
      error "rast_netlist_patch: no master $master for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "rast_netlist_patch: instance $name already exists"
    }
  }
  foreach net $nets {
    if {[$block findNet $net] ne "NULL"} {
      error "rast_netlist_patch: net $net already exists"
    }
  }
  foreach {value tie} $ties {
    if {[$database findMaster [lindex $tie 0]] eq "NULL"} {
      error "rast_netlist_patch: no tie master [lindex $tie 0]"
    }
  }
  set anchor_nets {}
  set anchor_points {}
  set unconnected {}
  set targets [concat [lmap connection $connections {lindex $connection 2}] \
    [lmap register $registers {lindex $register 2}]]
  foreach target $targets {
    if {[dict exists $anchor_nets $target]} {
      continue
    }
    switch -- [lindex $target 0] {
      pin {
        lassign $target kind name pin
        set inst [rast_patch_lookup Inst $name]
        if {$inst eq "NULL"} {
          error "rast_netlist_patch: anchor instance $name is not in the database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
          error "rast_netlist_patch: anchor $name/$pin is not an output in the database"
        }
        dict set anchor_nets $target [$iterm getNet]
        if {[$iterm getNet] eq "NULL"} {
          dict set unconnected $target $iterm
        }
        dict set anchor_points $target [rast_patch_center $inst]
      }
      port {
        set bterm [rast_patch_lookup BTerm [lindex $target 1]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          error "rast_netlist_patch: no port [lindex $target 1] in the database"
        }
        dict set anchor_nets $target [$bterm getNet]
        set box [$bterm getBBox]
        dict set anchor_points $target [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
      const {
        if {![dict exists $ties [lindex $target 1]]} {
          error "rast_netlist_patch: no tie cell for $target"
        }
      }
      net {}
      default {
        error "rast_netlist_patch: unknown connection $target"
      }
    }
  }
  set register_insts {}
  foreach register $registers {
    lassign $register name pin target
    set inst [rast_patch_lookup Inst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "rast_netlist_patch: register $name/$pin is not in the database"
    }
    if {![dict exists $sequential [[$inst getMaster] getName]] && ![[$inst getMaster] isSequential]} {
      error "rast_netlist_patch: $name is [[$inst getMaster] getName] in the database, not a register"
    }
    lappend register_insts $inst
  }

  # NEW CELLS AND NETS
  set count 0
  dict for {target iterm} $unconnected {
    set net [odb::dbNet_create $block "${prefix}_anchor[incr count]"]
    $net setSigType SIGNAL
    $iterm connect $net
    dict set anchor_nets $target $net
  }
  set added {}
  set new_insts {}
  foreach cell $cells {
    lassign $cell name master
    dict set new_insts $name [odb::dbInst_create $block [$database findMaster $master] $name]
    lappend added $name
  }
  set new_nets {}
  foreach net $nets {
    set object [odb::dbNet_create $block $net]
    $object setSigType SIGNAL
    dict set new_nets $net $object
  }

  # CONNECTIONS
  # Each constant gets its own tie cell beside its load, as the flow's tie insertion does.
  set neighbours {}
  set net_ends {}
  set tie_count 0
  foreach connection $connections {
    lassign $connection name pin target
    set iterm [[dict get $new_insts $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "rast_netlist_patch: $name has no pin $pin"
    }
    switch -- [lindex $target 0] {
      net {
        $iterm connect [dict get $new_nets [lindex $target 1]]
        dict lappend net_ends [lindex $target 1] $name
      }
      const {
        lassign [dict get $ties [lindex $target 1]] master tie_pin
        incr tie_count
        set tie_name "${prefix}_tie$tie_count"
        set tie [odb::dbInst_create $block [$database findMaster $master] $tie_name]
        set tie_net [odb::dbNet_create $block "${prefix}_tie_net$tie_count"]
        $tie_net setSigType SIGNAL
        [$tie findITerm $tie_pin] connect $tie_net
        $iterm connect $tie_net
        dict set new_insts $tie_name $tie
        lappend added $tie_name
        dict lappend neighbours $tie_name [list cell $name]
      }
      default {
        $iterm connect [dict get $anchor_nets $target]
        dict lappend neighbours $name [list point [dict get $anchor_points $target]]
      }
    }
  }

  # REGISTER DATA PINS
  set worklist {}
  foreach register $registers inst $register_insts {
    lassign $register name pin target
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      $iterm disconnect
      lappend worklist $old_net
    }
    switch -- [lindex $target 0] {
      net {
        $iterm connect [dict get $new_nets [lindex $target 1]]
        dict lappend net_ends [lindex $target 1] [list point [rast_patch_center $inst]]
      }
      const {
        error "rast_netlist_patch: $name/$pin would be tied to a constant, which is left to the flow"
      }
      default {
        $iterm connect [dict get $anchor_nets $target]
      }
    }
  }
  dict for {net ends} $net_ends {
    foreach end $ends {
      foreach other $ends {
        if {$other ne $end && [lindex $end 0] ne "point"} {
          dict lappend neighbours $end [expr {[lindex $other 0] eq "point" ? $other : [list cell $other]}]
        }
      }
    }
  }

  # DEAD LOGIC
  # The sweep starts only from the nets that lost a register pin, so spare cells and other
  # logic that was already unloaded stay in place.
  set removed {}
  set worklist [lmap net $worklist {$net getName}]
  while {[llength $worklist] > 0} {
    set net [$block findNet [lindex $worklist 0]]
    set worklist [lrange $worklist 1 end]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [rast_patch_has_load $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![dict exists $combinational [$master getName]] || [$master isSequential]
          || [$master getType] ne "CORE" || [$inst isDoNotTouch]
          || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set live 0
      set touched {}
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$pin_net getSigType] eq "CLOCK" || ([$pin isOutputSignal] && [rast_patch_has_load $pin_net])} {
          set live 1
        }
        lappend touched [$pin_net getName]
      }
      if {$live} {
        continue
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      lappend worklist {*}$touched
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # PLACEMENT
  # A cell goes to the mean of the neighbours that have a place. Cells joined only to new
  # cells get theirs in a later pass, and the last passes use every neighbour.
  set places {}
  set pending [dict keys $new_insts]
  for {set pass 0} {$pass < 50 && [llength $pending] > 0} {incr pass} {
    set waiting {}
    set found {}
    foreach name $pending {
      set points {}
      foreach neighbour [expr {[dict exists $neighbours $name] ? [dict get $neighbours $name] : {}}] {
        if {[lindex $neighbour 0] eq "point"} {
          lappend points [lindex $neighbour 1]
        } elseif {[dict exists $places [lindex $neighbour 1]]} {
          lappend points [dict get $places [lindex $neighbour 1]]
        }
      }
      if {[llength $points] == 0} {
        lappend waiting $name
        continue
      }
      dict set found $name [rast_patch_mean $points]
    }
    if {[dict size $found] == 0} {
      error "rast_netlist_patch: no place found for $waiting"
    }
    set places [dict merge $places $found]
    set pending $waiting
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach name [dict keys $new_insts] {
      set points {}
      foreach neighbour [expr {[dict exists $neighbours $name] ? [dict get $neighbours $name] : {}}] {
        lappend points [expr {[lindex $neighbour 0] eq "point" ? [lindex $neighbour 1] : [dict get $places [lindex $neighbour 1]]}]
      }
      dict set places $name [rast_patch_mean $points]
    }
  }
  dict for {name inst} $new_insts {
    lassign [dict get $places $name] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }

  puts "rast_netlist_patch: added [llength $added] instances, removed [llength $removed]"
  puts "rast_netlist_patch: added [lsort -dictionary $added]"
  puts "rast_netlist_patch: removed [lsort -dictionary $removed]"
  return [dict create added [lsort -dictionary $added] removed [lsort -dictionary $removed]]
}

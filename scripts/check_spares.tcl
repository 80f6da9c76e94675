# Holds a placed level's spare clusters to the spare plan: the mix and wiring of every spare, no
# spare in a keep-out, and for each region the spare flops of its domain and the spare gates
# within its reach. RAST_CHECK_ODB names the database and RAST_CHECK_CONFIG the level's config.mk,
# whose RAST_* settings are read. With RAST_CHECK_REFERENCE, every spare of that database
# must stand in this one with the same master, place and orientation, as an ECO must leave them.
# RAST_CHECK_USED names the list of spares that a metal ECO used (second word of each line, as
# flow/metal/map_spares.tcl writes it): those are held to their master and place but not to the
# wiring of an unused spare, and the regions are counted with the unused spares alone, where a
# shortfall is reported as the change's use of the reserve and is not a miss.
# Any miss ends the run with an error.
set config [open $::env(RAST_CHECK_CONFIG)]
set text [string map [list "\\\n" " "] [read $config]]
close $config
foreach line [split $text "\n"] {
  if {[regexp {^export (RAST_[A-Z_]+) = (.*)$} $line -> name value]} {
    set ::env($name) [regsub -all { +} [string trim $value] " "]
  }
}
foreach name {RAST_SPARE_FLOP RAST_SPARE_FLOPS RAST_SPARE_GATES RAST_SPARE_TIE RAST_SPARE_CLUSTERS} {
  if {![info exists ::env($name)]} {
    error "check_spares: $name is not set in $::env(RAST_CHECK_CONFIG)"
  }
}
read_db $::env(RAST_CHECK_ODB)
source [file dirname $::env(RAST_CHECK_CONFIG)]/spare_regions.tcl
source [file dirname [file normalize [info script]]]/../flow/common/spare_lib.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used [dict create]
if {[info exists ::env(RAST_CHECK_USED)] && $::env(RAST_CHECK_USED) ne ""} {
  set stream [open $::env(RAST_CHECK_USED)]
  foreach line [split [read $stream] "\n"] {
    set words [split [string trim [lindex [split $line #] 0]]]
    if {[llength $words] >= 2} {
      dict set used [lindex $words 1] 1
    }
  }
  close $stream
  if {[dict size $used] == 0} {
    error "check_spares: $::env(RAST_CHECK_USED) names no spare"
  }
  foreach name [dict keys $used] {
    if {[$block findInst $name] eq "NULL"} {
      error "check_spares: used spare $name is not in $::env(RAST_CHECK_ODB)"
    }
  }
  puts "spares used by the change: [dict size $used]"
}
set flops_needed [expr {$::env(RAST_SPARE_FLOPS) * $::env(RAST_SPARE_CLUSTERS)}]
set gates_needed [expr {[llength $::env(RAST_SPARE_GATES)] * $::env(RAST_SPARE_CLUSTERS)}]
set failures {}

proc rast_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::env(RAST_SPARE_TIE)} {
      return 1
    }
  }
  return 0
}

# SPARE CLOCK GATE
# With RAST_SPARE_CLOCK_GATE set, a spare flop's clock pin must lead, through buffers and
# inverters, to a spare clock gate, and not to a free-running branch of the tree.
set gate_master_name [expr {[info exists ::env(RAST_SPARE_CLOCK_GATE)] ? $::env(RAST_SPARE_CLOCK_GATE) : ""}]
proc rast_spare_clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::env(RAST_SPARE_CLOCK_GATE)} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SPARES
set clock_gates 0
set flops {}
set gates {}
set spare_count 0
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] ne "CORE" || [string match "*tap*" [$master getName]]} continue
  set name [$inst getName]
  if {![string match "spare_*" $name]} {
    incr logic_count
    continue
  }
  incr spare_count
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    lappend failures "$name is not placed"
  }
  if {[rast_spare_keepout $x $y]} {
    lappend failures "$name stands in a keep-out at ($x, $y)"
  }
  set master_name [$master getName]
  if {[dict exists $used $name]} {
    if {$master_name ne $::env(RAST_SPARE_FLOP) && $master_name ni $::env(RAST_SPARE_GATES)} {
      lappend failures "$name was used by the change but is a $master_name"
    }
    continue
  }
  if {$master_name eq $::env(RAST_SPARE_FLOP)} {
    set domain [rast_clock_root [$inst findITerm CLK]]
    if {$domain eq ""} {
      lappend failures "$name has no clock port behind its clock pin"
    }
    foreach pin {RESET_B SCD SCE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend failures "$name has no net on $pin"
      }
    }
    if {![rast_tied [$inst findITerm D]]} {
      lappend failures "$name has D on no tie cell"
    }
    if {$gate_master_name ne ""} {
      set gate [rast_spare_clock_gate [$inst findITerm CLK]]
      if {![string match "spare_clock_gate_*" $gate]} {
        lappend failures "$name is not clocked through a spare clock gate"
      }
    }
    lappend flops [list $domain $x $y]
  } elseif {$gate_master_name ne "" && $master_name eq $gate_master_name} {
    # The gate opens on the scan enable alone, and its clock comes from a clock port.
    if {[rast_clock_root [$inst findITerm CLK]] eq ""} {
      lappend failures "$name has no clock port behind its clock pin"
    }
    set enable [[$inst findITerm GATE] getNet]
    set port [$block findBTerm $::env(RAST_SPARE_CLOCK_ENABLE)]
    if {$port eq "NULL" || $enable eq "NULL" || $enable ne [$port getNet]} {
      lappend failures "$name has its enable on a net other than the port $::env(RAST_SPARE_CLOCK_ENABLE)'s"
    }
    incr clock_gates
  } elseif {$master_name in $::env(RAST_SPARE_GATES)} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![rast_tied $iterm]} {
        lappend failures "$name has [[$iterm getMTerm] getName] on no tie cell"
      }
    }
    if {![$inst isDoNotTouch]} {
      lappend failures "$name may be resized or removed"
    }
    lappend gates [list $x $y]
  } elseif {$master_name ne $::env(RAST_SPARE_TIE)} {
    lappend failures "$name is a $master_name, which is not a spare master"
  }
}

# REFERENCE
if {[info exists ::env(RAST_CHECK_REFERENCE)] && $::env(RAST_CHECK_REFERENCE) ne ""} {
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
      dict set spares [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $::env(RAST_CHECK_REFERENCE)
  set kept 0
  set reference_count 0
  foreach inst [[[$database getChip] getBlock] getInsts] {
    if {![string match "spare_*" [$inst getName]]} continue
    incr reference_count
    set expected [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $spares [$inst getName]]} {
      lappend failures "[$inst getName] of the reference is gone"
    } elseif {[dict get $spares [$inst getName]] ne $expected} {
      lappend failures "[$inst getName] is [dict get $spares [$inst getName]], the reference has $expected"
    } else {
      incr kept
    }
  }
  if {$reference_count == 0} {
    lappend failures "the reference has no spares"
  }
  puts "spares kept from the reference: $kept of $reference_count"
}

# REGIONS
lassign [rast_spare_registers $block] regions resets
puts [format "%-20s %-9s %6s %9s %12s %12s" region domain reach registers "least flops" "least gates"]
dict for {key cells} $regions {
  lassign $key region_name domain reach
  set domain_flops [rast_spare_domain_places $flops $domain]
  set targets [rast_spare_targets $region_name $cells]
  set least_flops [tcl::mathfunc::min {*}[lmap cell $targets {rast_spare_within $domain_flops {*}$cell $reach}]]
  set least_gates [tcl::mathfunc::min {*}[lmap cell $targets {rast_spare_within $gates {*}$cell $reach}]]
  puts [format "%-20s %-9s %6.0f %9d %12d %12d" $region_name $domain $reach [llength $cells] $least_flops $least_gates]
  set kind [expr {[dict size $used] ? "SHORT AFTER THE CHANGE" : ""}]
  if {$least_flops < $flops_needed} {
    set text "$region_name on $domain: $least_flops unused spare flops within $reach um, $flops_needed in the plan"
    if {$kind ne ""} { puts "$kind $text" } else { lappend failures $text }
  }
  if {$least_gates < $gates_needed} {
    set text "$region_name on $domain: $least_gates unused spare gates within $reach um, $gates_needed in the plan"
    if {$kind ne ""} { puts "$kind $text" } else { lappend failures $text }
  }
}

if {$gate_master_name ne "" && $clock_gates == 0} {
  lappend failures "no spare clock gate"
}
puts [format "spares: %d flops, %d gates, %d clock gates, %d cells with their ties; %d other cells (%.1f%%)" \
  [llength $flops] [llength $gates] $clock_gates $spare_count $logic_count [expr {100.0 * $spare_count / $logic_count}]]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "check_spares: [llength $failures] misses"
}
puts "check_spares: pass"

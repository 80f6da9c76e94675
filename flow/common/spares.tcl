# SPARE CELLS
# Clusters of spare gates and scan flops go beside every unit's registers once global placement
# has spread them, so that a later fix needs new metal only. Each region of spare_regions.tcl is
# covered per clock domain until its centre, or each of its registers, has RAST_SPARE_CLUSTERS
# clusters of its domain within its reach less RAST_SPARE_MARGIN, which the legalizer may take.
source [file dirname [file normalize [info script]]]/spare_lib.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flop_master [$db findMaster $::env(RAST_SPARE_FLOP)]
set tie_master [$db findMaster $::env(RAST_SPARE_TIE)]
set gate_masters [lmap name $::env(RAST_SPARE_GATES) {$db findMaster $name}]
set flops_per_cluster $::env(RAST_SPARE_FLOPS)
set clusters_needed $::env(RAST_SPARE_CLUSTERS)
set margin $::env(RAST_SPARE_MARGIN)
set tie_fanout $::env(RAST_SPARE_TIE_FANOUT)
foreach master [concat [list $flop_master $tie_master] $gate_masters] {
  if {$master eq "NULL"} {
    error "spares.tcl: a spare master is not in the library"
  }
}
lassign [rast_spare_registers $block] regions resets

# A domain's spare flops take the reset net that most of its registers have.
proc rast_spare_reset {resets domain} {
  set best ""
  set most 0
  dict for {key count} $resets {
    lassign $key net_domain net
    if {$net_domain eq $domain && $count > $most} {
      set best $net
      set most $count
    }
  }
  if {$best eq ""} {
    error "spares.tcl: no reset net found on $domain"
  }
  return $best
}

# CLUSTER SITES
# Greedy cover: take the first register short of clusters, gather the registers short of clusters
# within reach of it, and put a cluster on the register within reach of the first one, outside any
# keep-out, that lies nearest their centre. Each step then adds a cluster within reach of the first
# register.
set sites {}
dict for {key cells} $regions {
  lassign $key region_name domain reach
  set limit [expr {$reach - $margin}]
  set cells [rast_spare_targets $region_name $cells]
  set domain_sites [rast_spare_domain_places $sites $domain]
  set counts [lmap cell $cells {rast_spare_within $domain_sites {*}$cell $limit}]
  while {1} {
    set first [lsearch -exact -integer -not [lmap count $counts {expr {$count >= $clusters_needed}}] 1]
    if {$first < 0} break
    lassign [lindex $cells $first] first_x first_y
    set near {}
    set sum_x 0.0
    set sum_y 0.0
    set index 0
    foreach cell $cells count $counts {
      lassign $cell x y
      if {$count < $clusters_needed && hypot($x - $first_x, $y - $first_y) <= $limit} {
        lappend near $index
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      incr index
    }
    set centre_x [expr {$sum_x / [llength $near]}]
    set centre_y [expr {$sum_y / [llength $near]}]
    set best ""
    set best_distance 1e12
    foreach cell $cells {
      lassign $cell x y
      if {hypot($x - $first_x, $y - $first_y) > $limit || [rast_spare_keepout $x $y]} continue
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares.tcl: every register of $region_name near ($first_x, $first_y) lies in a keep-out"
    }
    lassign $best site_x site_y
    lappend sites [list $domain $site_x $site_y $region_name]
    set counts [lmap cell $cells count $counts {
      expr {$count + [rast_spare_within [list [list $site_x $site_y]] {*}$cell $limit]}
    }]
  }
}

# SPARE CLOCK GATES
# Where RAST_SPARE_CLOCK_GATE names a clock gate master, each domain's spare flops take their clock
# from one gate of their own on the domain's port net, whose enable is the scan enable port's net
# (RAST_SPARE_CLOCK_ENABLE). The spare flops are then clocked in scan shift only, and neither they
# nor the buffers that the tree builder puts behind the gate switch in functional operation. A
# change that uses a spare flop moves the gate's enable onto a constant one, which is a signal net.
# The gate stands at the domain's cluster site nearest the sites' centre; like the flops it is left
# free for the tree builder. Without RAST_SPARE_CLOCK_GATE the flops take the port net itself.
set flop_clock [dict create]
foreach site $sites {
  set domain [lindex $site 0]
  if {![dict exists $flop_clock $domain]} {
    dict set flop_clock $domain [[$block findBTerm $domain] getNet]
  }
}
set clock_gates {}
if {[info exists ::env(RAST_SPARE_CLOCK_GATE)] && $::env(RAST_SPARE_CLOCK_GATE) ne ""} {
  set gate_master [$db findMaster $::env(RAST_SPARE_CLOCK_GATE)]
  if {$gate_master eq "NULL"} {
    error "spares.tcl: the spare clock gate $::env(RAST_SPARE_CLOCK_GATE) is not in the library"
  }
  set enable_port [$block findBTerm $::env(RAST_SPARE_CLOCK_ENABLE)]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "spares.tcl: no net on the port $::env(RAST_SPARE_CLOCK_ENABLE)"
  }
  foreach domain [dict keys $flop_clock] {
    set places [rast_spare_domain_places $sites $domain]
    set centre_x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]]] / [llength $places]}]
    set centre_y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]]] / [llength $places]}]
    lassign [rast_spare_nearest $places $centre_x $centre_y] gate_x gate_y
    set inst [odb::dbInst_create $block $gate_master "spare_clock_gate_$domain"]
    set gated [odb::dbNet_create $block "spare_clock_$domain"]
    [$inst findITerm CLK] connect [dict get $flop_clock $domain]
    [$inst findITerm GATE] connect [$enable_port getNet]
    [$inst findITerm GCLK] connect $gated
    $inst setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set flop_clock $domain $gated
    lappend clock_gates $inst
    utl::info FLW 912 "Spare clock gate of $domain at ([format %.1f $gate_x], [format %.1f $gate_y])."
  }
}

# CLUSTERS
# Gate inputs and flop data inputs are tied low, gate outputs stay open, and gates and ties are
# kept from resizing and removal. The flops are left free for the tree builder, which stops on a
# fixed sink. Clock and reset come from the domain's spare clock gate (or port net) and reset net,
# and the scan stitch that follows puts the flops on their domain's chains.
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}
set number 0
set cells_added 0
set fixed {}
foreach site $sites {
  lassign $site domain site_x site_y region_name
  set x [expr {round($site_x * $dbu)}]
  set y [expr {round($site_y * $dbu)}]
  set prefix [format "spare_%03d" $number]
  incr number
  set inputs {}
  set clock_net [dict get $flop_clock $domain]
  set reset_net [$block findNet [rast_spare_reset $resets $domain]]
  for {set flop 0} {$flop < $flops_per_cluster} {incr flop} {
    set inst [odb::dbInst_create $block $flop_master "${prefix}_flop_$flop"]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm RESET_B] connect $reset_net
    lappend inputs [$inst findITerm D]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr cells_added
  }
  set gate 0
  foreach master $gate_masters {
    set inst [odb::dbInst_create $block $master "${prefix}_gate_$gate"]
    incr gate
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend fixed $inst
    incr cells_added
  }
  set tie 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set inst [odb::dbInst_create $block $tie_master "${prefix}_tie_$tie"]
    set net [odb::dbNet_create $block "${prefix}_low_$tie"]
    [$inst findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend fixed $inst
    incr tie
    incr cells_added
  }
}

# ODB refuses to connect a pin of a dont_touch cell, so the supplies are joined first.
global_connect
foreach inst $fixed {
  $inst setDoNotTouch 1
}

# REPORT
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "# region domain reach_um registers clusters_within_reach_least"
dict for {key cells} $regions {
  lassign $key region_name domain reach
  set limit [expr {$reach - $margin}]
  set domain_sites [rast_spare_domain_places $sites $domain]
  set least [tcl::mathfunc::min {*}[lmap cell [rast_spare_targets $region_name $cells] {
    rast_spare_within $domain_sites {*}$cell $limit
  }]]
  puts $report "$region_name $domain $reach [llength $cells] $least"
}
puts $report "# cluster domain x_um y_um placed_for"
set number 0
foreach site $sites {
  lassign $site domain site_x site_y region_name
  puts $report [format "spare_%03d %s %.2f %.2f %s" $number $domain $site_x $site_y $region_name]
  incr number
}
close $report
utl::info FLW 911 "Spare cells: [llength $sites] clusters, $cells_added cells, [llength $clock_gates] spare clock gates."

# LIBRARIES
read_liberty $::env(POWER_STDCELL_LIB)
read_liberty $::env(POWER_SRAM_LIB)

# NETLISTS
read_verilog $::env(POWER_PART_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design rast_top

# CONSTRAINTS
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
set partitions [get_cells -filter "ref_name == rast_partition" *]
puts "POWER partitions [llength $partitions]"
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(POWER_PART_SPEF)
}
report_parasitic_annotation

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER BY INSTANCE
# Instances are summed by their library, so that the SRAM macros stay out of
# the standard-cell figure whatever group the tool files them under.
set scene [sta::cmd_scene]
array set sum {}
array set origins {}
foreach group {stdcell sram} {
  foreach item {internal switching leakage count pins annotated} {
    set sum($group,$item) 0
  }
}
foreach instance [get_cells -hierarchical *] {
  set master [get_property $instance ref_name]
  if {$master eq "rast_partition"} {
    continue
  } elseif {[string match sg13g2_* $master]} {
    set group stdcell
  } elseif {[string match RM_IHPSG13_* $master]} {
    set group sram
  } else {
    puts "POWER unknown_master [get_full_name $instance] $master"
    continue
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage
  set sum($group,internal) [expr {$sum($group,internal) + $internal}]
  set sum($group,switching) [expr {$sum($group,switching) + $switching}]
  set sum($group,leakage) [expr {$sum($group,leakage) + $leakage}]
  incr sum($group,count)

  # annotated pins
  foreach pin [get_pins -of_objects $instance] {
    set direction [get_property $pin direction]
    if {$direction ne "input" && $direction ne "output"} {
      continue
    }
    incr sum($group,pins)
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "saif"} {
      incr sum($group,annotated)
    }
    incr origins($group,$origin)
  }
}

# SUMMARY
foreach group {stdcell sram} {
  puts [format "POWER %s instances %d internal_w %.6e switching_w %.6e leakage_w %.6e pins %d annotated %d" \
    $group $sum($group,count) $sum($group,internal) $sum($group,switching) $sum($group,leakage) \
    $sum($group,pins) $sum($group,annotated)]
  set counts {}
  foreach key [lsort [array names origins $group,*]] {
    lappend counts [lindex [split $key ,] 1] $origins($key)
  }
  puts "POWER $group origins $counts"
}
report_power
puts "POWER done"

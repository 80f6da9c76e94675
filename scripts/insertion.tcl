# INPUTS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  puts "INSERTION FAIL"
  exit 1
}

set scope [setting RAST_INSERTION_SCOPE flat]
set out [file normalize [setting RAST_INSERTION_OUT build/flat/insertion]]
set platform [setting RAST_PLATFORM build/top/platform]
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set top_limit 2.0 ;# clk_core port to a partition clock pin
set partition_limit 2.8 ;# partition clock pin to its sinks, gates included
set total_limit 5.1 ;# port to any sink
if {$scope ni {flat partition}} { fail "RAST_INSERTION_SCOPE must be flat or partition" }
if {$scope eq "partition"} { unset -nocomplain ::env(RAST_TOP_NETLIST) ::env(RAST_TOP_SPEF) }

# NETLISTS AND PARASITICS
# The netlists and the RC-scaled, boundary-joined SPEF of the slow corner are made by the flat timing script.
file mkdir $out
set ::env(RAST_FLAT_OUT) $out
set ::env(RAST_FLAT_STEP) prepare
set ::env(RAST_CORNERS) slow
if {[catch {exec sta -no_init -no_splash -exit [file dirname [file normalize [info script]]]/flat_timing.tcl >& $out/prepare.log}]} {
  fail "preparation, see $out/prepare.log"
}
foreach line [split [exec cat $out/prepare.log] \n] { puts $line }

if {[catch {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty ${sram_lib}_slow_1p08V_125C.lib
  read_verilog $out/rast_partition.v
  if {$scope eq "flat"} {
    read_verilog $out/rast_top.v
    link_design rast_top
    read_spef $out/rast_top_slow.spef
    foreach name $partitions { read_spef -path $name $out/rast_partition_slow.spef }
    read_spef $out/boundary_slow.spef
  } else {
    link_design rast_partition
    read_spef $out/rast_partition_slow.spef
  }
} message]} { fail "loading: $message" }

# ANNOTATION
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
set partial -1
set list ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} { set list full; continue }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} { set list partial; continue }
  if {$list eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq "" && [get_ports -quiet $name] ne ""} { set driver [sta::get_port_pin [get_ports $name]] }
    if {$driver eq ""} { fail "annotation line not understood: $line" }
    set edges [[lindex [$driver vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr loaded; break }
    }
    $edges finish
  }
}
if {$partial < 0} { fail "report_parasitic_annotation not understood" }
if {$loaded || $partial} { fail "$loaded loaded nets without parasitics, $partial partially annotated" }

# CLOCKS
# Insertion is measured without the OCV derates, which the port split holds apart from this budget.
set ::clock_tree_built 1
if {[catch {
  if {$scope eq "flat"} { read_sdc constraints/rast_top_func.sdc } else { read_sdc constraints/rast_partition_func.sdc }
  set_propagated_clock [all_clocks]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
} message]} { fail "constraints: $message" }

# SINKS
set unclocked {}
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend arrivals [get_full_name $clocks] [list [get_full_name $pin] $early $late]
}

# PARTITION CLOCK PINS
# A partition pin is no timing node, so its arrival is taken at the first cells behind it. The short wire from
# the pin to those cells then counts on the top's side.
set entries [dict create]
set source [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]
if {$scope eq "flat"} {
  foreach name $partitions {
    set latest ""
    foreach pin [get_pins -quiet -of_objects [get_nets $name/clk_core]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      set time [get_property $pin arrival_max_rise]
      if {![string is double -strict $time]} { fail "no clock at [get_full_name $pin]" }
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    if {$latest eq ""} { fail "nothing behind $name/clk_core" }
    dict set entries $name $latest
  }
} else {
  dict set entries partition $source
}

# SPARE FLOPS
# Spare flops take their clock from a spare clock gate that opens on scan_en alone, so in the
# functional constraints, which hold scan_en at 0, no clock reaches them. They are measured with
# scan_en at 1, the only state that clocks them, and held to the same limits.
set spare_pins [lsearch -all -inline -glob $unclocked "*spare_*_flop_*/CLK"]
if {[llength $spare_pins]} {
  set unclocked [lsearch -all -inline -not -glob $unclocked "*spare_*_flop_*/CLK"]
  set_case_analysis 1 [get_ports scan_en]
  foreach name $spare_pins {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]} {
      lappend unclocked $name
      continue
    }
    dict lappend arrivals [get_full_name $clocks] [list $name $early $late]
  }
}

# SUMMARY
set verdict PASS
set gates [llength [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*lgcp*"]]
puts "\nClock insertion at slow_1p08V_125C, ns, derates off, RC x[setting RAST_RC_SCALE_SLOW 1.12], $gates clock gates in the trees"
if {[llength $spare_pins]} {
  puts "[llength $spare_pins] spare flop clock pins, behind their clock gate, measured with scan_en at 1"
}
if {$scope eq "flat"} {
  puts "netlists: $::env(RAST_TOP_NETLIST), $::env(RAST_PART_NETLIST)"
  puts "parasitics: $::env(RAST_TOP_SPEF), $::env(RAST_PART_SPEF)"
} else {
  puts "netlist: $::env(RAST_PART_NETLIST), parasitics: $::env(RAST_PART_SPEF), partition alone"
}
set format "%-26s %7s %8s %8s %8s  %s"
puts [format $format "clock or branch" sinks min max limit verdict]
foreach clock [lsort [dict keys $arrivals]] {
  set sinks [dict get $arrivals $clock]
  set early [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set late [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
  set limit [expr {$scope eq "flat" ? $total_limit : $partition_limit}]
  set state [expr {$late - $source <= $limit ? "PASS" : "FAIL"}]
  if {$state eq "FAIL"} { set verdict FAIL }
  puts [format $format $clock [llength $sinks] [format %.3f [expr {$early - $source}]] [format %.3f [expr {$late - $source}]] $limit $state]
}

if {$scope eq "flat" && [dict exists $arrivals clk_core]} {
  dict for {name entry} $entries {
    set sinks [lsearch -all -inline -glob -index 0 [dict get $arrivals clk_core] "$name/*"]
    if {![llength $sinks]} { fail "no clk_core sink in $name" }
    set early [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
    set late [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
    foreach {label low high limit} [list \
        "$name pin" [expr {$entry - $source}] [expr {$entry - $source}] $top_limit \
        "$name pin to sinks" [expr {$early - $entry}] [expr {$late - $entry}] $partition_limit \
        "$name total" [expr {$early - $source}] [expr {$late - $source}] $total_limit] {
      set state [expr {$high <= $limit ? "PASS" : "FAIL"}]
      if {$state eq "FAIL"} { set verdict FAIL }
      puts [format $format $label [expr {[string match "*pin" $label] ? 1 : [llength $sinks]}] [format %.3f $low] [format %.3f $high] $limit $state]
    }
  }
}

# WORST SINKS
foreach clock [lsort [dict keys $arrivals]] {
  puts "\nLatest $clock sinks:"
  foreach sink [lrange [lsort -real -decreasing -index 2 [dict get $arrivals $clock]] 0 4] {
    puts [format "  %8.3f  %s" [expr {[lindex $sink 2] - $source}] [lindex $sink 0]]
  }
}

if {[llength $unclocked]} {
  puts "\n[llength $unclocked] clock pins without exactly one propagated clock, for example [lindex $unclocked 0]"
  set verdict FAIL
}
if {$scope eq "flat" && [lsort [dict keys $arrivals]] ne {clk_core clk_fab clk_vid}} {
  puts "\nclocks found at the sinks: [dict keys $arrivals]"
  set verdict FAIL
}
puts "INSERTION $verdict"
exit [expr {$verdict ne "PASS"}]

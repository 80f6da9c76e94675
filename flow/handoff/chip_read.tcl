set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
file mkdir $work
foreach file [concat $::env(HANDOFF_TECH_LEF) $::env(HANDOFF_CELL_LEF) $::env(HANDOFF_LEF) $::env(HANDOFF_LIBS) \
                $::env(HANDOFF_SDC)] {
  if {![file isfile $file]} {
    error "missing view or kit file $file"
  }
}

# KIT AND MACRO
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_CELL_LEF)
read_lef $::env(HANDOFF_LEF)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
# The min view holds the earliest clock-to-output arcs, for hold.
if {[info exists ::env(HANDOFF_MIN_LIBS)]} {
  foreach lib $::env(HANDOFF_MIN_LIBS) {
    if {![file isfile $lib]} {
      error "missing view $lib"
    }
    read_liberty -min $lib
  }
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
  error "$::env(HANDOFF_LEF) holds no block $design"
}
set cell [lindex [get_lib_cells -quiet */$design] 0]
if {$cell eq ""} {
  error "no Liberty view of $design among $::env(HANDOFF_LIBS)"
}
set lef_pins [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}}]
set lib_pins [lmap pin [get_lib_pins [get_name $cell]/*] {expr {[$pin is_bus] ? [continue] : [get_name $pin]}}]
set lib_pins [lmap name $lib_pins {expr {$name in {VDD VSS} ? [continue] : $name}}]
set only_lef [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
set only_lib [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
if {[llength $only_lef] || [llength $only_lib]} {
  error "pins of the abstract missing from the Liberty view: $only_lef; pins of the Liberty view missing from the abstract: $only_lib"
}

# CLOCK TREE PATHS
# The timer takes these values as they stand, so a maximum below the minimum is listed as a fault of
# the view and the ports are still timed.
set faults {}
set tree [dict create]
set view [lsearch -inline -glob $::env(HANDOFF_LIBS) */${design}_$corner.lib]
if {$view eq ""} {
  error "no ${design}_$corner.lib among $::env(HANDOFF_LIBS)"
}
set stream [open $view]
set pin ""
set kind ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $line -> kind]} {
  } elseif {[regexp {timing_type\s*:} $line]} {
    set kind ""
  } elseif {[regexp {cell_(rise|fall)\s*\(} $line -> edge]} {
  } elseif {$kind ne "" && [regexp {values\s*\(\s*"\s*(-?[0-9.eE+-]+)\s*"\s*\)} $line -> value]} {
    dict set tree $pin $edge $kind $value
  }
}
close $stream
foreach clock {clk_core clk_vid clk_fab} {
  foreach edge {rise fall} {
    if {![dict exists $tree $clock $edge min] || ![dict exists $tree $clock $edge max]} {
      error "the Liberty view gives $clock no minimum and maximum clock tree path ($edge)"
    }
    set low [dict get $tree $clock $edge min]
    set high [dict get $tree $clock $edge max]
    puts [format "liberty: %s %s clock tree path %.3f to %.3f ns" $clock $edge $low $high]
    if {$high < $low} {
      lappend faults [format "the maximum clock tree path of %s (%s, %.3f ns) is below the minimum (%.3f ns)" \
        $clock $edge $high $low]
    }
  }
}

# WRAPPER
# Every signal pin of the abstract becomes a port of the same name, so that the port groups below
# and the chip-level SDC find them. Buses are rebuilt from the bit names.
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} [$mterm getName] -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses [$mterm getName] {}
    dict set directions [$mterm getName] $direction
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set verilog [open $work/rast_chip.v w]
puts $verilog "module rast_chip ([join [dict keys $buses] {, }]);"
puts $verilog [join $declarations \n]
puts $verilog "  $design u_$design (\n[join $connections ,\n]\n  );"
puts $verilog "endmodule"
close $verilog
read_verilog $work/rast_chip.v
link_design rast_chip

# FLOORPLAN
# The die leaves 100 um around the macro, more than its overhang, and the core edge sits on whole
# rows and sites to keep the floorplanner from snapping it.
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
set margin 100.0
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {[$site getWidth] / $micron}]
set row_height [expr {[$site getHeight] / $micron}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set core_x [expr {ceil(10.0 / $site_width) * $site_width}]
set core_y [expr {ceil(10.0 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
make_tracks
place_inst -name u_$design -origin [list $margin $margin] -orientation R0 -status FIRM
puts [format "macro: %s placed at (%.2f, %.2f) um in a die of %.2f x %.2f um" $design $margin $margin $die_width $die_height]

# PINS AND GLOBAL ROUTE
# The router reads the abstract's pins and obstructions, so every port must reach its macro pin.
place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-Metal5
global_route
puts "global route: [llength [get_nets *]] nets from the die edge to the macro pins"

# CHIP CONSTRAINTS
# The handed chip-level SDC of one mode is run one command at a time, so that every command the
# chip cannot read is listed, not only the first. The drivers and loads stand in for the chip's.
set sdc $::env(HANDOFF_SDC)
set stream [open $sdc]
set lines [split [read $stream] \n]
close $stream
set count 0
set failed [dict create]
set command ""
foreach line $lines {
  append command $line \n
  if {![info complete $command]} continue
  if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
    incr count
    if {[catch {uplevel #0 $command} message]} {
      regexp {^\s*(\S+)} $command -> name
      dict lappend failed "$name: $message" [string trim $command]
    }
  }
  set command ""
}
if {[dict size $failed]} {
  set total 0
  dict for {message commands} $failed {
    incr total [llength $commands]
    puts "constraints: [file tail $sdc] fails [llength $commands] times with $message, first [lindex $commands 0]"
  }
  error "$total of $count commands in [file tail $sdc] fail on the wrapper"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk_core clk_fab clk_vid}} {
  error "[file tail $sdc] defines the clocks $clocks, not clk_core, clk_fab and clk_vid"
}
puts "constraints: [file tail $sdc], $count commands read on the wrapper, clocks [join $clocks {, }]"
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT GROUPS
# The resets and test controls carry no port delay, as in the block's own SDC.
set groups {
  {video in}     clk_vid  {vid_valid vid_y[*] vid_c[*] vid_line_start vid_field_start vid_field}
  {display in}   clk_core {disp_req disp_addr[*]}
  {display out}  clk_core {disp_ready disp_valid disp_data[*]}
  {AHB in}       clk_fab  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
  {AHB out}      clk_fab  {ahb_hreadyout ahb_hrdata[*] ahb_hresp}
  {scan core}    clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                           scan_in[8] scan_in[9] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                           scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}
  {scan video}   clk_vid  {scan_in[10] scan_out[10]}
  {scan fabric}  clk_fab  {scan_in[11] scan_out[11]}
}
set grouped {}
foreach {name clock patterns} $groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "port group $name finds no ports"
  }
  foreach port $ports {
    lappend grouped [get_full_name $port]
  }
}
set untimed {rst_core_n rst_vid_n rst_fab_n scan_en test_mode clk_core clk_vid clk_fab}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $grouped && $name ni $untimed} {
    error "port $name is in no port group"
  }
}

# PINS WITHOUT ARCS
# The block never reads ahb_haddr[1:0], ahb_htrans[0] and ahb_hwdata[31:28], and ties ahb_hreadyout
# and ahb_hresp, so the model has no arc at these pins and they are left out of the slack below.
set constant {ahb_haddr[0] ahb_haddr[1] ahb_htrans[0] ahb_hwdata[28] ahb_hwdata[29] ahb_hwdata[30] ahb_hwdata[31]
  ahb_hreadyout ahb_hresp}
set arc_pins {}
foreach arc_set [$cell timing_arc_sets] {
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} {
      lappend arc_pins [get_name $end]
    }
  }
}
set without {}
foreach port $grouped {
  if {$port ni $arc_pins} {
    lappend without $port
  }
}
if {[lsort $without] ne [lsort $constant]} {
  error "the model has no arc at [lsort $without], expected exactly [lsort $constant]"
}
puts "liberty: [llength $without] pins without arcs, all of them unread or tied in the block"

# SLACK PER PORT GROUP
# A port whose worst path starts or ends on another clock than its group's is a fault of the SDC.
set mode $::env(HANDOFF_MODE)
set report [open $::env(HANDOFF_SLACK) w]
puts $report "corner,mode,group,clock,ports,setup_ns,hold_ns"
set negative {}
foreach {name clock patterns} $groups {
  set setup {}
  set hold {}
  set timed 0
  foreach port [get_ports $patterns] {
    if {[get_full_name $port] in $constant} continue
    incr timed
    set pin [get_pins u_$design/[get_full_name $port]]
    foreach {side property} {setup slack_max hold slack_min} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "[get_full_name $pin] has no $side slack ($value), so it is not timed"
      }
      lappend $side $value
    }
    set path [find_timing_paths -through $pin -path_delay max]
    foreach end {startpoint_clock endpoint_clock} {
      set path_clock [get_property $path $end]
      if {$path_clock ne "" && [get_name $path_clock] ne $clock} {
        error "the worst path through [get_full_name $pin] is clocked by [get_name $path_clock], not $clock"
      }
    }
  }
  set setup [tcl::mathfunc::min {*}$setup]
  set hold [tcl::mathfunc::min {*}$hold]
  puts $report [format "%s,%s,%s,%s,%d,%.3f,%.3f" $corner $mode $name $clock $timed $setup $hold]
  puts [format "slack %s %-5s %-12s %-8s setup %+.3f ns, hold %+.3f ns" $corner $mode $name $clock $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend negative $name
  }
}
close $report
if {[llength $negative]} {
  lappend faults "negative slack at the $corner corner in $mode in [join $negative {, }]"
}
if {[llength $faults]} {
  error [join $faults "; "]
}

# INPUTS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set script [file normalize [info script]]
set out [file normalize [setting RAST_FLAT_OUT build/flat/timing]]
set platform [setting RAST_PLATFORM build/top/platform]
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]]

# The flow extracts at nominal RC. Sign-off reads max RC at the slow corner and min RC at the fast one, about
# 11% away, so every resistance and capacitance is scaled by these factors before timing.
set rc_scale [dict create slow [setting RAST_RC_SCALE_SLOW 1.12] fast [setting RAST_RC_SCALE_FAST 0.88]]

proc fail {message} {
  puts "FAIL $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

# SPEF SCALING
# Values are converted to pF and ohm on the way, so that the boundary nets of both levels can be joined.
proc unit_factor {line} {
  lassign [regexp -inline -all {\S+} $line] keyword number unit
  set base [dict get {PF 1.0 FF 1e-3 OHM 1.0 KOHM 1e3} [string toupper $unit]]
  return [expr {$number * $base}]
}

proc resolve {token} {
  upvar #0 ::spef_names names
  if {[regexp {^\*(\d+)(.*)$} $token -> id rest] && [info exists names($id)]} { return "$names($id)$rest" }
  return $token
}

# A captured net is {name connections capacitances resistances}, with names resolved and values in pF and ohm.
proc capture_net {lines cap_factor res_factor} {
  set name [resolve [lindex [regexp -inline -all {\S+} [lindex $lines 0]] 1]]
  set section ""
  set connections {}
  set capacitances {}
  set resistances {}
  foreach line [lrange $lines 1 end] {
    set fields [regexp -inline -all {\S+} $line]
    switch -glob -- [lindex $fields 0] {
      {\*CONN} - {\*CAP} - {\*RES} { set section [lindex $fields 0]; continue }
      {\*END} { break }
      {\*P} - {\*I} { lappend connections [list [lindex $fields 0] [resolve [lindex $fields 1]] {*}[lrange $fields 2 end]] }
      default {
        if {$section eq "*CAP"} {
          lappend capacitances [list [lmap node [lrange $fields 1 end-1] {resolve $node}] [expr {[lindex $fields end] * $cap_factor}]]
        } elseif {$section eq "*RES"} {
          lappend resistances [list [resolve [lindex $fields 1]] [resolve [lindex $fields 2]] [expr {[lindex $fields 3] * $res_factor}]]
        }
      }
    }
  }
  return [list $name $connections $capacitances $resistances]
}

# Writes the scaled copy and returns the nets that reach a partition pin (kind top) or a port (kind partition).
proc scale_spef {source target scale kind} {
  global partitions
  array unset ::spef_names
  set input [open $source]
  set output [open $target w]
  set section header
  set cap_factor 1.0
  set res_factor 1.0
  set captured {}
  set net {}
  while {[gets $input line] >= 0} {
    if {$section eq "net"} {
      if {[string match {\*CONN*} $line]} {
        set part conn
      } elseif {[string match {\*CAP*} $line] || [string match {\*RES*} $line]} {
        set part values
      } elseif {[string match {\*END*} $line]} {
        lappend net $line
        set boundary 0
        foreach entry $net {
          if {$kind eq "partition" && [string match {\*P *} $entry]} { set boundary 1 }
          if {$kind eq "top" && [string match {\*I *} $entry]} {
            set instance [lindex [split [resolve [lindex [regexp -inline -all {\S+} $entry] 1]] :] 0]
            if {$instance in $partitions} { set boundary 1 }
          }
        }
        if {$boundary} { lappend captured [capture_net $net $cap_factor $res_factor] }
        puts $output [join $net \n]
        set net {}
        set section body
        continue
      } elseif {$part eq "values" && [regexp {^(\s*\d+\s.*\s)(\S+)\s*$} $line -> head value]} {
        set line "$head[expr {$value * $scale}]"
      }
      lappend net $line
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
      set section net
      set part head
      set net [list "*D_NET $name [expr {$total * $scale}]"]
      continue
    }
    if {[string match {\*C_UNIT*} $line]} { set cap_factor [unit_factor $line] }
    if {[string match {\*R_UNIT*} $line]} { set res_factor [unit_factor $line] }
    if {[string match {\*NAME_MAP*} $line]} { set section names }
    if {$section eq "names" && [regexp {^\*(\d+)\s+(\S+)} $line -> id name]} { set ::spef_names($id) $name }
    if {[string match {\*PORTS*} $line]} { set section body }
    puts $output $line
  }
  close $input
  close $output
  if {$section ne "body"} { error "$source: no net section read" }
  return $captured
}

# BOUNDARY NETS
# OpenSTA keeps a net's parasitics on the driver's level and drops the part beyond a hierarchical pin, so a net
# that crosses the partition boundary would lose one side. Each such net is joined here from the top's piece and
# every partition piece behind its partition pins, and written with flat names under the driver's level.
proc join_boundary {top_nets partition_nets target} {
  global partitions
  set ports [dict create]
  foreach record $partition_nets {
    foreach connection [lindex $record 1] {
      if {[lindex $connection 0] eq "*P"} { dict set ports [lindex $connection 1] $record }
    }
  }
  set output [open $target w]
  puts $output "*SPEF \"ieee 1481-1999\"\n*DESIGN \"rast_top\"\n*DATE \"[clock format [clock seconds]]\"\n*VENDOR \"Saaremaa-RAST\""
  puts $output "*PROGRAM \"flat_timing.tcl\"\n*VERSION \"1\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $output "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $output "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set joined 0
  foreach record $top_nets {
    lassign $record top_name top_connections top_capacitances top_resistances
    set pieces [list [list "" $record]]
    set merged $top_name
    foreach connection $top_connections {
      lassign [split [lindex $connection 1] :] instance pin
      if {[lindex $connection 0] ne "*I" || $instance ni $partitions} continue
      if {![dict exists $ports $pin]} {
        dict set ::open_ports $pin 1
        continue
      }
      set piece [dict get $ports $pin]
      lappend pieces [list $instance $piece]
      if {[lindex $connection 2] eq "O"} { set merged $instance/[lindex $piece 0] }
    }
    set nodes [dict create]
    set connections {}
    set capacitances {}
    set resistances {}
    foreach item $pieces {
      lassign $item instance piece
      lassign $piece name piece_connections piece_capacitances piece_resistances
      foreach connection $piece_connections {
        lassign $connection type node
        if {$instance eq "" && $type eq "*I" && [lindex [split $node :] 0] in $partitions} continue
        if {$instance ne "" && $type eq "*P"} continue
        lappend connections [lreplace $connection 1 1 [flat_node $instance $name $merged $node nodes]]
      }
      # Coupling capacitance goes to ground at this net's own node, as OpenSTA does by default.
      set own [lmap connection $piece_connections {lindex $connection 1}]
      foreach entry $piece_capacitances {
        lassign $entry pair value
        set node [lindex $pair 0]
        foreach candidate $pair {
          if {$candidate in $own || [lindex [split $candidate :] 0] eq $name} { set node $candidate; break }
        }
        lappend capacitances [list [flat_node $instance $name $merged $node nodes] $value]
      }
      foreach entry $piece_resistances {
        lassign $entry first second value
        lappend resistances [list [flat_node $instance $name $merged $first nodes] [flat_node $instance $name $merged $second nodes] $value]
      }
    }
    set total [tcl::mathop::+ 0.0 {*}[lmap entry $capacitances {lindex $entry 1}]]
    puts $output "*D_NET $merged $total\n*CONN"
    foreach connection $connections { puts $output [join $connection " "] }
    puts $output "*CAP"
    set index 0
    foreach entry $capacitances { puts $output "[incr index] [lindex $entry 0] [lindex $entry 1]" }
    puts $output "*RES"
    set index 0
    foreach entry $resistances { puts $output "[incr index] [join $entry " "]" }
    puts $output "*END\n"
    incr joined
  }
  close $output
  return $joined
}

# Internal nodes are numbered afresh under the joined net, partition pins and ports take the instance path, and
# a partition port meets the top's pin on the same internal node.
proc flat_node {instance net merged node nodes_name} {
  upvar $nodes_name nodes
  set parts [split $node :]
  if {[llength $parts] == 1} {
    if {$instance eq ""} { return $node }
    set key "junction $instance:$node"
  } elseif {[lindex $parts 0] eq $net} {
    set key "internal $instance $node"
  } elseif {$instance eq ""} {
    if {[lindex $parts 0] in $::partitions} {
      set key "junction $node"
    } else {
      return $node
    }
  } else {
    return $instance/$node
  }
  if {![dict exists $nodes $key]} { dict set nodes $key "$merged:[expr {[dict size $nodes] + 1}]" }
  return [dict get $nodes $key]
}

# NETLISTS
# The flow's 6_final.v leaves out the antenna diodes that the SPEF still names, which cuts a few loads off their
# RC trees. A database given instead is written out here with the diodes and without fillers and taps.
proc netlist {source name} {
  global out
  if {[file extension $source] ne ".odb"} { return $source }
  set target $out/$name.v
  set writer [open $out/$name.tcl w]
  puts $writer "read_db $source"
  puts $writer {set physical {}}
  puts $writer {foreach lib [[ord::get_db] getLibs] { foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { lappend physical [$master getName] } } }}
  puts $writer "write_verilog -remove_cells \$physical $target"
  close $writer
  exec openroad -no_init -no_splash -exit $out/$name.tcl >& $out/$name.log
  return $target
}

proc prepare {corner} {
  global out rc_scale
  set scale [dict get $rc_scale $corner]
  if {![info exists ::env(RAST_TOP_NETLIST)]} {
    scale_spef $::env(RAST_PART_SPEF) $out/rast_partition_$corner.spef $scale partition
    puts "prepared $corner: RC x$scale, partition alone"
    return
  }
  set top_nets [scale_spef $::env(RAST_TOP_SPEF) $out/rast_top_$corner.spef $scale top]
  set partition_nets [scale_spef $::env(RAST_PART_SPEF) $out/rast_partition_$corner.spef $scale partition]
  set ::open_ports [dict create]
  set joined [join_boundary $top_nets $partition_nets $out/boundary_$corner.spef]
  puts "prepared $corner: RC x$scale, $joined boundary nets joined"
  if {[dict size $::open_ports]} { puts "partition ports without a net inside: [lsort -dictionary [dict keys $::open_ports]]" }
}

proc partition_of {object} {
  set head [lindex [split [get_full_name $object] /] 0]
  if {$head in $::partitions} { return $head }
  return ""
}

proc wire_loads {pin} {
  set count 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { incr count }
  }
  $edges finish
  return $count
}

# SESSION
# One mode at one corner. With several corners loaded OpenSTA mixes their clock latencies.
proc session {mode corner} {
  global out partitions libraries
  set problems {}

  foreach lib [dict get $libraries $corner] { read_liberty $lib }
  read_verilog $out/rast_partition.v
  read_verilog $out/rast_top.v
  link_design rast_top

  # LINK
  set unlinked 0
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    if {[get_property $instance liberty_cell] eq ""} { incr unlinked }
  }
  foreach name $partitions {
    if {[get_cells -quiet $name] eq "" || ![get_property [get_cells $name] is_hierarchical]} { incr unlinked }
  }
  if {$unlinked} { lappend problems "unlinked=$unlinked" }

  # PARASITICS
  read_spef $out/rast_top_$corner.spef
  foreach name $partitions { read_spef -path $name $out/rast_partition_$corner.spef }
  read_spef $out/boundary_$corner.spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  puts $annotation
  set unannotated 0
  set partial 0
  set list ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} { set list full; continue }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} { set partial $count; set list partial; continue }
    if {$list eq "full" && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver eq "" && [get_ports -quiet $name] ne ""} { set driver [sta::get_port_pin [get_ports $name]] }
      if {$driver eq ""} { lappend problems "annotation line not understood: $line"; continue }
      if {[wire_loads $driver]} { incr unannotated }
    }
  }
  if {$list ne "partial"} { lappend problems "report_parasitic_annotation not understood" }
  if {$unannotated || $partial} { lappend problems "unannotated=$unannotated partial=$partial" }

  # CONSTRAINTS
  # The top's port budgets count from the mean clock arrival at the top's own registers, as in the top's own
  # session, where the partitions and the SRAM are Liberty models. The clock is kept out of the partitions and off
  # the macro clock pins while the SDC is read, so that the mean is taken over the same registers.
  set hidden {}
  foreach name $partitions {
    foreach pin [get_pins -quiet -of_objects [get_nets $name/clk_core]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} { lappend hidden $pin }
    }
  }
  foreach pin [all_registers -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $instance ref_name]] && [partition_of $pin] eq ""} { lappend hidden $pin }
  }
  set_disable_timing $hidden
  set ::clock_tree_built 1
  read_sdc constraints/rast_top_$mode.sdc
  set top_mean [mean_clock_arrival clk_core]
  unset_disable_timing $hidden
  set_propagated_clock [all_clocks]
  puts [format "mean clk_core arrival: %.3f ns at the top's registers, %.3f ns at every register" $top_mean [mean_clock_arrival clk_core]]
  foreach name [array names ::clock_arrival::chosen] { puts "port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]" }

  # SLACK
  set figures [dict create]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    dict set figures $side [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 3
  }

  # BOUNDARY PATHS
  set top_registers {}
  set partition_registers {}
  foreach instance [all_registers -cells] {
    if {[partition_of $instance] ne ""} { lappend partition_registers $instance } else { lappend top_registers $instance }
  }
  foreach {direction from to} [list in $top_registers $partition_registers out $partition_registers $top_registers] {
    foreach side {max min} {
      set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
      dict set figures $direction$side [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      puts "\nWorst $side path [expr {$direction eq "in" ? "from the top into a partition" : "from a partition to the top"}]:"
      report_checks -from $from -to $to -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 3
    }
  }

  # UNCONSTRAINED ENDPOINTS
  with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
  puts $setup_check
  set unconstrained 0
  regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_check -> unconstrained
  # Endpoints that start only at spare flops have no clock in the functional mode, where the
  # spare clock gate is shut, and are timed in the shift mode (spare_endpoints.tcl).
  if {$unconstrained && $mode eq "func"} {
    source [file join [file dirname [file normalize [info script]]] spare_endpoints.tcl]
    lassign [rast_split_unconstrained $setup_check] total spare rest
    puts "$spare of $total unconstrained endpoints start only at spare flops"
    set unconstrained [expr {$total - $spare}]
  }

  foreach key {max min inmax inmin outmax outmin} {
    set value [dict get $figures $key]
    if {$value eq "none" && $key in {max min}} { lappend problems "no $key path" }
    if {$value ne "none" && $value < 0} { lappend problems "negative $key slack" }
  }
  if {$unconstrained} { lappend problems "unconstrained=$unconstrained" }
  puts [format "RESULT %s %s %s %s %s %s %s %s %d %d %d %s" $mode $corner \
    [dict get $figures max] [dict get $figures min] [dict get $figures inmax] [dict get $figures inmin] \
    [dict get $figures outmax] [dict get $figures outmin] $unconstrained $unannotated $partial \
    [expr {[llength $problems] ? [join $problems ,] : "clean"}]]
}

if {[info exists ::env(RAST_FLAT_SESSION)]} {
  if {[catch {session {*}$::env(RAST_FLAT_SESSION)} message]} { puts "Error: $message"; exit 1 }
  exit 0
}

# PREPARATION
file mkdir $out
set corners [setting RAST_CORNERS {slow fast}]
set modes [setting RAST_MODES {func shift}]
set inputs {RAST_TOP_NETLIST RAST_TOP_SPEF RAST_PART_NETLIST RAST_PART_SPEF}
if {[setting RAST_FLAT_STEP all] eq "prepare" && ![info exists ::env(RAST_TOP_NETLIST)]} { set inputs {RAST_PART_NETLIST RAST_PART_SPEF} }
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "$name is not set or not readable" }
}
if {[catch {
  if {"RAST_TOP_NETLIST" in $inputs} {
    file copy -force [netlist [file normalize $::env(RAST_TOP_NETLIST)] rast_top_netlist] $out/rast_top.v
  }
  file copy -force [netlist [file normalize $::env(RAST_PART_NETLIST)] rast_partition_netlist] $out/rast_partition.v
  foreach corner $corners { prepare $corner }
} message]} { fail "preparation: $message" }
if {[setting RAST_FLAT_STEP all] eq "prepare"} { exit 0 }

# SESSIONS
set rows {}
set verdict PASS
foreach mode $modes {
  foreach corner $corners {
    set log $out/${mode}_$corner.log
    set ::env(RAST_FLAT_SESSION) [list $mode $corner]
    set status [catch {exec sta -no_init -no_splash -threads 2 -exit $script >& $log}]
    unset ::env(RAST_FLAT_SESSION)
    set handle [open $log]
    set text [read $handle]
    close $handle
    set result ""
    set errors 0
    foreach line [split $text \n] {
      if {[string match "RESULT *" $line]} { set result [lrange $line 1 end] }
      if {[regexp {^(Error|\[ERROR)} $line] || [regexp {\.spef line \d+} $line]} {
        incr errors
        if {$errors <= 5} { puts "$mode $corner: $line" }
      }
    }
    if {$result eq ""} {
      lappend rows [list $mode $corner - - - - - - - - "FAIL no result, see $log"]
      set verdict FAIL
      continue
    }
    lassign $result - - setup hold in_setup in_hold out_setup out_hold unconstrained unannotated partial
    set problems [lrange $result 11 end]
    if {$status || $errors} { set problems "[expr {$problems eq "clean" ? "" : "$problems,"}]errors=$errors" }
    if {$problems ne "clean"} { set verdict FAIL }
    lappend rows [list $mode $corner $setup $hold $in_setup $in_hold $out_setup $out_hold $unconstrained \
      [expr {$unannotated + $partial}] [expr {$problems eq "clean" ? "PASS" : "FAIL $problems"}]]
  }
}

# SUMMARY
set scales [join [lmap corner $corners {format "%s x%s" $corner [dict get $rc_scale $corner]}] ", "]
puts "\nFlat timing of rast_top with four rast_partition instances, slack in ns"
puts "netlists: $::env(RAST_TOP_NETLIST), $::env(RAST_PART_NETLIST)"
puts "parasitics: $::env(RAST_TOP_SPEF), $::env(RAST_PART_SPEF), nominal RC scaled ($scales)"
set format "%-6s %-5s %8s %8s %10s %10s %10s %10s %14s %12s  %s"
puts [format $format mode corner setup hold "in setup" "in hold" "out setup" "out hold" unconstrained unannotated verdict]
foreach row $rows { puts [format $format {*}$row] }
puts "FLAT TIMING $verdict"
exit [expr {$verdict ne "PASS"}]

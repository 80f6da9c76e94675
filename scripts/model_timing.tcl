# INPUTS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set script [file normalize [info script]]
set out [file normalize [setting RAST_MODEL_OUT build/model-timing]]
set platform [setting RAST_PLATFORM build/top/platform]
set partition_views [setting RAST_PART_VIEWS build/top/views]
# Without RAST_TOP_VIEWS, the top's view is written here by the hand-off's writer, on the same netlists and parasitics.
set top_views [setting RAST_TOP_VIEWS ""]
set write_top_views [expr {$top_views eq ""}]
if {$write_top_views} { set top_views $out/top_views }
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]]

# Sign-off scales the extracted capacitance by these factors and keeps resistance nominal, and the views are
# meant to match that, so the flat reference does the same.
set c_scale [dict create slow 1.12 fast 0.88]

# A model may claim at most this much more slack than flat timing, in ns. The top's driver sees the view's
# clk_core pin as one lumped load, without the resistance of the partition's own clock wire, which puts the
# view's clock about 20 ps late at slow, and the four instances' clock transitions lie within 13 ps of one value.
# The two add up to 33 ps.
set tolerance [setting RAST_MODEL_TOLERANCE 0.035]

# Differences that follow from the constraints rather than the model, as level, pin groups, check, mode and
# reason. An exempt row still fails when flat timing misses the check.
set exempt {
  {partition rst_core_n hold * "the partition's SDC takes hold off rst_core_n, which is released through the reset synchronizer inside, so its view has no hold arc; flat timing keeps the removal check at the synchronizer"}
  {partition rst_core_n setup shift "the views are written from the func SDC and model the reset released through the synchronizers, which test_mode bypasses in shift, where the shift SDC bounds the reset by 40 ns; flat timing times that path"}
  {top {rst_core_n rst_vid_n rst_fab_n} setup shift "the views are written from the func SDC and model the reset released through the synchronizers, which test_mode bypasses in shift, where the shift SDC bounds the reset by 40 ns; flat timing times that path"}
}

proc fail {message} {
  puts "FAIL $message"
  puts "MODEL TIMING FAIL"
  exit 1
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc partition_of {object} {
  set head [lindex [split [get_full_name $object] /] 0]
  if {$head in $::partitions} { return $head }
  return ""
}

proc finite {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} { return [format %.4f $value] }
  return none
}

# Leaf loads of a net, with the loads behind any partition pin on it, leaving out one partition.
proc leaf_loads {net skip} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set name [partition_of $pin]
    if {$skip ne "" && $name eq $skip} continue
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[leaf_loads [get_nets $name/[lindex [split [get_full_name $pin] /] end]] ""]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc worst {pins property} {
  set result none
  foreach pin $pins {
    set value [finite [get_property $pin $property]]
    if {$value eq "none"} continue
    if {$result eq "none" || $value < $result} { set result $value }
  }
  return $result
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

# Drivers with wire loads but no parasitics.
proc unannotated {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set count 0
  set list ""
  set understood 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} { set list full; continue }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set list partial
      set understood 1
      incr count $partial
      continue
    }
    if {$list eq "full" && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver eq "" && [get_ports -quiet $name] ne ""} { set driver [sta::get_port_pin [get_ports $name]] }
      if {$driver eq ""} { error "annotation line not understood: $line" }
      if {[wire_loads $driver]} { incr count }
    }
  }
  if {!$understood} { error "report_parasitic_annotation not understood" }
  return $count
}

# SESSION
# One mode at one corner, in one of three forms: flat (both netlists), partition (the top with the partition's
# views) and top (the top's own view in a wrapper). Every form reads the same SDC, in which the port budgets count
# from the clock edge at the port instead of a register's arrival, so that a budget means the same in all three.
proc session {form mode corner} {
  global out partitions libraries partition_views top_views

  foreach lib [dict get $libraries $corner] { read_liberty $lib }
  switch $form {
    flat {
      read_verilog $out/rast_partition.v
      read_verilog $out/rast_top.v
      link_design rast_top
      read_spef $out/rast_top_$corner.spef
      foreach name $partitions { read_spef -path $name $out/rast_partition_$corner.spef }
      read_spef $out/boundary_$corner.spef
    }
    partition {
      read_liberty $partition_views/rast_partition_$corner.lib
      read_verilog $out/rast_top.v
      link_design rast_top
      read_spef $out/rast_top_$corner.spef
    }
    top {
      read_liberty -max $top_views/rast_top_$corner.lib
      read_liberty -min $top_views/rast_top_${corner}_min.lib
      read_verilog $out/model_wrapper.v
      link_design model_wrapper
    }
  }

  # LINK
  set unlinked 0
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    if {[get_property $instance liberty_cell] eq ""} { incr unlinked }
  }
  if {$unlinked} { error "$unlinked instances without a Liberty cell" }
  set missing [expr {$form eq "top" ? 0 : [unannotated]}]

  set ::clock_tree_built 1
  read_sdc $out/rast_top_${mode}_model.sdc
  set_propagated_clock [all_clocks]

  # PARTITION PINS
  if {$form in {flat partition}} {
    foreach name $partitions {
      foreach pin [get_pins $name/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq "clk_core"} continue
        set direction [get_property $pin direction]
        if {$form eq "partition"} {
          set loads [list $pin]
        } elseif {$direction eq "input"} {
          set loads [leaf_loads [get_nets $name/$port] ""]
        } else {
          set loads [leaf_loads [get_nets -of_objects $pin] $name]
        }
        puts "SLACK partition $name $port $direction [worst $loads slack_max] [worst $loads slack_min]"
      }
    }
  }

  # TOP PORTS
  if {$form in {flat top}} {
    foreach port [get_ports *] {
      set direction [get_property $port direction]
      if {[get_full_name $port] in {clk_core clk_vid clk_fab}} continue
      set pin [sta::get_port_pin $port]
      if {$direction eq "input"} {
        set loads [leaf_loads [get_nets [get_full_name $port]] ""]
      } else {
        set loads [list $pin]
      }
      puts "SLACK top - [get_full_name $port] $direction [worst $loads slack_max] [worst $loads slack_min]"
    }
  }
  puts "RESULT $form $mode $corner unannotated=$missing"
}

if {[info exists ::env(RAST_MODEL_SESSION)]} {
  if {[catch {session {*}$::env(RAST_MODEL_SESSION)} message]} { puts "Error: $message"; exit 1 }
  exit 0
}

# PREPARATION
# The flat timing script writes the netlists and the boundary-joined SPEF. It runs at nominal RC here, and each
# corner's copy takes sign-off's capacitance factor in its C_UNIT line.
file mkdir $out
set inputs {RAST_TOP_NETLIST RAST_TOP_SPEF RAST_PART_NETLIST RAST_PART_SPEF}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "$name is not set or not readable" }
}
set corners [setting RAST_CORNERS {slow fast}]
set modes [setting RAST_MODES {func shift}]
foreach corner $corners {
  set views [list $partition_views/rast_partition_$corner.lib]
  if {!$write_top_views} { lappend views $top_views/rast_top_$corner.lib $top_views/rast_top_${corner}_min.lib }
  foreach file $views {
    if {![file readable $file]} { fail "view $file is missing" }
  }
}

set ::env(RAST_FLAT_OUT) $out
set ::env(RAST_FLAT_STEP) prepare
set ::env(RAST_CORNERS) slow
set ::env(RAST_RC_SCALE_SLOW) 1.0
set ::env(RAST_PLATFORM) $platform
if {[catch {exec sta -no_init -no_splash -exit [file dirname $script]/flat_timing.tcl >& $out/prepare.log}]} {
  fail "preparation, see $out/prepare.log"
}
unset ::env(RAST_FLAT_STEP) ::env(RAST_CORNERS) ::env(RAST_RC_SCALE_SLOW)

foreach corner $corners {
  foreach design {rast_top rast_partition boundary} {
    set text [read_file $out/${design}_slow.spef]
    if {[regsub -line {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $text "*C_UNIT [dict get $c_scale $corner] PF" text] != 1} {
      fail "$out/${design}_slow.spef has no C_UNIT line of 1 PF"
    }
    write_file $out/${design}_$corner.spef.new $text
  }
}
foreach corner $corners {
  foreach design {rast_top rast_partition boundary} { file rename -force $out/${design}_$corner.spef.new $out/${design}_$corner.spef }
}

# TOP VIEWS
if {$write_top_views} {
  foreach corner $corners {
    file mkdir $top_views/$corner
    set ::env(HANDOFF_LIBS) [concat [dict get $libraries $corner] [list $partition_views/rast_partition_$corner.lib]]
    set ::env(HANDOFF_DB) $::env(RAST_TOP_NETLIST)
    set ::env(HANDOFF_SPEF) $out/rast_top_$corner.spef
    set ::env(HANDOFF_WORK) $top_views/$corner
    set ::env(HANDOFF_SDC) [file normalize constraints/rast_top_func.sdc]
    set ::env(HANDOFF_LIBRARY) rast_top_$corner
    set ::env(HANDOFF_LIB) $top_views/rast_top_$corner.lib
    if {[catch {exec openroad -no_init -threads [setting RAST_MODEL_THREADS 2] -exit \
        [file dirname $script]/../flow/handoff/timing_model.tcl >& $top_views/model_$corner.log}]
        || ![file readable $top_views/rast_top_$corner.lib] || ![file readable $top_views/rast_top_${corner}_min.lib]} {
      fail "top view at $corner, see $top_views/model_$corner.log"
    }
  }
}

# CONSTRAINTS
# The top's SDC, with each port budget counted from the clock edge at the port.
foreach mode $modes {
  set text [read_file constraints/rast_top_$mode.sdc]
  if {[regsub -all -line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $text {} text] != 1} {
    fail "constraints/rast_top_$mode.sdc does not source the sign-off SDC helper once"
  }
  write_file $out/rast_top_${mode}_model.sdc "proc at_mean_arrival {clock} { return \[list -clock \$clock\] }\n$text"
}

# WRAPPER
# The top's view is instantiated under a module with the same ports, so that the SDC reads alike.
set declarations {}
set connections {}
foreach line [split [read_file $out/rast_top.v] \n] {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations " $direction $range$name;"
    lappend connections "    .$name\($name\)"
  } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
    break
  }
}
if {![llength $declarations]} { fail "no port declarations read from $out/rast_top.v" }
set names [lmap connection $connections {string trim [lindex [split $connection (] 0] " ."}]
write_file $out/model_wrapper.v "module model_wrapper ([join $names {, }]);\n[join $declarations \n]\n\n rast_top u_top (\n[join $connections ,\n]\n  );\nendmodule\n"

# SESSIONS
set slacks [dict create]
set failures {}
foreach mode $modes {
  foreach corner $corners {
    foreach form {flat partition top} {
      set log $out/${form}_${mode}_$corner.log
      set ::env(RAST_MODEL_SESSION) [list $form $mode $corner]
      set status [catch {exec sta -no_init -no_splash -threads [setting RAST_MODEL_THREADS 2] -exit $script >& $log}]
      unset ::env(RAST_MODEL_SESSION)
      set result ""
      set errors 0
      set count 0
      foreach line [split [read_file $log] \n] {
        if {[string match "RESULT *" $line]} { set result $line }
        if {[regexp {^(Error|\[ERROR)} $line] || [regexp {\.spef line \d+} $line]} {
          incr errors
          if {$errors <= 5} { puts "$form $mode $corner: $line" }
        }
        if {[string match "SLACK *" $line]} {
          if {![regexp {^SLACK (partition|top) (\S+) (\S+) (input|output) (none|-?[\d.]+) (none|-?[\d.]+)$} $line -> level instance pin direction setup hold]} {
            lappend failures "$form $mode $corner: line not understood: $line"
            continue
          }
          dict set slacks $form $mode $corner $level $instance $pin [list $direction $setup $hold]
          incr count
        }
      }
      if {$result eq "" || $status || $errors || $count == 0} {
        lappend failures "$form $mode $corner: no complete result, see $log"
      } elseif {![string match "* unannotated=0" $result]} {
        lappend failures "$form $mode $corner: [lindex $result end], see $log"
      }
    }
  }
}

# COMPARISON
# For every pin, model slack minus flat slack, so a positive difference is a model that claims too much.
proc group_of {pin} { regsub {\[\d+\]$} $pin {} }

set classes [dict create]
set exempted [dict create]
set rows {}
foreach level {partition top} {
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $slacks flat $mode $corner $level] || ![dict exists $slacks $level $mode $corner $level]} {
        lappend failures "$level $mode $corner: no slacks to compare"
        continue
      }
      set flat [dict get $slacks flat $mode $corner $level]
      set view [dict get $slacks $level $mode $corner $level]
      dict for {instance pins} $flat {
        dict for {pin entry} $pins {
          lassign $entry direction flat_setup flat_hold
          if {![dict exists $view $instance $pin]} {
            lappend failures "$level $mode $corner: $instance $pin is missing from the view's session"
            continue
          }
          lassign [dict get $view $instance $pin] - view_setup view_hold
          foreach side {setup hold} flat_value [list $flat_setup $flat_hold] view_value [list $view_setup $view_hold] {
            set class "[expr {$direction eq "input" ? "input" : "clock to output"}] $side"
            set key [list $level $class [group_of $pin] $mode $corner]
            if {$flat_value eq "none" && $view_value eq "none"} continue
            set reason ""
            foreach entry $::exempt {
              lassign $entry exempt_level exempt_group exempt_side exempt_mode exempt_reason
              if {$exempt_level eq $level && [group_of $pin] in $exempt_group && $exempt_side eq $side && $exempt_mode in [list * $mode]} {
                set reason $exempt_reason
              }
            }
            if {$reason ne ""} {
              set exempt_key [list $level [group_of $pin] $side]
              if {$flat_value eq "none" || $flat_value < 0} {
                lappend failures "$level $mode $corner: $instance/$pin $side is exempt but flat timing gives $flat_value"
              }
              if {![dict exists $exempted $exempt_key] || ($flat_value ne "none" && $flat_value < [lindex [dict get $exempted $exempt_key] 4])} {
                dict set exempted $exempt_key [list $reason $mode $corner $instance/$pin $flat_value $view_value]
              }
              continue
            }
            if {$view_value eq "none"} {
              set difference unmodelled
            } elseif {$flat_value eq "none"} {
              set difference untimed
            } else {
              set difference [format %.4f [expr {$view_value - $flat_value}]]
            }
            lappend rows [list {*}$key $instance $pin $flat_value $view_value $difference]
          }
        }
      }
    }
  }
}

# WORST PER CLASS
set worst [dict create]
foreach row $rows {
  lassign $row level class group mode corner instance pin flat_value view_value difference
  set rank [expr {$difference eq "unmodelled" ? 1e9 : $difference eq "untimed" ? -1e9 : $difference}]
  foreach key [list [list $level $class $group $mode $corner] [list $level $class * $mode $corner]] {
    if {![dict exists $worst $key] || $rank > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $rank $group $instance/$pin $flat_value $view_value $difference]
    }
  }
}

set handle [open $out/model_timing.txt w]
set format "%-9s %-21s %-18s %-5s %-4s %-32s %9s %9s %10s  %s"
puts $handle [format $format level class group mode corner pin flat model difference verdict]
set summary {}
set verdict PASS
foreach key [lsort -dictionary [dict keys $worst]] {
  lassign $key level class group mode corner
  lassign [dict get $worst $key] rank worst_group pin flat_value view_value difference
  set line_verdict [expr {$rank > $tolerance ? "FAIL" : "PASS"}]
  if {$group eq "*"} {
    lappend summary [list $level $class $mode $corner $worst_group $pin $difference $line_verdict]
    if {$line_verdict eq "FAIL"} { set verdict FAIL }
  }
  puts $handle [format $format $level $class $group $mode $corner $pin $flat_value $view_value $difference $line_verdict]
}
close $handle

# SUMMARY
puts "\nBoundary timing of the views against flat timing, model slack minus flat slack in ns (tolerance $tolerance)"
puts "netlists: $::env(RAST_TOP_NETLIST), $::env(RAST_PART_NETLIST)"
puts "views: $partition_views/rast_partition_CORNER.lib, $top_views/rast_top_CORNER.lib[expr {$write_top_views ? " (written here)" : ""}]"
puts "parasitics: $::env(RAST_TOP_SPEF), $::env(RAST_PART_SPEF), capacitance scaled ([join [lmap corner $corners {format "%s x%s" $corner [dict get $c_scale $corner]}] {, }])"
set format "%-9s %-21s %-5s %-4s %-18s %-32s %10s  %s"
puts [format $format level class mode corner group pin difference verdict]
foreach row $summary { puts [format $format {*}$row] }
dict for {key entry} $exempted {
  lassign $entry reason mode corner pin flat_value view_value
  puts "EXEMPT [join $key { }]: $reason (worst flat slack $flat_value, model $view_value, at $pin in $mode $corner)"
}
puts "per group: $out/model_timing.txt"
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { set verdict FAIL }
puts "MODEL TIMING $verdict"
exit [expr {$verdict ne "PASS"}]

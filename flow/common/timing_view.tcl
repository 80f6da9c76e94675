# write_timing_model gives every check one value, found at a single input transition and without
# the derates, and the reader applies no derate to a check. write_timing_view writes the model once
# for each data transition in $transitions, tables the checks against the data pin's transition and
# adds to each check the slack that the derates cost at its pin. Clock-to-output arcs stay as written,
# without derates, since the reader applies its own. The clock pins' transitions must be set first.

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Pin blocks of a written model, as a dict of name to lists of lines, and the model in order as
# a list of other lines and pin names.
proc split_model {text} {
  set order {}
  set pins [dict create]
  set name ""
  set depth 0
  foreach line [split $text \n] {
    if {$name eq "" && [regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set depth 0
      lappend order [list pin $name]
    }
    if {$name ne ""} {
      dict lappend pins $name $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} { set name "" }
    } else {
      lappend order [list line $line]
    }
  }
  return [list $order $pins]
}

# Timing groups of one pin block, each as a list of lines, and the pin's other lines.
proc split_pin {lines} {
  set own {}
  set groups {}
  set group {}
  set depth 0
  foreach line [lrange $lines 1 end-1] {
    if {![llength $group] && [regexp {^      timing\(\) \{$} $line]} {
      set depth 0
    }
    if {[llength $group] || [regexp {^      timing\(\) \{$} $line]} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        lappend groups $group
        set group {}
      }
    } else {
      lappend own $line
    }
  }
  return [list [lindex $lines 0] $own $groups [lindex $lines end]]
}

proc group_type {group} {
  if {![regexp {timing_type : (\S+);} [join $group \n] -> type]} { error "timing group without a type:\n[join $group \n]" }
  regexp {related_pin : "([^"]+)";} [join $group \n] -> related
  if {![info exists related]} { set related "" }
  return "$type $related"
}

proc scalar_values {group table} {
  set pattern [string map [list TABLE $table] {TABLE\(scalar\) \{\s*values\("([^"]+)"\);}]
  if {![regexp $pattern [join $group \n] -> value]} {
    error "no scalar $table in group:\n[join $group \n]"
  }
  return $value
}

proc port_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} { set value none }
      dict set slacks [get_full_name $port]/$property $value
    }
  }
  return $slacks
}

proc format_row {values} {
  return [join [lmap value $values {format %.5f $value}] ,]
}

proc clock_port_clocks {clock_port} {
  return [lmap clock [all_clocks] {
    if {[lsearch -exact [lmap source [get_property $clock sources] {get_full_name $source}] $clock_port] < 0} continue
    set clock
  }]
}

# Earliest arrival at an output port from the edge of a clock on a clock port, nominal, in ns.
proc earliest_arrival {port clock_port edge transition} {
  set earliest none
  foreach clock [clock_port_clocks $clock_port] {
    foreach end [find_timing_paths -path_delay min -${edge}_from $clock -${transition}_to $port -unconstrained \
        -group_path_count 1 -endpoint_path_count 1] {
      set launch [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
      set arrival [expr {[get_property [lindex [get_property $end points] end] arrival] - $launch}]
      if {$earliest eq "none" || $arrival < $earliest} { set earliest $arrival }
    }
  }
  if {$earliest eq "none"} { error "no path from $clock_port ($edge) to $port ($transition)" }
  return $earliest
}

# Mean clock arrival, rise and fall, at the registers of a clock port.
proc sink_arrivals {clock_port} {
  set sinks [all_registers -clock_pins -clock [clock_port_clocks $clock_port]]
  set result {}
  foreach transition {rise fall} {
    set values {}
    foreach sink $sinks {
      set value [get_property $sink arrival_max_$transition]
      if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
    }
    if {![llength $values]} { error "no clock arrival at the registers of $clock_port" }
    lappend result [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $result
}

# Delay and output transition of a driving cell into each of a list of lumped loads, as {rise fall
# rise_transition fall_transition} per load, from a separate timer on a port-to-port design.
proc lumped_drives {cell pin loads base} {
  set library [get_property [get_property [lindex [get_lib_cells */$cell] 0] library] filename]
  set count [llength $loads]
  set ports {}
  set assigns {}
  for {set index 0} {$index < $count} {incr index} {
    lappend ports a$index y$index
    lappend assigns " input a$index;\n output y$index;\n assign y$index = a$index;"
  }
  set handle [open $base.lumped.v w]
  puts $handle "module lumped ([join $ports {, }]);\n[join $assigns \n]\nendmodule"
  close $handle
  set script [list "read_liberty $library" "read_verilog $base.lumped.v" "link_design lumped" \
    "set_driving_cell -lib_cell $cell -pin $pin \[get_ports a*\]"]
  foreach load $loads index [lsearch -all $loads *] {
    lappend script "set_load $load \[get_ports y$index\]" \
      "puts \"LUMPED $index \[lmap edge {rise fall} {get_property \[lindex \[get_property \[find_timing_paths -unconstrained -\${edge}_to \[get_ports y$index\]\] points\] end\] arrival}\] \[lmap edge {rise fall} {get_property \[sta::get_port_pin \[get_ports y$index\]\] slew_max_\$edge}\]\""
  }
  set handle [open $base.lumped.tcl w]
  puts $handle [join $script \n]
  close $handle
  set output [exec sta -no_init -no_splash -exit $base.lumped.tcl]
  file delete $base.lumped.v $base.lumped.tcl
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    if {![regexp "LUMPED $index (\\S+) (\\S+) (\\S+) (\\S+)" $output -> rise fall rise_transition fall_transition]} {
      error "lumped delay of $cell into [lindex $loads $index] pF not found:\n$output"
    }
    lappend result [list $rise $fall $rise_transition $fall_transition]
  }
  return $result
}

# Clock latency of each clock port to its registers, macros' own clock tree paths included, as a dict of
# port to edge to {min max}. Several clocks on one port take the widest range.
proc clock_latencies {clock_ports} {
  set latencies [dict create]
  foreach port $clock_ports {
    set name [get_full_name $port]
    foreach clock [clock_port_clocks $name] {
      with_output_to_variable report [list report_clock_latency -clock [get_name $clock] -include_internal_latency -digits 5]
      set edge ""
      foreach line [split $report \n] {
        regexp {^(rise|fall) -> } $line -> edge
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> min max]} continue
        if {$edge eq ""} { error "clock latency of [get_name $clock] without an edge:\n$report" }
        if {[dict exists $latencies $name $edge]} {
          lassign [dict get $latencies $name $edge] other_min other_max
          set min [expr {min($min, $other_min)}]
          set max [expr {max($max, $other_max)}]
        }
        dict set latencies $name $edge [list $min $max]
      }
    }
    foreach edge {rise fall} {
      if {![dict exists $latencies $name $edge]} { error "report_clock_latency gives no $edge latency at $name" }
      lassign [dict get $latencies $name $edge] min max
      if {$max < $min} { error "$name $edge: maximum clock latency $max ns below the minimum $min ns" }
    }
  }
  return $latencies
}

# Sets every clock tree path of a written model from clock_latencies.
proc set_clock_tree_paths {text latencies} {
  set lines {}
  set pin ""
  set type ""
  set table ""
  set count 0
  foreach line [split $text \n] {
    regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
    if {[regexp {^      timing\(\) \{$} $line]} { set type "" }
    regexp {timing_type : (min|max)_clock_tree_path;} $line -> type
    regexp {^\s*cell_(rise|fall)\(scalar\) \{$} $line -> table
    if {$type ne "" && $table ne "" && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent written]} {
      if {![dict exists $latencies $pin $table]} { error "clock tree path on $pin, which has no clock latency" }
      lassign [dict get $latencies $pin $table] min max
      set value [set $type]
      if {$type eq "min" && abs($value - $written) > 0.005} {
        error "$pin $table: minimum clock tree path $written ns written, $value ns measured"
      }
      if {abs($value - $written) > 0.0005} {
        puts "write_timing_view: $type clock tree path $pin $table [format %.5f $value] ns, written as $written ns"
      }
      set line "${indent}values(\"[format %.5f $value]\");"
      incr count
    }
    if {[regexp {^\s*\}$} $line]} { set table "" }
    lappend lines $line
  }
  if {$count != 4 * [dict size $latencies]} {
    error "$count clock tree path values for [dict size $latencies] clock pins"
  }
  return [join $lines \n]
}

# Moves every arc of each clock pin by its dict entry {rise fall}, as if the clock arrived that much earlier.
proc shift_clock_arcs {text shifts} {
  set lines {}
  set pin ""
  set table ""
  set count 0
  foreach line [split $text \n] {
    regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
    if {[regexp {^      timing\(\) \{$} $line]} { set related ""; set type "" }
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (\S+);} $line -> type
    if {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
      set clock [expr {$related ne "" ? $related : $pin}]
      set sign 0
      if {[dict exists $shifts $clock]} {
        lassign [dict get $shifts $clock] rise fall
        switch -glob -- "$type $table" {
          "setup_rising *" - "recovery_rising *" { set sign 1; set shift $rise }
          "hold_rising *" - "removal_rising *" { set sign -1; set shift $rise }
          "setup_falling *" - "recovery_falling *" { set sign 1; set shift $fall }
          "hold_falling *" - "removal_falling *" { set sign -1; set shift $fall }
          "rising_edge cell_*" { set sign -1; set shift $rise }
          "falling_edge cell_*" { set sign -1; set shift $fall }
          "*_clock_tree_path cell_rise" { set sign -1; set shift $rise }
          "*_clock_tree_path cell_fall" { set sign -1; set shift $fall }
          "rising_edge *_transition" - "falling_edge *_transition" {}
          default { error "no clock pin correction for table $table of a $type arc on $pin" }
        }
      }
      if {$sign} {
        set line "${indent}values(\"[format_row [lmap value [split $values ,] {expr {[string trim $value] + $sign * $shift}}]]\");"
        incr count
      }
    }
    if {![regexp {^\s*(\w+)\(\w+\) \{$} $line -> table] && [regexp {^\s*\}$} $line]} {
      set table ""
    }
    lappend lines $line
  }
  puts "write_timing_view: $count tables of clock pins moved"
  return [join $lines \n]
}

# Raises every check of each data pin by its dict entry of side (setup, hold) and data edge.
proc shift_data_checks {text shifts} {
  set lines {}
  set pin ""
  set type ""
  set table ""
  set count 0
  foreach line [split $text \n] {
    regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
    if {[regexp {^      timing\(\) \{$} $line]} { set type "" }
    regexp {timing_type : (\S+);} $line -> type
    if {$table ne "" && [dict exists $shifts $pin] && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
      set side [expr {[regexp {^(setup|recovery)_} $type] ? "setup" : "hold"}]
      if {![dict exists $shifts $pin $side $table]} { error "no $side correction for the $table check of $pin" }
      set shift [dict get $shifts $pin $side $table]
      set line "${indent}values(\"[format_row [lmap value [split $values ,] {expr {[string trim $value] + $shift}}]]\");"
      incr count
    }
    if {![regexp {^\s*(rise|fall)_constraint\(\w+\) \{$} $line -> table] && [regexp {^\s*\}$} $line]} {
      set table ""
    }
    lappend lines $line
  }
  puts "write_timing_view: $count check tables of data pins moved"
  return [join $lines \n]
}

proc write_timing_view {library path transitions {min_path ""} {driver ""}} {
  set clock_ports [get_ports -quiet [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact [lmap clock $clock_ports {get_full_name $clock}] [get_full_name $port]] < 0} {
      lappend data_inputs $port
    }
  }

  # CHECKS AT EACH DATA TRANSITION
  # write_timing_model leaves the derates out, and the reader applies none to a check. Each check
  # therefore takes the slack that the derates cost at its pin, from a derated and a nominal timing.
  set checks {}
  set derated [dict create]
  foreach transition $transitions {
    set_input_transition $transition $data_inputs
    write_timing_model -library_name $library $path.checks
    lappend checks [split_model [read_text $path.checks]]
    dict set derated $transition [port_slacks $data_inputs]
  }
  file delete $path.checks

  # NOMINAL TIMING
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay -cell_check} {
      set_timing_derate $side $kind 1.0
    }
  }
  set nominal [dict create]
  foreach transition $transitions {
    set_input_transition $transition $data_inputs
    dict set nominal $transition [port_slacks $data_inputs]
  }

  # CLOCK TREE PATHS
  # write_timing_model picks the latest sink by its latency including a macro's own clock tree path, but
  # writes only the delay to the macro's clock pin, so the maximum can come out below the minimum. Both
  # paths are measured again here, nominal like the rest of the model, before any driving cell is set.
  set latencies [clock_latencies $clock_ports]

  # EARLIEST CLOCK TO OUTPUT
  # write_timing_model tables every clock-to-output arc from the latest path, which hold readers use
  # as well, and OpenSTA takes only the first of two groups on one related pin. The min view carries
  # the earliest arrival instead, measured at each load index with the derates off like the max view.
  set earliest [dict create]
  if {$min_path ne ""} {
    lassign [lindex $checks 0] order pins
    foreach item $order {
      lassign $item kind name
      if {$kind ne "pin"} continue
      lassign [split_pin [dict get $pins $name]] - own groups
      if {[lsearch -regexp $own {direction : output;}] < 0} continue
      foreach group $groups {
        lassign [group_type $group] type related
        if {$type ni {rising_edge falling_edge}} continue
        set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
        foreach table {cell_rise cell_fall} transition {rise fall} {
          set pattern [string map [list TABLE $table] {TABLE\(template_1\) \{\s*index_1\("([^"]+)"\);}]
          if {![regexp $pattern [join $group \n] -> loads]} { error "no $table load table on pin $name" }
          set row {}
          foreach load [split $loads ,] {
            set_load -pin_load [string trim $load] [get_ports $name]
            lappend row [earliest_arrival [get_ports $name] $related $edge $transition]
          }
          dict set earliest "$name $type $related $table" [format_row $row]
        }
      }
    }
  }

  # CLOCK PIN CORRECTION
  # A reader drives the view's clock pin as one lumped load, and the view times the wire behind the pin
  # from an ideal ramp. Against the driver on the real wire, the two together put the clock late, by 74 ps
  # on the top's clk_vid at slow. With a driver given (cell and pin), every arc of a clock pin is moved
  # by that difference, found at the pin's registers.
  set shifts [dict create]
  if {[llength $driver]} {
    lassign $driver driver_cell driver_pin
    lassign [lindex $checks 0] order pins
    foreach port $clock_ports {
      set name [get_full_name $port]
      if {![regexp {capacitance : ([\d.]+);} [join [dict get $pins $name] \n] -> load]} { error "no capacitance on clock pin $name" }
      set ideal [sink_arrivals $name]
      set lumped [lrange [lindex [lumped_drives $driver_cell $driver_pin [list $load] $path] 0] 0 1]
      set_driving_cell -lib_cell $driver_cell -pin $driver_pin $port
      set driven [sink_arrivals $name]
      set shift [lmap arrival $ideal delay $lumped reference $driven {expr {$arrival + $delay - $reference}}]
      dict set shifts $name $shift
      puts "write_timing_view: clock pin $name, lumped $driver_cell [format %.4f [lindex $lumped 0]] ns into $load pF, moved by [format %.4f [lindex $shift 0]] rise, [format %.4f [lindex $shift 1]] fall"
    }
  }

  # DATA PIN CORRECTION
  # The same error reaches the data pins, where it grows with the wire between the pin and its first
  # cell (0.24 pF behind vid_c[7] on the top after antenna repair, 80 ps of hold at slow). Each data pin
  # with checks is timed from an ideal ramp at the transition that the driver gives its lumped load, and
  # again behind the driver, with the clock pins driven in both. Every check then rises by what the view
  # plus the lumped delay would claim over the driven slack, for setup and hold alike.
  set data_shifts [dict create]
  if {[llength $driver]} {
    set checked {}
    set loads {}
    foreach port $data_inputs {
      set name [get_full_name $port]
      if {![dict exists $pins $name]} continue
      lassign [split_pin [dict get $pins $name]] - own groups
      if {![llength [lsearch -all -regexp $groups {timing_type : (setup|hold|recovery|removal)_}]]} continue
      if {![regexp {capacitance : ([\d.]+);} [join $own \n] -> load]} { error "no capacitance on data pin $name" }
      lappend checked $port
      lappend loads $load
    }
    set drives [lumped_drives $driver_cell $driver_pin $loads $path]
    foreach port $checked drive $drives {
      lassign $drive - - rise_transition fall_transition
      set_input_transition -rise $rise_transition $port
      set_input_transition -fall $fall_transition $port
    }
    set ideal [port_slacks $checked]
    set_driving_cell -lib_cell $driver_cell -pin $driver_pin $checked
    set driven [port_slacks $checked]
    set largest {0.0 none}
    foreach port $checked drive $drives {
      set name [get_full_name $port]
      foreach edge {rise fall} delay [lrange $drive 0 1] {
        foreach side {setup hold} property [list slack_max_$edge slack_min_$edge] sign {-1 1} {
          set view [dict get $ideal $name/$property]
          set real [dict get $driven $name/$property]
          if {$view eq "none" && $real eq "none"} continue
          if {$view eq "none" || $real eq "none"} { error "$name $property is $view from a ramp and $real behind $driver_cell" }
          set shift [expr {$view + $sign * $delay - $real}]
          dict set data_shifts $name $side $edge $shift
          if {abs($shift) > abs([lindex $largest 0])} { set largest [list $shift "$name $side $edge"] }
        }
      }
    }
    puts "write_timing_view: [llength $checked] data pins corrected, largest [format %.4f [lindex $largest 0]] ns at [lindex $largest 1]"
  }

  lassign [lindex $checks 0] order pins

  # MERGED VIEW
  set widest 0.0
  set text ""
  foreach item $order {
    lassign $item kind name
    if {$kind eq "line"} {
      append text $name\n
      continue
    }
    set lines [dict get $pins $name]
    lassign [split_pin $lines] first own groups last
    set direction [expr {[lsearch -regexp $own {direction : output;}] >= 0 ? "output" : "input"}]
    append text $first\n[join $own \n]\n
    if {$direction eq "output"} {
      foreach group $groups {
        append text [join $group \n]\n
      }
    } else {
      for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        lassign [group_type $group] type related
        if {$type in {setup_rising hold_rising setup_falling hold_falling recovery_rising removal_rising}} {
          set merged {}
          foreach line $group {
            if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
              set table ${edge}_constraint
              set row {}
              foreach pass $checks {
                lassign [split_pin [dict get [lindex $pass 1] $name]] - - pass_groups
                set pass_group [lindex $pass_groups $index]
                if {[group_type $pass_group] ne [group_type $group]} { error "pin $name changes its arcs between transitions" }
                set transition [lindex $transitions [llength $row]]
                set property [expr {[string match setup* $type] ? "slack_max" : "slack_min"}]_$edge
                set late [dict get $derated $transition $name/$property]
                set early [dict get $nominal $transition $name/$property]
                if {$late eq "none" || $early eq "none"} { error "pin $name has a $type arc but no $property" }
                set margin [expr {$early - $late}]
                set widest [expr {max($widest, $margin)}]
                lappend row [expr {[scalar_values $pass_group $table] + $margin}]
              }
              lappend merged "$indent$table\(transition_template) \{" \
                "$indent  index_1(\"[format_row $transitions]\");" "$indent  values(\"[format_row $row]\");"
            } elseif {[regexp {^\s*values\("[^"]*"\);$} $line] && [regexp {constraint\(transition_template\)} [lindex $merged end-2]]} {
              continue
            } else {
              lappend merged $line
            }
          }
          append text [join $merged \n]\n
        } else {
          append text [join $group \n]\n
        }
      }
    }
    append text $last\n
  }
  set text [string range $text 0 end-1]

  set text [set_clock_tree_paths $text $latencies]

  # The transition template goes beside the load template.
  set template "  lu_table_template(transition_template) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"[format_row $transitions]\");\n  }\n"
  if {[regsub {\n  lu_table_template\(template_1\)} $text "\n$template  lu_table_template(template_1)" text] != 1} {
    error "load template not found"
  }
  # MIN VIEW
  # The same library with the earliest clock-to-output delays, so that a reader can take it with
  # read_liberty -min. Arc sets must stay identical to the max view's for the reader to pair them.
  if {$min_path ne ""} {
    set replaced 0
    set lines {}
    set pin ""
    set key ""
    set table ""
    foreach line [split $text \n] {
      regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
      if {[regexp {^      timing\(\) \{$} $line]} { set key ""; set related "" }
      regexp {related_pin : "([^"]+)";} $line -> related
      if {[regexp {timing_type : (rising_edge|falling_edge);} $line -> type]} { set key "$pin $type $related" }
      if {$table ne "" && $key ne "" && [regexp {^(\s*)values\("[^"]*"\);$} $line -> indent]} {
        set line "${indent}values(\"[dict get $earliest "$key $table"]\");"
        incr replaced
      }
      if {![regexp {^\s*(cell_rise|cell_fall)\(template_1\) \{$} $line -> table] && [regexp {^\s*\}$} $line]} {
        set table ""
      }
      lappend lines $line
    }
    if {$replaced != [dict size $earliest]} {
      error "min view: $replaced clock-to-output tables replaced, [dict size $earliest] measured"
    }
    set min_text [join $lines \n]
    if {[regsub {^library \(([^)]+)\)} $min_text {library (\1_min)} min_text] != 1} { error "min view: no library line" }
  }

  # CLOCK AND DATA PINS
  if {[llength $driver]} {
    set text [shift_data_checks [shift_clock_arcs $text $shifts] $data_shifts]
    if {$min_path ne ""} { set min_text [shift_data_checks [shift_clock_arcs $min_text $shifts] $data_shifts] }
  }

  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  puts "write_timing_view: $path, [llength $transitions] data transitions, derates up to [format %.4f $widest] ns on a check"
  if {$min_path ne ""} {
    set handle [open $min_path w]
    puts -nonewline $handle $min_text
    close $handle
    puts "write_timing_view: $min_path, earliest arrival in $replaced clock-to-output tables"
  }
}

proc rast_pin_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
}

# FREE BRANCH DELAY
# The tree builder balances the free registers against the macros' clock insertion and puts
# them about 0.9 ns behind the gated branches, while the port budgets count from the mean
# arrival, which the gated registers set. The last RAST_FREE_CHAIN_TRIM delay buffers ahead of
# the free branch are removed, so that its registers, the pin registers among them, are
# clocked with the gated ones.
if {[info exists ::env(RAST_FREE_CHAIN_TRIM)]} {
  set root [[ord::get_db_block] findInst $::env(RAST_FREE_BRANCH_ROOT)]
  if {$root eq "NULL"} {
    error "post_cts.tcl: no free branch root $::env(RAST_FREE_BRANCH_ROOT)"
  }
  set chain {}
  set net [[$root findITerm A] getNet]
  while {[llength $chain] < $::env(RAST_FREE_CHAIN_TRIM)} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      error "post_cts.tcl: only [llength $chain] delay buffers ahead of $::env(RAST_FREE_BRANCH_ROOT)"
    }
    lappend chain [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  remove_buffers {*}$chain
  puts "post_cts: removed [llength $chain] delay buffers ahead of $::env(RAST_FREE_BRANCH_ROOT)"
}

# CLOCKED REGISTERS
# The tree builder can drop a register from the tree without a message (clock_pins.tcl).
if {[info exists ::env(RAST_CHECK_CLOCK_PINS)]} {
  source [file join [file dirname [info script]] clock_pins.tcl]
}

# CLOCK FANOUT
# The tree builder can leave a buffer above the Liberty fanout limit: the top's clk_fab root drove
# its 16 next-level buffers directly (top of commit 186a71c, clkbuf_0_fabric_clock at 16 against
# 8). Where RAST_CLOCK_MAX_FANOUT is set, the loads of such a clock net are split, in order along
# their wider spread, into groups of at most that many, each behind a buffer of the net's driver's
# kind at the group's centroid.
if {[info exists ::env(RAST_CLOCK_MAX_FANOUT)]} {
  set limit $::env(RAST_CLOCK_MAX_FANOUT)
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
    if {[llength $loads] > $limit} {
      lappend over [list [$net getName] [[$inst getMaster] getName] $loads]
    }
  }
  foreach entry $over {
    lassign $entry net_name master loads
    set points {}
    foreach pin $loads {
      lassign [rast_pin_location $pin] x y
      lappend points [list $pin $x $y]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set points [lsort -real -index $index $points]
    set groups [expr {int(ceil([llength $points] / double($limit)))}]
    set size [expr {int(ceil([llength $points] / double($groups)))}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $points [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {[llength $group] == 0} continue
      set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $master -net $net_name -load_pins [lmap p $group {lindex $p 0}] \
        -location [list $cx $cy] -buffer_name clkfanout -net_name ${net_name}_fanout
    }
    puts "post_cts: $net_name split from [llength $loads] loads into $groups groups"
  }
}

# CONSTRAINTS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RAST_FLOW_SDC)
estimate_parasitics -placement

# A level's own clock adjustments on the built tree (the top's port registers).
if {[info exists ::env(RAST_POST_CTS_LEVEL_TCL)]} {
  source $::env(RAST_POST_CTS_LEVEL_TCL)
}

# TIMING REPAIR
repair_timing_helper

# HOLD MARGIN AT THE MACROS
# Macro inputs are repaired again to a hold margin of their own. For that pass every other
# hold endpoint (registers, clock gates, output ports) is taken out by a hold false path,
# which is removed again before the database and the SDC are written.
if {[info exists ::env(RAST_MACRO_HOLD_MARGIN)]} {
  set cells [get_cells -filter "is_memory == 0" [all_registers -cells]]
  lappend cells {*}[get_cells -filter "is_clock_gate == 1" *]
  set others [concat [get_pins -of_objects $cells -filter "direction == input"] [all_outputs]]
  set_false_path -hold -to $others
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(RAST_MACRO_HOLD_MARGIN) -verbose
  unset_path_exceptions -hold -to $others
}

# HOLD MARGIN FROM GATED TO FREE REGISTERS
# The placement estimate puts the gated branches 0.3 to 0.6 ns later than the routed clock
# tree does, while the free branch comes out as estimated, so paths from a gated register
# to a free one lose that much hold slack after routing. They are repaired to a margin of
# their own, again with hold false paths that are removed before anything is written.
if {[info exists ::env(RAST_GATED_HOLD_MARGIN)]} {
  set gated {}
  set free {}
  foreach cell [get_cells -filter "is_memory == 0" [all_registers -cells]] {
    set net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
    set source free
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set master [[$driver getInst] getMaster]
      if {[$master getName] eq $::env(RAST_CLOCK_GATE_CELL)} {
        set source gated
        break
      }
      set net NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    lappend $source $cell
  }
  puts "post_cts: [llength $gated] gated and [llength $free] free registers"
  set others [get_cells -filter "is_clock_gate == 1" *]
  lappend others {*}$gated {*}[get_cells -filter "is_memory == 1" *]
  set ends [concat [get_pins -of_objects $others -filter "direction == input"] [all_outputs]]
  set starts [concat $free [all_inputs]]
  set_false_path -hold -to $ends
  set_false_path -hold -from $starts
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(RAST_GATED_HOLD_MARGIN) -verbose
  unset_path_exceptions -hold -to $ends
  unset_path_exceptions -hold -from $starts
}

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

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

# CONSTRAINTS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RAST_FLOW_SDC)
estimate_parasitics -placement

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

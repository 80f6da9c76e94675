# LEAF REACH
# The tree builder put a few sinks on leaf buffers far away: u_perf_counters.counted, beside the
# FIFO at y 1,459 um, hung on a leaf buffer at y 314 with three registers there, over 1,326 um of
# wire (245 ps of clock slew at the slow corner), and a FIFO read register 420 um from its leaf
# (development build of the top of commit 186a71c). A register further than RAST_CLOCK_LEAF_REACH
# from its leaf buffer moves to the nearest leaf buffer of the same tree and depth that lies
# within that reach and has room under the fanout limit; with no such buffer it stays. (Moved
# to the nearest one however far, display registers went to leaves 450 to 900 um away.)
# Sourced by global_route.tcl before anything is estimated: done in the clock tree's own hook,
# the edits left the estimator inconsistent (EST-0104) at the next estimate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(RAST_CLOCK_LEAF_REACH) * $dbu}]
set limit $::env(RAST_CLOCK_MAX_FANOUT)
# Leaf buffers by tree (the name after the level) and depth (the level): the tree builder names
# them clkbuf_LEVEL_INDEX__f_TREE, and those of its sink clusters clkbuf_LEVEL_INDEX_N_TREE.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_(\d+)_\d+_(?:_f|\d+)_(.*)$} [$inst getName] -> level tree]} continue
  dict lappend leaves [list $tree $level] $inst
}
# Each leaf buffer that drives a net, with the other buffers of its tree and depth.
proc rast_leaf_buffers {leaves} {
  set out {}
  dict for {key buffers} $leaves {
    foreach inst $buffers {
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL"} {
        lappend out [list $inst $net $buffers]
      }
    }
  }
  return $out
}
set moved 0
foreach leaf [rast_leaf_buffers $leaves] {
  lassign $leaf inst net buffers
  lassign [$inst getLocation] bx by
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst || ![[$sink getMaster] isSequential]} continue
    lassign [$sink getLocation] sx sy
    if {abs($sx - $bx) + abs($sy - $by) <= $reach} continue
    set best NULL
    set best_distance 0
    foreach other $buffers {
      if {$other eq $inst} continue
      set other_net [[$other findITerm X] getNet]
      if {$other_net eq "NULL" || [llength [$other_net getITerms]] - 1 >= $limit} continue
      lassign [$other getLocation] ox oy
      set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
      if {$distance <= $reach && ($best eq "NULL" || $distance < $best_distance)} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} continue
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    incr moved
    puts "clock_leaves: [$sink getName] moved from [$inst getName] to [$best getName],\
      [format %.0f [expr {$best_distance / $dbu}]] um away"
  }
}
puts "clock_leaves: $moved registers moved to a nearer leaf buffer"

# LEAF BUFFERS AT THEIR REGISTERS
# Where no leaf within reach had room, the registers stay, and the tree builder's own placement of
# the leaf can be far from all of them: the decay sequencer's gated tree, whose registers lie in
# an L round the FIFO's south and east sides, got its four leaf buffers beside the gate's root at
# y 994 to 1,021 um, and six of its registers hung 250 to 340 um from theirs (184 ps of clock slew
# at the typical corner against 150, u_decay_sequencer.sweep_start; top of commit fab182f). A leaf
# buffer whose registers still lie beyond the reach moves to the centre of their bounding box,
# where that shortens its longest wire.
# A leaf's registers can also lie far apart: u_perf_counters.counted, beside the FIFO, shared a
# leaf with registers 1,300 um south of it, and at its centre still hung 641 um from it; the
# update's ECO then read 218 ps of clock slew on it at the typical corner (ECO of the top of
# commit fab182f). Registers still further than twice the reach from their leaf get a buffer of
# the leaf's kind at their centroid, which the leaf drives; the registers within the reach of the
# furthest one share it, and so on until none is left. The moved and new buffers are legalized.
proc rast_split_leaf {inst net reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] bx by
  set far {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst || ![[$sink getMaster] isSequential]} continue
    lassign [$sink getLocation] sx sy
    set distance [expr {abs($sx - $bx) + abs($sy - $by)}]
    if {$distance > 2 * $reach} {
      lappend far [list $distance $sx $sy "[$sink getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set count 0
  set far [lsort -real -decreasing -index 0 $far]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] distance fx fy
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry - sx sy
      if {abs($sx - $fx) + abs($sy - $fy) <= $reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach entry $group {
      lassign $entry - x y name
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins $name]
    }
    set n [llength $group]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -net [$net getName] -load_pins $pins \
      -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] \
      -buffer_name clock_leaf_split -net_name clock_leaf_split_net
    incr count
    puts "clock_leaves: [$inst getName] drives $n registers [format %.0f [expr {$distance / $dbu}]] um away\
      through a buffer beside them"
  }
  return $count
}
set relocated 0
set split 0
foreach leaf [rast_leaf_buffers $leaves] {
  lassign $leaf inst net
  lassign [$inst getLocation] bx by
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst || ![[$sink getMaster] isSequential]} continue
    lassign [$sink getLocation] sx sy
    lappend xs $sx
    lappend ys $sy
  }
  if {[llength $xs] == 0} continue
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set before 0
  set after 0
  foreach sx $xs sy $ys {
    set before [expr {max($before, abs($sx - $bx) + abs($sy - $by))}]
    set after [expr {max($after, abs($sx - $cx) + abs($sy - $cy))}]
  }
  if {$before > $reach && $after < $before} {
    $inst setLocation $cx $cy
    incr relocated
    puts "clock_leaves: [$inst getName] moved to its registers, longest reach\
      [format %.0f [expr {$before / $dbu}]] um before, [format %.0f [expr {$after / $dbu}]] um after"
  }
  incr split [rast_split_leaf $inst $net $reach]
}
if {$relocated + $split > 0} {
  detailed_placement
}
puts "clock_leaves: $relocated leaf buffers moved to their registers, $split buffers for far registers"

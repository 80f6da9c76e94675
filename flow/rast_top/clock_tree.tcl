source [file dirname [info script]]/geometry.tcl

set layout [rast_layout]
set strip [dict get $layout strip]
set centre_x [expr {$strip + [dict get $layout width] + $::rast_channel_x / 2}]
set centre_y [expr {[dict get $layout height] + $::rast_channel_y / 2}]
set die_height [dict get $layout die_height]
set buffer $::env(RAST_CLOCK_BUFFER)
set spacing $::env(RAST_CLOCK_SPACING)

# insert_buffer appends a number to the names it is given, so the new net is found from the buffer.
proc rast_insert {args} {
  set buffer [insert_buffer {*}$args]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  return [[[$inst findITerm X] getNet] getName]
}

proc rast_clock_loads {net_name} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    lappend loads $pin
  }
  return $loads
}

proc rast_pin_xy {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [lmap value [$inst getLocation] {rast_microns $value}]
}

# Buffers a net in steps along a line, each step taking every load.
proc rast_clock_run {net_name prefix from to spacing buffer} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $spacing)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set net_name [rast_insert -buffer_cell $buffer -net $net_name -location [list $x $y] \
      -buffer_name clocktree_${prefix}_$step -net_name ${prefix}_$step]
  }
  return $net_name
}

# Inserts delay on a branch that must wait for the partitions' own trees, then the tap's buffer.
proc rast_clock_tap {net_name prefix cells location buffer} {
  set step 0
  foreach cell [concat $cells $buffer] {
    incr step
    set net_name [rast_insert -buffer_cell $cell -net $net_name -location $location \
      -buffer_name clocktree_${prefix}_pad_$step -net_name ${prefix}_pad_$step]
    if {$step == 1} {
      # insert_buffer may leave a net's name on either side of the buffer, so the cell is kept.
      set ::rast_first_pad($prefix) [[[[ord::get_db_block] findNet $net_name] getFirstOutput] getInst]
    }
  }
  return $net_name
}

# The net that feeds a net's driver.
proc rast_clock_feed {net_name} {
  set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
  return [[[[$driver getInst] findITerm A] getNet] getName]
}

# PORT REGISTERS AT THE EAST EDGE
# The display port's registers sat anywhere along the horizontal channel, wherever the readout
# merge at the crossing and the pins at the east edge pulled them (x 2,199 to 4,307 um, three of
# them west of the crossing), and so took their clock from any point of either arm's tree: their
# arrivals spread by 1.9 ns (top of commit 186a71c, port skew 1.629 ns against 0.5). The port
# registers of the east edge are those with a path of at most RAST_PORT_REGISTER_LEVELS cells to
# or from one of its ports (49 registers: the display data, address, request, valid and ready).
# Each one east of the crossing and further than RAST_PORT_REGISTER_REACH from the edge is moved to
# that reach, at its port's height, 0.42 um above the one moved before it, so that the port
# registers share the far segments of the east arm's clock spine (below); the others stay where
# placement put them. Packed into the channel's last 250 um, all 48 registers and their wires put
# 1,749 units of global-route overflow at the east edge; the four west of the crossing, moved
# east, took the partitions' read address through the crossing and its overflow went from 73 to
# 179 (development builds of the top of commit 186a71c). Those keep their place, and the tree's
# hook delays their clock (port_clock.tcl). The long wire of a moved register runs ahead of it,
# where the repair after global routing buffers it.
if {[info exists ::env(RAST_PORT_REGISTER_REACH)]} {
  source [file join [file dirname [info script]] port_registers.tcl]
  set port_block [ord::get_db_block]
  set port_dbu [$port_block getDbUnitsPerMicron]
  set east_edge [[$port_block getDieArea] xMax]
  set port_registers [rast_east_port_registers]
  set reach [expr {round($::env(RAST_PORT_REGISTER_REACH) * $port_dbu)}]
  set row [expr {round(0.42 * $port_dbu)}]
  set moved {}
  set centre_dbu [expr {round($centre_x * $port_dbu)}]
  dict for {name entry} $port_registers {
    lassign $entry inst port_y
    lassign [$inst getLocation] x y
    if {$x > $centre_dbu && $east_edge - $x > $reach} {
      $inst setLocation [expr {$east_edge - $reach}] [expr {$port_y + [llength $moved] * $row}]
      lappend moved $name
    }
  }
  # Placed on one spot, registers are merged into one sink by the tree builder, which left three of
  # them unclocked (development build of the top of commit 186a71c); they are legalized first.
  if {[llength $moved] > 0} {
    detailed_placement
  }
  puts "clock_tree: [dict size $port_registers] east-edge port registers, [llength $moved] moved to within\
    $::env(RAST_PORT_REGISTER_REACH) um of the edge: $moved"
}

# ROOT AND TRUNK
# The port sits at the north end of the vertical channel, which carries the trunk to the array centre.
set root_y [expr {$die_height - 10.0}]
set root [rast_insert -buffer_cell $buffer -net clk_core -location [list $centre_x $root_y] \
  -buffer_name clocktree_core_root -net_name clk_core_root]
set trunk [rast_clock_run $root clk_core_trunk [list $centre_x $root_y] \
  [list $centre_x $centre_y] $spacing $buffer]

# PARTITIONS
# One buffer at the centre feeds the four partition clock pins, which lie within 400 um of it.
set partition_pins [get_pins u_partition_*/clk_core]
if {[llength $partition_pins] != 4} {
  error "clock_tree.tcl: expected four partition clock pins, found [llength $partition_pins]"
}
set partition_net [rast_insert -buffer_cell $buffer -net $trunk -load_pins $partition_pins \
  -location [list $centre_x $centre_y] -buffer_name clocktree_core_partitions -net_name clk_core_partitions]

# CLOCK GATES
# Each gate is moved to the tap of the region that holds most of its registers and is fed there by a buffer of its own, so the gated tree starts as early as the free one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The channels meet at the crossing, and a register in a channel belongs to the arm that holds it:
# west or east along the horizontal channel, north or south along the vertical one. A tree net
# with loads in two arms would take tracks through the crossing, which every arm's wires share.
set ::rast_clock_strip $strip
set ::rast_clock_centre [list $centre_x $centre_y]
set ::rast_clock_half_y [expr {$::rast_channel_y / 2 + 1.0}]
set arms {west east north south}
proc rast_clock_region {x y} {
  if {$x < $::rast_clock_strip} {
    return strip
  }
  lassign $::rast_clock_centre cx cy
  if {abs($y - $cy) <= $::rast_clock_half_y} {
    return [expr {$x < $cx ? "west" : "east"}]
  }
  return [expr {$y > $cy ? "north" : "south"}]
}

# Gates on clk_vid and clk_fab stay where placement put them, and only their gated nets go to the tree builder.
set gates {}
set other_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(RAST_CLOCK_GATE_CELL)} {
    continue
  }
  if {[[[$inst findITerm CLK] getNet] getName] ne $trunk} {
    lappend other_gates $inst
    continue
  }
  set counts [dict create strip 0 west 0 east 0 north 0 south 0]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict incr counts [rast_clock_region {*}[lmap value [[$iterm getInst] getLocation] {rast_microns $value}]]
    }
  }
  set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  lappend gates [list $inst $region]
  puts "clock_tree: gate [$inst getName] to the $region tap, registers $counts"
}

# STRIP AND CHANNEL BRANCHES
# The top's own registers are split by region. The strip's branch runs west along the horizontal channel to the strip's edge. The channel's registers get one branch for each arm, tapped at the arm's end beside the crossing, so that no leaf net takes tracks through it.
set loads [dict create strip {} west {} east {} north {} south {}]
foreach pin [rast_clock_loads $trunk] {
  if {[string match clocktree_core_partitions* [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  dict lappend loads [rast_clock_region {*}[rast_pin_xy $pin]] $pin
}
puts "clock_tree: [llength [dict get $loads strip]] strip loads; channel loads by arm: [join [lmap arm $arms \
  {format "%s %d" $arm [llength [dict get $loads $arm]]}] {, }]"

set strip_net [rast_insert -buffer_cell $buffer -net $trunk -load_pins [dict get $loads strip] \
  -location [list [expr {$centre_x - $spacing}] $centre_y] -buffer_name clocktree_core_strip_0 -net_name clk_core_strip_0]
set strip_tap [list [expr {$strip - 20.0}] $centre_y]
set strip_net [rast_clock_run $strip_net clk_core_strip [list [expr {$centre_x - $spacing}] $centre_y] \
  $strip_tap $spacing $buffer]
set strip_net [rast_clock_tap $strip_net clk_core_strip $::env(RAST_CLOCK_PAD_STRIP) $strip_tap $buffer]

# An arm's delay cells are RAST_CLOCK_PAD_<ARM> where that is set, else RAST_CLOCK_PAD_CHANNEL.
# The east arm holds the display port's registers, which sign-off holds within 0.5 ns of the
# clock's mean arrival at all the top's registers (2.929 ns at the slow corner, where the strip's
# registers weigh most); behind the channel chain's delay cell they came at 3.16 to 3.62 ns, and the
# readout gate at the east tap, fed behind that cell, put the display data at 3.37 to 3.62 (top of
# commit fab182f, 28 of 52 port registers over). On that top the paths into the east arm's and the
# readout gate's registers from elsewhere had 3.66 ns of setup slack at the slow corner, and those
# out of them 0.395 ns of hold, so the east arm waits for the partitions without the delay cell,
# and the hold repair after the tree takes up what that moves.
proc rast_clock_pads {region} {
  set name RAST_CLOCK_PAD_[string toupper $region]
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $::env(RAST_CLOCK_PAD_CHANNEL)
}

# An arm with no registers gets no branch.
foreach {region dx dy} {west -1 0 east 1 0 north 0 1 south 0 -1} {
  set ${region}_tap [list [expr {$centre_x + $dx * $::env(RAST_CLOCK_CHANNEL_TAP)}] \
    [expr {$centre_y + $dy * $::env(RAST_CLOCK_CHANNEL_TAP)}]]
  if {[llength [dict get $loads $region]] == 0} {
    set ${region}_net ""
    continue
  }
  set ${region}_net [rast_insert -buffer_cell $buffer -net $trunk -load_pins [dict get $loads $region] \
    -location [set ${region}_tap] -buffer_name clocktree_core_$region -net_name clk_core_$region]
  set ${region}_net [rast_clock_tap [set ${region}_net] clk_core_$region [rast_clock_pads $region] \
    [set ${region}_tap] $buffer]
}

# GATE FEEDS
# A strip gate takes the clock from ahead of the strip's tap buffer, through a buffer of the same
# kind. A channel gate takes it from behind the first of its arm's delay cells: its feed buffer,
# the gate and the buffer behind it stand in for the remaining cells of the arm's chain, so that
# the gated registers are clocked with the free ones. Fed from ahead of the chain's last buffer, the
# readout's display registers took their clock 1.6 ns after the free port registers of the same
# edge (top of commit 186a71c, port skew 1.629 ns against 0.5).
# A channel gate and its feed sit 15 um beyond its arm's tap, away from the crossing: at the tap
# itself the rows are full of the tap's own buffers, and the legalizer moved the readout gate
# about 900 um along the channel (build of commit 52191c3, x 3,279 um).
array set arm_direction {west {-1 0} east {1 0} north {0 1} south {0 -1}}
foreach gate $gates {
  lassign $gate inst region
  set channel_pads [expr {$region eq "strip" ? 0 : [llength [rast_clock_pads $region]]}]
  set tap [set ${region}_tap]
  if {$region ne "strip"} {
    lassign $arm_direction($region) dx dy
    set tap [list [expr {[lindex $tap 0] + $dx * 15.0}] [expr {[lindex $tap 1] + $dy * 15.0}]]
  }
  $inst setLocation [expr {round([lindex $tap 0] * $dbu)}] [expr {round([lindex $tap 1] * $dbu)}]
  if {[set ${region}_net] eq ""} {
    set feed [$block findNet $trunk]
  } elseif {$region eq "strip" || $channel_pads == 0} {
    set feed [$block findNet [rast_clock_feed [set ${region}_net]]]
  } else {
    # The chain runs tap buffer, pad_1 ... pad_N, last buffer: the feed is pad_1's output.
    if {![info exists ::rast_first_pad(clk_core_$region)]} {
      error "clock_tree.tcl: no first delay cell on the $region arm"
    }
    set feed [[$::rast_first_pad(clk_core_$region) findITerm X] getNet]
  }
  set clock_iterm [$inst findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect $feed
  rast_insert -buffer_cell $buffer -net [$feed getName] -load_pins [get_pins [$inst getName]/CLK] -location $tap \
    -buffer_name clocktree_gate_feed -net_name clk_core_gate_feed
  # A channel gate's own output drives one buffer beside it: the slgcp_1 on the readout's four arm
  # buffers (170 fF) took 0.9 ns with 1.07 ns of slew at the slow corner (top of commit 186a71c).
  # A strip gate drives its tree's root as before: at the strip's tap, beside the FIFO, the
  # legalizer put such a buffer 200 to 900 um away, and the crossing gate then drove 344 fF
  # (1.56 ns, a hold miss of 0.448 ns behind it; development build of the top of commit 186a71c).
  set gated_name [[[$inst findITerm GCLK] getNet] getName]
  set loads [rast_clock_loads $gated_name]
  if {[llength $loads] == 0} {
    error "clock_tree.tcl: gate [$inst getName] drives nothing"
  }
  if {$region eq "strip"} {
    set gate_out([$inst getName]) $gated_name
  } else {
    set gate_out([$inst getName]) [rast_insert -buffer_cell $buffer -net $gated_name -load_pins $loads \
      -location $tap -buffer_name clocktree_gate_out -net_name [string map {. _} $gated_name]_out]
  }
}

# GATED ARMS
# A channel gate's registers lie in several arms (the readout's in all four). Each arm's share
# gets a buffer at that arm's tap, and the tree builder builds below it, so that the gated tree
# too crosses the crossing only once per arm.
set gate_nets {}
set gated_arm_nets {}
foreach gate $gates {
  lassign $gate inst region
  set gated $gate_out([$inst getName])
  if {$region eq "strip"} {
    lappend gate_nets $gated
    continue
  }
  set arm_loads [dict create]
  foreach pin [rast_clock_loads $gated] {
    # The strip opens into the west arm.
    set arm [rast_clock_region {*}[rast_pin_xy $pin]]
    dict lappend arm_loads [expr {$arm eq "strip" ? "west" : $arm}] $pin
  }
  foreach arm [dict keys $arm_loads] {
    set arm_net [rast_insert -buffer_cell $buffer -net $gated -load_pins [dict get $arm_loads $arm] \
      -location [set ${arm}_tap] -buffer_name clocktree_gate_$arm -net_name [string map {. _} $gated]_$arm]
    lappend gate_nets $arm_net
    lappend gated_arm_nets [list $arm_net $arm]
    puts "clock_tree: [$inst getName] drives [llength [dict get $arm_loads $arm]] loads in the $arm arm"
  }
}

# REPAIR BUFFERS ON TREE NETS
# The resizer's placement repair buffered some gated clocks where a long wire or a fanout above 8
# broke a limit (the video gate's net to the FIFO's read clock pin, the decay sequencer's gate), and
# the tree builder then skips a net that already has a buffer (CTS-0105): the video gate's 181
# registers were left on one unbuffered net, 1,074 fF and 6.7 ns of slew (top of commit 26fcf77).
# Those buffers are taken out, so that every net the tree builder is given gets a tree.
set tree_roots [concat [lsearch -all -inline -not -exact [list $strip_net $west_net $east_net $north_net $south_net] ""] \
  $gate_nets [lmap inst $other_gates {[[$inst findITerm GCLK] getNet] getName}] clk_vid clk_fab]
# A chain of them comes out a buffer at a time, from the tree net down.
while {1} {
  set repair_buffers {}
  foreach net_name $tree_roots {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "clock_tree.tcl: no net $net_name"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match place* [$inst getName]] \
          && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend repair_buffers [$inst getName]
      }
    }
  }
  if {[llength $repair_buffers] == 0} {
    break
  }
  remove_buffers {*}$repair_buffers
  puts "clock_tree: removed the repair buffers $repair_buffers from the tree nets"
}

# ARM SPINES
# The tree builder spans an arm's registers from one root at their centroid, which left leaf nets
# along the whole arm: the busy flag at x 891 um hung 1,400 um from its leaf buffer (450 ps of
# slew at the slow corner, 378 at the typical against 150), and the readout's east registers beside
# the crossing took their clock back from a root at the east edge, 1,900 um away (top of commit
# 186a71c). An arm net whose loads lie further than RAST_CLOCK_SEGMENT from its tap is cut into
# segments of that length along the arm: each segment's loads get a buffer at their centroid, and
# a spine of buffers along the arm, one at the start of each segment, feeds them. The tree builder
# builds below each segment's buffer.
set ::rast_arm_direction [array get arm_direction]
proc rast_clock_segment {net_name arm tap seg buffer} {
  array set direction $::rast_arm_direction
  lassign $direction($arm) dx dy
  lassign $tap tx ty
  set bins [dict create]
  foreach pin [rast_clock_loads $net_name] {
    lassign [rast_pin_xy $pin] x y
    set distance [expr {($x - $tx) * $dx + ($y - $ty) * $dy}]
    dict lappend bins [expr {max(0, int(floor($distance / $seg)))}] $pin
  }
  # One bin at the tap needs no spine. A single bin further out does: the core busy flag
  # u_decay_sequencer.busy_centre[1], alone on the west arm at x 950 um, hung 1,419 um from the
  # tap with 480 ps of clock slew at the typical corner against 150 (frozen top of commit 97c1f3d).
  if {[dict size $bins] == 0 || ([dict size $bins] == 1 && [dict exists $bins 0])} {
    return [list $net_name]
  }
  set prefix [string map {. _} $net_name]
  set leaf_nets {}
  set bin_inputs {}
  foreach k [lsort -integer [dict keys $bins]] {
    set pins [dict get $bins $k]
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      lassign [rast_pin_xy $pin] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $pins]
    set leaf [rast_insert -buffer_cell $buffer -net $net_name -load_pins $pins \
      -location [list [expr {$sx / $count}] [expr {$sy / $count}]] \
      -buffer_name clocktree_${prefix}_seg$k -net_name ${prefix}_seg$k]
    lappend leaf_nets $leaf
    set driver [[[ord::get_db_block] findNet $leaf] getFirstOutput]
    lappend bin_inputs $k [get_pins [[$driver getInst] getName]/A]
  }
  set spine $net_name
  set last [lindex [lsort -integer [dict keys $bins]] end]
  for {set k 1} {$k <= $last} {incr k} {
    set pins {}
    foreach {j pin} $bin_inputs {
      if {$j >= $k} {
        lappend pins $pin
      }
    }
    set spine [rast_insert -buffer_cell $buffer -net $spine -load_pins $pins \
      -location [list [expr {$tx + $dx * $k * $seg}] [expr {$ty + $dy * $k * $seg}]] \
      -buffer_name clocktree_${prefix}_spine$k -net_name ${prefix}_spine$k]
  }
  puts "clock_tree: $net_name cut into [llength $leaf_nets] segments along the $arm arm, spine of $last buffers"
  return $leaf_nets
}

set segment $::env(RAST_CLOCK_SEGMENT)
set arm_nets {}
foreach region {west east north south} {
  if {[set ${region}_net] ne ""} {
    lappend arm_nets [list [set ${region}_net] $region]
  }
}
lappend arm_nets {*}$gated_arm_nets
set segmented {}
foreach pair $arm_nets {
  lassign $pair net_name arm
  dict set segmented $net_name [rast_clock_segment $net_name $arm [set ${arm}_tap] $segment $buffer]
}
proc rast_segmented {segmented nets} {
  set out {}
  foreach net_name $nets {
    if {[dict exists $segmented $net_name]} {
      lappend out {*}[dict get $segmented $net_name]
    } else {
      lappend out $net_name
    }
  }
  return $out
}
set gate_nets [rast_segmented $segmented $gate_nets]
foreach region {west east north south} {
  if {[set ${region}_net] ne ""} {
    set ${region}_net [rast_segmented $segmented [list [set ${region}_net]]]
  }
}

# GATES ON CLK_VID AND CLK_FAB
# Each drives one buffer of the tree's kind beside it, which takes every load of the gated net and
# is the root that the tree builder is given. Left to the tree builder, the video gate, an
# sg13g2_slgcp_1, drove its register tree's root beside it and the FIFO's root 600 um away:
# 188 fF of routed wire and pins, 1.18 ns of slew and 0.956 ns of delay at the slow corner in
# sign-off. Its registers were then clocked 0.56 ns after the free branch's, and four
# free-to-gated paths missed hold by up to 0.016 ns at the slow corner (development build dev6,
# on whose global-route database an estimate read 69 fF on that net and 0.74 ns of hold slack).
set other_gate_nets {}
foreach inst $other_gates {
  set gated_name [[[$inst findITerm GCLK] getNet] getName]
  set loads [rast_clock_loads $gated_name]
  if {[llength $loads] == 0} {
    error "clock_tree.tcl: gate [$inst getName] drives nothing"
  }
  set location [lmap value [$inst getLocation] {rast_microns $value}]
  lappend other_gate_nets [rast_insert -buffer_cell $buffer -net $gated_name -load_pins $loads \
    -location $location -buffer_name clocktree_gate_out -net_name [string map {. _} $gated_name]_out]
  puts "clock_tree: gate [$inst getName] drives [llength $loads] loads through a buffer beside it"
}

# TREE BUILDER
# It is given the three tap nets, the gated nets and the other clocks, so the trunk stays as built here. Buffers that insert_buffer makes are marked as the resizer's, which the tree builder would leave alone.
foreach inst [$block getInsts] {
  if {[string match clocktree_* [$inst getName]]} {
    $inst setSourceType NETLIST
  }
}
set tree_nets [lsearch -all -inline -not -exact [concat [list $strip_net] $west_net $east_net $north_net $south_net] ""]
lappend tree_nets {*}$gate_nets
lappend tree_nets {*}$other_gate_nets
lappend tree_nets clk_vid clk_fab
puts "clock_tree: tree nets $tree_nets"
set ::env(CTS_ARGS) [concat $::env(RAST_CTS_ARGS) [list -clk_nets $tree_nets]]

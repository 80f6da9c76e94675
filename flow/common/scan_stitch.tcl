# SCAN CHAINS
# One chain set per clock domain, so no chain crosses a domain. RAST_SCAN_CHAIN_MAP gives the
# chain numbers of each clock port, for example {clk_core {8 9} clk_vid {10} clk_fab {11}} at
# the top. Flops are chained by location once global placement has spread them, by default as a
# serpentine over 40 um bands.
set block [ord::get_db_block]
set ::rast_scan_units [$block getDbUnitsPerMicron]
set ::rast_scan_band [expr {round(40.0 * $::rast_scan_units)}]
set chains $::env(RAST_SCAN_CHAIN_MAP)

# ORDER
# A level whose blocks leave routing only in channels gives its own key in RAST_SCAN_ORDER.
proc rast_scan_key {x y} {
  set row [expr {$y / $::rast_scan_band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}
if {[info exists ::env(RAST_SCAN_ORDER)] && $::env(RAST_SCAN_ORDER) ne ""} {
  source $::env(RAST_SCAN_ORDER)
}

source [file dirname [file normalize [info script]]]/clock_root.tcl

set members [dict create]
foreach inst [$block getInsts] {
  # Clock gates have a scan enable too, but no scan data input.
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set root [rast_clock_root [$inst findITerm CLK]]
  if {![dict exists $chains $root]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend members $root [concat [rast_scan_key $x $y] [list $inst]]
}

# BOUNDARY BUFFERS
# Every scan port is buffered like the functional ports, with the buffer set at its pin.
proc rast_scan_buffer {block name port input output} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set scan_en [$block findBTerm scan_en]
set enable [odb::dbNet_create $block scan_en_buffered]
rast_scan_buffer $block u_scan_en_buffer $scan_en [$scan_en getNet] $enable

# STITCH
# A chain never ends on a synchronizer's first stage, whose output would then leave the level without its second stage.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock numbers} $chains {
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $clock]]]
  set length [expr {([llength $flops] + [llength $numbers] - 1) / [llength $numbers]}]
  set part 0
  foreach chain $numbers {
    set order [lmap flop [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] {
      lindex $flop 2
    }]
    incr part
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [string match $::env(RAST_SCAN_NO_END) [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan_stitch.tcl: every flop of chain $chain is a synchronizer's first stage"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
    }
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    rast_scan_buffer $block "u_scan_in_buffer_$chain" $scan_in [$scan_in getNet] $previous
    foreach inst $order {
      [$inst findITerm SCE] connect $enable
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$output getNet]
      puts $report "$chain $clock [$inst getName]"
    }

    # The RTL ties the scan outputs low, so each port gets a net of its own and ties left without a load go.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $port_net
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        if {![string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
          error "scan_stitch.tcl: scan_out\[$chain\] had a load or driver other than a tie cell"
        }
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    rast_scan_buffer $block "u_scan_out_buffer_$chain" $scan_out $previous $port_net
    utl::info FLW 901 "Scan chain $chain on $clock: [llength $order] flops."
  }
}
close $report

# SCAN CHAINS
# Scan flops are chained by location once global placement has spread them: a serpentine
# over bands of rows, cut into RAST_SCAN_CHAINS chains of equal length. A chain never ends
# on a synchronizer's first stage (RAST_SCAN_NO_END), whose output would then leave the
# level without its second stage.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count $::env(RAST_SCAN_CHAINS)
set band [expr {round(40.0 * $units)}]

set flops {}
foreach inst [$block getInsts] {
  # Clock gates have a scan enable too, but no scan data input.
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
if {[llength $flops] < $chain_count} {
  error "scan_stitch.tcl: [llength $flops] scan flops for $chain_count chains"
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

# STITCH
set scan_en [$block findBTerm scan_en]
set enable [odb::dbNet_create $block scan_en_buffered]
rast_scan_buffer $block u_scan_en_buffer $scan_en [$scan_en getNet] $enable
set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lmap flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    lindex $flop 2
  }]
  for {set turn 0} {[string match $::env(RAST_SCAN_NO_END) [[lindex $members end] getName]]} {incr turn} {
    if {$turn >= [llength $members]} {
      error "scan_stitch.tcl: every flop of chain $chain matches $::env(RAST_SCAN_NO_END)"
    }
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  rast_scan_buffer $block "u_scan_in_buffer_$chain" $scan_in [$scan_in getNet] $previous
  foreach inst $members {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties the scan outputs low until the chains exist, so each port gets a net of its
  # own and ties left without a load go.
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
  utl::info FLW 900 "Scan chain $chain: [llength $members] flops."
}
close $report

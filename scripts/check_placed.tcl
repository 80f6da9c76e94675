# PLACED DATABASE CHECKS
# Fails on an unconstrained endpoint, an SDC object that matches nothing, an illegal or
# overlapping macro, or a supply net that does not reach every supply pin.

set errors 0

# INPUTS
foreach lib $::env(RAST_CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(RAST_CHECK_ODB)

# CONSTRAINTS
# Every get_* that matches nothing is counted, since OpenSTA only warns.
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command rast_checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [rast_checked_COMMAND {*}$args]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      puts "ERROR: COMMAND $args matches nothing"
      incr ::unmatched
    }
    return $result
  }]
}
foreach sdc $::env(RAST_CHECK_SDC) {
  read_sdc $sdc
}
incr errors $unmatched

# UNCONSTRAINED ENDPOINTS
# check_setup only prints its findings, so its report is read back.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
source [file join [file dirname [file normalize [info script]]] spare_endpoints.tcl]
lassign [rast_split_unconstrained $setup_report] total spare setup_report
if {$spare} {
  puts "$spare of $total unconstrained endpoints start only at spare flops, whose clock gate is shut with scan_en held at 0"
}
if {[string trim $setup_report] ne ""} {
  puts "ERROR: check_setup reports unconstrained or unclocked objects"
  incr errors
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "ERROR: macro [$inst getName] lies outside the die"
      incr errors
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "ERROR: macro [$inst getName] is off the manufacturing grid"
      incr errors
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "ERROR: macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
      incr errors
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "ERROR: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr errors
    }
  }
}
puts "macros checked: [llength $macros]"
if {[catch {check_placement -verbose} message]} {
  puts "ERROR: check_placement: $message"
  incr errors
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "ERROR: check_power_grid $net: $message"
    incr errors
  }
}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
      puts "ERROR: supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
      incr errors
    }
  }
}

if {$errors > 0} {
  puts "CHECK FAIL: $errors errors"
  exit 1
}
puts "CHECK PASS"

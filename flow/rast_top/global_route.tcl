# GLOBAL ROUTE WITH OVERFLOW LEFT TO THE DETAILED ROUTER
# The flow's own step passes no -allow_congestion to its incremental routes, which then stop on any overflow (GRT-0116) even where the first route was allowed some. This step is the flow's, with the same arguments given to every route.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] port_inputs.tcl]
source_step_tcl PRE GLOBAL_ROUTE

# METAL1 IN THE ESTIMATES
# The platform's layer RC gives Metal1 a capacitance of 1e-10 pF/um (its correlation fit came out
# negative), and the top routes Metal1 in its channels: 407 um of Metal1 on one net of the setup
# miss at sign-off (top of commit 186a71c), where the kit's extraction read 208 fF against the
# 99 fF of this step's estimate. Here Metal1 takes Metal2's capacitance per unit length.
set_layer_rc -layer Metal1 -capacitance $::env(RAST_METAL1_CAPACITANCE)

# TOPMETAL1 CLOSED OVER THE PARTITIONS
# The partitions' straps run north-south on TopMetal1. Left open, the detailed router took TopMetal1 over a partition for wires that global routing had left there in overflow, and crossed the straps with them.
set block [ord::get_db_block]
set top_metal [[[ord::get_db] getTech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rast_partition"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# CROSSING REPEATERS
# Nets that global routing draws through a partition's corner at the crossing get a repeater at
# the crossing's centre (crossing_repeaters.tcl), here and again after the timing repair's routes.
source [file join [file dirname [info script]] crossing_repeaters.tcl]
rast_crossing_repeaters $::env(RESULTS_DIR)/crossing_1.guide $::env(REPORTS_DIR)/crossing_cuts_1.txt \
  $::env(REPORTS_DIR)/congestion_crossing_1.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
report_metrics 5 "global route pre repair design"

# REPAIR ON ROUTED PARASITICS
# The test controls are free in the flow's constraints for the trees' slew and load and for hold
# repair on the shift paths. Both are static in every mode that sign-off times, which holds them
# by case analysis, so a path from them has no setup to meet; here their setup is left out.
# test_mode reaches the clock gates' enables through the core reset's bypass, about 6,000 um of
# wire from the strip's north edge to the crossing and back, and the repair spent its iterations
# on it. The clock tree's repair keeps them, so that the stages before this one stay as they were.
set_false_path -setup -from [get_ports {scan_en test_mode}]
# The kit's platform restricts sizing to cells of the same footprint, which leaves a weak driver
# on a long wire as it is: the top's clock gate enables, driven by a 1x NAND over 500 to 800 um,
# stood at -1.74 ns through 670 iterations of repair (top of commit 41b9334). Here, before
# detailed routing, any size may take its place; the legalizer makes room.
set ::env(MATCH_CELL_FOOTPRINT) 0
# Sign-off reads 1.12 times the flow's parasitics at the slow corner and derates cells by 5%. On the
# strip clock gates' enables, long wires after the routed repair, that took +0.044 ns at this step to
# -0.325 ns at sign-off (top of commit 26fcf77), so this repair keeps 0.4 ns of setup margin.
set ::env(SETUP_SLACK_MARGIN) 0.4
# Long wires are cut by buffers. The setup miss at sign-off ran through a flip-flop, an inv_1 and a
# nor3_1 each on 700 to 1,400 um of wire between the crossing and the strip (top of commit
# 186a71c); on such wires a 1x driver's delay at the slow corner follows the wire's capacitance,
# which the estimate here put at half of what the kit's extraction read after routing, so the
# repair saw the path meet. At RAST_MAX_WIRE_LENGTH, about 100 fF of wire, a 1x driver takes
# under 1 ns at the slow corner, and an estimate off by half costs tenths of a nanosecond.
log_cmd repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) \
  -max_wire_length $::env(RAST_MAX_WIRE_LENGTH)
source [file join [file dirname [info script]] macro_outputs.tcl]
source [file join [file dirname [info script]] weak_drivers.tcl]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
if {[rast_crossing_repeaters $::env(RESULTS_DIR)/crossing_2.guide $::env(REPORTS_DIR)/crossing_cuts_2.txt \
      $::env(REPORTS_DIR)/congestion_crossing_2.rpt] > 0} {
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_crossing_repair.rpt
  check_placement -verbose
}

# ANTENNA REPAIR
# The partition's abstract gives its pins' gate and diffusion areas, so the check sees the gates
# behind the partition inputs. It does not read the partition's own metal on those nets, which
# the ratio margin leaves room for. Without -allow_congestion the repair's own reroute stops on
# the overflow left to the detailed router (GRT-0232).
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin $::env(RAST_ANTENNA_RATIO_MARGIN) \
  -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
# The cuts left for the detailed router, reported and not repaired.
set cuts [rast_partition_cuts $::env(RESULTS_DIR)/route.guide]
set stream [open $::env(REPORTS_DIR)/crossing_cuts_final.txt w]
dict for {name cut} $cuts {
  puts $stream "$name $cut"
}
close $stream
puts "crossing_repeaters: [dict size $cuts] nets cut through a partition in the final guides"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# PARTITION SHORTS AFTER THE ROUTE
# A stage of its own on the routed top (5_route.odb, after the flow's cleanup rounds and fill):
# nets whose last violations are shorts with a partition are routed again on guides that keep
# them in the channels (partition_shorts.tcl), and the database is written back for the finish.
# The stage writes 5_4_partition_shorts.txt with the violations before and after; the finish
# and sign-off judge the result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] partition_shorts.tcl]
source [file join [file dirname [info script]] .. common route_violations.tcl]

set report $::env(REPORTS_DIR)/5_route_drc.rpt
lassign [rast_route_violations $report] before before_nets
set nets [rast_partition_shorts $report]
set after $before
set after_nets $before_nets
if {$nets > 0} {
  set output $::env(REPORTS_DIR)/5_4_partition_shorts_drc.rpt
  detailed_route -output_drc $output -or_seed $::env(OR_SEED) -verbose 1
  lassign [rast_route_violations $output] after after_nets
}
set summary [open $::env(REPORTS_DIR)/5_4_partition_shorts.txt w]
puts $summary "violations after the flow's route: $before ($before_nets)"
puts $summary "nets shorted with a partition and routed again: $nets"
puts $summary "violations after this stage: $after ($after_nets)"
close $summary
puts "route_partition_shorts: $before violations before, $nets nets routed again, $after after"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

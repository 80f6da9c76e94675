# GLOBAL ROUTE WITH OVERFLOW LEFT TO THE DETAILED ROUTER
# The flow's own step ends with incremental routes after repair and power recovery, and an incremental route stops on any overflow (GRT-0116) even where the first route was allowed some. This step routes once and writes the same results, so the flow's detailed routing follows. Timing rests on the repair after the clock tree.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set report [open $::env(REPORTS_DIR)/eco.rpt a]
set label $::env(ECO_LABEL)

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# EXTRACTION
# Extraction reorders the routed wires, and the detailed router then stops on some of them
# (DRT-1010), so this session never writes the database. Sign-off takes the rules'
# capacitance times 1.12 at the slow corner and 0.88 at the fast one, so the nominal SPEF is
# read into each corner under a scaled C_UNIT.
set start [clock milliseconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(OBJECTS_DIR)/eco_nominal.spef
write_spef $nominal
foreach corner $::env(CORNERS) {
  set scale $::env(ECO_C_SCALE_[string toupper $corner])
  set scaled $::env(OBJECTS_DIR)/eco_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $scaled
  exec grep -q "^\\*C_UNIT $scale PF\$" $scaled
  read_spef -corner $corner $scaled
}

# The port delays count from the mean clock arrival on these parasitics.
set ::clock_tree_built 1
read_sdc $::env(RAST_FLOW_SDC)

# TIMING
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
  note [format "timing      %-8s %-5s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $label $corner $setup $tns $hold]
}
note [format "electrical  %-8s slew slack %7.3f ns  load slack %7.4f pF" $label \
  [sta::max_slew_check_slack] [sta::max_capacitance_check_slack]]
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_${label}_setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_${label}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/eco_${label}_electrical.rpt
note [format "time        %-8s extraction and timing %6.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report

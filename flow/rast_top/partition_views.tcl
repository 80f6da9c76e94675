set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set out $::env(VIEW_OUT)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
set cells $::env(VIEW_PLATFORM)/lib/sg13g2_stdcell
set libs [dict create \
  slow [list ${cells}_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  typ [list ${cells}_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib] \
  fast [list ${cells}_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]

# ROUTED PARTITION, ONE CORNER
# With several corners loaded, every view would take the slow corner's clock-to-output.
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
read_db $source/6_final.odb
read_spef $source/6_final.spef

# CONSTRAINTS
# write_timing_model counts the input driving cell into every arc, and the top adds its own, so set_driving_cell is left out. The test controls stay free, so the scan arcs are modelled too.
set ::clock_tree_built 1
set ::env(RAST_TEST_CONTROLS_FREE) 1
set sdc [open $::env(VIEW_SDC)]
set constraints [read $sdc]
close $sdc
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set filtered [open $out/rast_partition_views.sdc w]
puts $filtered $constraints
close $filtered
read_sdc $out/rast_partition_views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name rast_partition_$corner $out/rast_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rast_partition.lef
}

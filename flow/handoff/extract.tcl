read_db $::env(HANDOFF_DB)

# EXTRACTION
# The kit's rules hold one nominal model. Each corner scales its capacitance by the factor that
# sign-off takes for it, and resistance stays nominal. adjust_rc scales the extracted values, not
# the last adjusted ones, so each corner gives its own factor.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
foreach {spef scale} $::env(HANDOFF_CORNER_SCALE) {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $spef
}

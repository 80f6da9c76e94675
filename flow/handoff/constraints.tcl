# CORNERS
# The reference pins of the port delays are chosen with every corner loaded, so that they hold at each.
define_corners {*}[dict keys $::env(HANDOFF_CORNER_LIBS)]
dict for {corner libs} $::env(HANDOFF_CORNER_LIBS) {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
dict for {corner spef} $::env(HANDOFF_CORNER_SPEF) {
  read_spef -corner $corner $spef
}

# MODE
set ::clock_tree_built 1
dict for {name value} $::env(HANDOFF_MODE_VARS) {
  set ::$name $value
  set ::env($name) $value
}
foreach file $::env(HANDOFF_SDC) {
  read_sdc $file
}
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)

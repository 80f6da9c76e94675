# MACROS
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(RAST_SRAM_MASTER)} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  error "macros.tcl: expected 4 instances of $::env(RAST_SRAM_MASTER), found [llength $macros]"
}

# OUTLINE
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set master [[ord::get_db] findMaster $::env(RAST_SRAM_MASTER)]
set macro_width [expr {[$master getWidth] / double($units)}]
set macro_height [expr {[$master getHeight] / double($units)}]
set halo $::env(RAST_MACRO_HALO)
set pin_halo $::env(RAST_MACRO_HALO_PINS)

# PLACEMENT
# Two macros in R0 on the north edge and two in MX on the south edge, flush with the west
# edge. The pins lie on the macro's south edge in R0, so every macro faces the band between
# the rows. A halo's width apart keeps the two macros of a row from touching.
set second_column [expr {$core_left + $macro_width + $halo}]
set north_row [expr {round(($core_top - $macro_height) / 0.005) * 0.005}]
set spots [list \
  [list $core_left $north_row R0] \
  [list $second_column $north_row R0] \
  [list $core_left $core_bottom MX] \
  [list $second_column $core_bottom MX]]

foreach name $macros spot $spots {
  lassign $spot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM

  # HALO
  # A placement blockage around each macro, wider on the pin side for the pin escapes.
  set left [expr {max($core_left, $x - $halo)}]
  set right [expr {min($core_right, $x + $macro_width + $halo)}]
  if {$orientation eq "R0"} {
    set bottom [expr {$y - $pin_halo}]
    set top [expr {min($core_top, $y + $macro_height + $halo)}]
  } else {
    set bottom [expr {max($core_bottom, $y - $halo)}]
    set top [expr {$y + $macro_height + $pin_halo}]
  }
  odb::dbBlockage_create $block [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
    [expr {round($right * $units)}] [expr {round($top * $units)}]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# TopMetal1 straps are the partition's supply pins. VDD lies at RAST_STRAP_OFFSET from
# either edge and every RAST_STRAP_PITCH between, VSS halfway. The pattern is symmetric
# about the centre and continues across the channel, so every orientation of the
# partition lands on the top's own TopMetal1 straps. pdngen takes the offset to a strap's
# centre, from the core's edge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($units)}]
set strap_width 2.2
set pitch $::env(RAST_STRAP_PITCH)
set first_strap [expr {$::env(RAST_STRAP_OFFSET) - $core_left}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $pitch \
  -spacing [expr {$pitch / 2 - $strap_width}] -offset $first_strap -starts_with POWER \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAM supplies are upright Metal4 pins. Metal5 straps cross them and meet TopMetal1.
define_pdn_grid -name sram -macro -cells $::env(RAST_SRAM_MASTER) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 40.0 -spacing 16.0 -offset 8.0 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# FLOORPLAN GEOMETRY
# Both channels stay under 25 um. The vertical one is a whole number of sites, so both columns keep their pins on the 0.48 um track grid, and the horizontal one a whole number of 0.42 um tracks.
set ::rast_site_width 0.48
set ::rast_channel_x [expr {52 * 0.48}]
set ::rast_channel_y [expr {59 * 0.42}]

proc rast_microns {value} {
  return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc rast_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no $name master is loaded"
  }
  return [list [rast_microns [$master getWidth]] [rast_microns [$master getHeight]]]
}

# WEST STRIP
# The strip holds the FIFO's 385 um side, a 60 um band beside its pins for the read registers and routing, and 15 um west of it for the video pins and the macro's far halo.
set ::rast_fifo_band 60.0
set ::rast_strip_margin 15.0

proc rast_strip_width {} {
  lassign [rast_master_size RM_IHPSG13_2P_1024x32_c2_bm_bist] fifo_long fifo_short
  return [expr {round(($fifo_short + $::rast_fifo_band + $::rast_strip_margin) / $::rast_site_width) * $::rast_site_width}]
}

# Partition origins by instance, strip width and FIFO origin, from the abstracts and the die.
# The FIFO is centred on the horizontal channel so that its read side sits at the channel mouth. Its east edge is put on the site grid, so the rows cut beside its pins stay aligned with the others.

proc rast_layout {} {
  lassign [rast_master_size rast_partition] width height
  lassign [rast_master_size RM_IHPSG13_2P_1024x32_c2_bm_bist] fifo_long fifo_short
  set die [[ord::get_db_block] getDieArea]
  set strip [expr {[rast_microns [$die dx]] - 2 * $width - $::rast_channel_x}]
  set east [expr {$strip + $width + $::rast_channel_x}]
  set north [expr {$height + $::rast_channel_y}]
  set fifo_x [expr {round(($strip - $::rast_fifo_band) / $::rast_site_width) * $::rast_site_width - $fifo_short}]
  set fifo_y [expr {round(($height + $::rast_channel_y / 2 - $fifo_long / 2) / 0.42) * 0.42}]
  return [dict create width $width height $height strip $strip \
    die_width [rast_microns [$die dx]] die_height [rast_microns [$die dy]] \
    u_partition_0 [list $strip 0 R0] u_partition_1 [list $east 0 MY] \
    u_partition_2 [list $strip $north MX] u_partition_3 [list $east $north R180] \
    fifo [list $fifo_x $fifo_y R90]]
}

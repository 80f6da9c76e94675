set block [ord::get_db_block]

# KEEP-OUTS
# Hard placement blockages over the partitions, so that only the strip and the channels take cells. They are added after macro placement, which would count them twice against the free area.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rast_partition"} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ROWS
# The kit has no tap or end cap cells, so the rows are only cut around the macros. The side halo is two sites, so cut rows start on the site grid.
cut_rows -halo_width_x 0.96 -halo_width_y 1.0

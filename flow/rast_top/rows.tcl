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
# The kit has no tap or end cap cells, so the rows are only cut around the macros. The side halo is five sites (2.4 um), so cut rows start on the site grid and no cell well comes within the 2.2 um that the SRAM's buried n-layer and n-well need (NBL.d, NW.b1).
cut_rows -halo_width_x 2.4 -halo_width_y 1.0

# WEST MARGIN
# The rows left between the die edge and the FIFO are removed. The margin is narrower than the TopMetal1 strap pitch, so their rails would meet no VDD strap (PDN-0179), and it carries only the video wires.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
    set fifo_box [$inst getBBox]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [$fifo_box xMin]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: $removed rows removed west of the FIFO"

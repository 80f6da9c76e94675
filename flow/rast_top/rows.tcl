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
# The kit has no tap or end cap cells, so the rows are only cut around the macros. The side halo is five sites (2.4 um), so cut rows start on the site grid and no cell well comes within the 2.2 um that the SRAM's buried n-layer and n-well need (NBL.d, NW.b1). Above and below, cut_rows takes 1.0 um round every macro, which keeps the horizontal channel's top row beside the north partitions; the FIFO's rows are cut to its 2.4 um halo below.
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

# FIFO HALO ABOVE AND BELOW
# A row segment over the FIFO's width that comes within 2.4 um of its top or bottom edge is cut
# away, as the floorplan's FIFO halo says; with 1.0 um, 33 cells sat 2.1 um below the macro.
set halo [expr {round(2.4 * [$block getDbUnitsPerMicron])}]
set x0 [expr {[$fifo_box xMin] - $halo}]
set x1 [expr {[$fifo_box xMax] + $halo}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set near_bottom [expr {[$box yMax] > [$fifo_box yMin] - $halo && [$box yMin] < [$fifo_box yMin]}]
  set near_top [expr {[$box yMin] < [$fifo_box yMax] + $halo && [$box yMax] > [$fifo_box yMax]}]
  if {!($near_bottom || $near_top) || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set left_sites [expr {max(0, ($x0 - [$box xMin]) / $site_width)}]
  set right_start [expr {[$box xMin] + (($x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {max(0, ([$box xMax] - $right_start) / $site_width)}]
  set row_x [$box xMin]
  odb::dbRow_destroy $row
  # West of the FIFO is the margin, which holds no rows (above).
  if {$left_sites > 0 && $row_x + $left_sites * $site_width > [$fifo_box xMin]} {
    odb::dbRow_create $block ${name}_w $site $row_x $y $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_e $site $right_start $y $orient HORIZONTAL $right_sites $site_width
  }
  incr cut
}
puts "rows: $cut row segments cut to the FIFO's 2.4 um halo above and below"

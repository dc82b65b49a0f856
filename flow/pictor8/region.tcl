# Pictor placement region

# Hold the host output registers in a small region against the east edge, centred on the ho_frame
# and ho_data pads. Their clock clk_ho is divided, so the scan stitcher must never find them in the
# band that also holds clk_hi flops of the host input unit; the region keeps them south of it.
# The region is made after global placement and filled by legalization, since the global placer
# misjudges the free area of a region that does not span whole rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region_sites 84
set region_rows 8
set pads_low [[[$block findInst u_pad_ho_data_3] getBBox] yMin]
set pads_high [[[$block findInst u_pad_ho_frame] getBBox] yMax]
set region_y0 [expr {[$core yMin] + (($pads_low + $pads_high) / 2 - [$core yMin]) / $row_height * $row_height \
  - $region_rows / 2 * $row_height}]
set region [odb::dbRegion_create $block host_output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $region_sites * $site_width}] $region_y0 \
  [$core xMax] [expr {$region_y0 + $region_rows * $row_height}]
set group [odb::dbGroup_create $region host_output]
foreach inst [$block getInsts] {
  if {[string match {u_core.u_host_tx.ho_*_out*} [$inst getName]]} {
    $group addInst $inst
  }
}
puts "Holding [llength [$group getInsts]] host output registers in their region"
if {[llength [$group getInsts]] != 5} {
  error "region.tcl: expected the 5 host output registers"
}

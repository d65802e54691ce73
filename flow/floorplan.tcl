# L-shaped floorplan: the notch and its blockages

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x [$core xMin]
set core_y [$core yMin]

# notch corner on the site and row grid
set half_x [expr { ([$die xMax] + [$die xMin]) / 2 }]
set half_y [expr { ([$die yMax] + [$die yMin]) / 2 }]
set notch_x [expr { $core_x + round(double($half_x - $core_x) / $site_width) * $site_width }]
set notch_y [expr { $core_y + round(double($half_y - $core_y) / $row_height) * $row_height }]
set die_top [$die yMax]
set die_right [$die xMax]

# Rows in the notch end two sites short of its west edge, so that the met1
# of a cell there keeps the wide-metal spacing from the notch's routing block.
# So does the row just below the notch, whose upper rail would lie half in the
# notch, where the grid drops it and cuts that row's cells off from the ground
# net.
set clearance [expr { 2 * $site_width }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] < $notch_y } {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set sites [expr { ($notch_x - $clearance - $row_x) / $site_width }]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
}

# The clock mux sits at the notch's inner corner, and its tree has about
# 2.0 ns at the slow corner, which reaches some 1.8 mm. Rows end where they
# leave a diamond of that reach round the corner, so that no cell, and so no
# clk_core register, can land farther out. Placement blockages and regions
# did not hold the repair buffers and the registers in.
set reach [dbu 1750]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rise [expr { max(abs([$box yMin] - $notch_y), abs([$box yMax] - $notch_y)) }]
  set half [expr { $reach - $rise }]
  lassign [$row getOrigin] row_x row_y
  set low [expr { max($row_x, $notch_x - $half) }]
  set low [expr { $row_x + int(ceil(double($low - $row_x) / $site_width)) * $site_width }]
  set high [expr { min([$box xMax], $notch_x + $half) }]
  set sites [expr { ($high - $low) / $site_width }]
  if { $low == $row_x && $high == [$box xMax] } {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $half > 0 && $sites > 0 } {
    odb::dbRow_create $block $name $site $low $row_y $orient HORIZONTAL $sites $site_width
  }
}

# Notch closed to placement and to every routing layer. The pins on the
# notch edges (met2 and met3) end on the edge, so the block on those two
# layers starts the wide-metal spacing inside the notch. No shape can then
# cross the edge and keep that spacing from the block, and the notch stays
# empty in the GDS.
set notch [odb::dbBlockage_create $block $notch_x $notch_y $die_right $die_top]
set wide [dbu 10]
foreach layer_name {met1 met2 met3 met4 met5} {
  set layer [$tech findLayer $layer_name]
  set inset [expr { $layer_name in {met2 met3} ? [$layer getSpacing $wide $wide] : 0 }]
  odb::dbObstruction_create $block $layer \
    [expr { $notch_x + $inset }] [expr { $notch_y + $inset }] $die_right $die_top
}

puts [format "notch: %.2f %.2f to %.2f %.2f um" \
  [um $notch_x] [um $notch_y] [um $die_right] [um $die_top]]

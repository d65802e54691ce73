# Bounding square of the L-shaped outline, from the synthesized cell area

set repo $::env(REPO)
set out_dir $::env(OUTLINE_DIR)
source $repo/flow/scan_map.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc master_area { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# cell and macro area, with each flop counted as its scan twin
set cell_area 0.0
set scan_added 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
  set twin_name [scan_master_name [$master getName]]
  if { $twin_name ne "" } {
    set twin [$db findMaster $twin_name]
    set scan_added [expr { $scan_added + [master_area $twin] - [master_area $master] }]
    incr flop_count
  }
}
set scan_area [expr { $cell_area + $scan_added }]

# The L's core is three quarters of the square and starts at 45% utilization.
set utilization 0.45
set side_raw [expr { sqrt(($macro_area + $scan_area) / (0.75 * $utilization)) }]

# Round up to whole rows and keep a margin of two rows between die and core.
set site [[lindex [$db getLibs] 0] findSite unithd]
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]
set side [expr { ceil($side_raw / $row_height) * $row_height }]

# A fixed side keeps another design's outline, pins and supply points, and
# the utilization is then what that square gives this netlist.
if { [info exists ::env(OUTLINE_SIDE)] && $::env(OUTLINE_SIDE) ne "" } {
  set side $::env(OUTLINE_SIDE)
  set utilization [expr { ($macro_area + $scan_area) / (0.75 * $side * $side) }]
}
set margin_y [expr { 2 * $row_height }]
set margin_x [expr { ceil($margin_y / $site_width) * $site_width }]

set record [open $out_dir/outline.txt w]
puts $record "design             $::env(DESIGN_NAME)"
puts $record "instances          [llength [$block getInsts]]"
puts $record "flops              $flop_count"
puts $record [format "cell_area_um2      %.1f" $cell_area]
puts $record [format "scan_area_um2      %.1f" $scan_area]
puts $record [format "macro_area_um2     %.1f" $macro_area]
puts $record [format "utilization        %.4f" $utilization]
puts $record [format "side_raw_um        %.2f" $side_raw]
puts $record [format "side_um            %.2f" $side]
puts $record [format "notch_um           %.2f" [expr { $side / 2 }]]
close $record

set settings [open $out_dir/outline.mk w]
puts $settings [format "export DIE_AREA = 0 0 %.2f %.2f" $side $side]
puts $settings [format "export CORE_AREA = %.2f %.2f %.2f %.2f" \
  $margin_x $margin_y [expr { $side - $margin_x }] [expr { $side - $margin_y }]]
close $settings

puts [format "outline: cells %.0f um2 (%.0f with scan flops), macros %.0f um2, side %.2f um, starting utilization %.1f%%" \
  $cell_area $scan_area $macro_area $side [expr { 100 * $utilization }]]

# Picture of the placed layout, and where its spare clusters lie in it

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
set pixels [expr { max(1.0, [ord::dbu_to_microns [$die dx]] / 2000.0) }]
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible true
set x2 [ord::dbu_to_microns [$die xMax]]
set y2 [ord::dbu_to_microns [$die yMax]]
save_image -area [list 0 0 $x2 $y2] -resolution $pixels $::env(IMAGE)

# cluster centres in the picture's pixels, for the marks drawn over it
set centres {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster] } {
    set box [$inst getBBox]
    dict lappend centres $cluster [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set handle [open $::env(MARKS) w]
dict for {cluster points} $centres {
  set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
  puts $handle [format "%s %.0f %.0f" $cluster [expr { [ord::dbu_to_microns $x] / $pixels }] \
    [expr { ($y2 - [ord::dbu_to_microns $y]) / $pixels }]]
}
close $handle

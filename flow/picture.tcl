# Picture of a layout from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set die [[ord::get_db_block] getDieArea]
set pixels [expr { max(1.0, [ord::dbu_to_microns [$die dx]] / 2000.0) }]
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met4" visible true
gui::set_display_controls "Layers/met5" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution $pixels $::env(IMAGE)

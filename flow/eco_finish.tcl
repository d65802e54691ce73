# Metal-only ECO, last step: the spliced DEF as a database, with its antennas
# checked

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# A diode would be a new cell in the base layers, so the ECO's routes must
# keep within the rules without one.
set violations [check_antennas]
if { $violations > 0 } {
  error "eco finish: $violations antenna violations on the rerouted nets"
}

write_db $::env(DATABASE)
puts "eco finish: no antenna violation, database written"

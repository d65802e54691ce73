# Liberty timing model of the routed block for one mode at one corner

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The DEF keeps the antenna diodes, which the netlist leaves out.
read_def $::env(DEF_FILE)
read_spef $::env(SPEF)

# The constraints count port budgets from the tree's mean arrival, so they
# need propagated clocks. Their copy here has no driving cells, which the
# model would otherwise add to every arc from the clock ports.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY) -cell_name rxdsp $::env(LIBERTY)

# Liberty timing model of the routed block for one mode at one corner

read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)

# The constraints propagate every clock, since port budgets count from the
# tree's mean arrival.
read_sdc $::env(MODE_SDC)

write_timing_model -library_name $::env(LIBRARY) -cell_name rxdsp $::env(LIBERTY)

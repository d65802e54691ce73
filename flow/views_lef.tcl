# LEF abstract of the routed block

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Every layer that holds a shape is covered over the whole square, the
# notch included, so the top routes nothing across the block.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

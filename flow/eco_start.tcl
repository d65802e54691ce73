# Release 1.0's placement and clock tree, repaired behind the tree against
# this grade's constraints, as the start of a timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(FLOW_DIR)/post_cts.tcl

write_db $::env(RESULTS_DIR)/4_cts_repaired.odb

# Timing repair behind the clock tree

# The constraints count the port budgets from the tree's mean arrival once
# clock_tree_built is set. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# rxdsp settings for the clock tree and the repair behind it

export PRE_CTS_TCL = $(FLOW_DIR)/clock_arms.tcl

# The port budgets follow the tree's mean arrival, so the repair waits until
# the constraints have been read again behind the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(FLOW_SDC)

# repair
export HOLD_SLACK_MARGIN = 0.15
export TNS_END_PERCENT = 100

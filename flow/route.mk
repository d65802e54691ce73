# rxdsp settings for routing

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

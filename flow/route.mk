# rxdsp settings for routing

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# detailed route, then a repair of slew and capacitance on the routed wires
# where a design sets ROUTE_REPAIR_SLEW (flow/route_repair.tcl)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

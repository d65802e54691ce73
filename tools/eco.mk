# rxdsp-eco1's routing and database steps with laypnr, read by the Makefile

# The router's own check must find nothing on the changed nets.
$(ECO1_WORK)/routed_scratch.def: $(ECO1_WORK)/scratch.def $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_def.py
	$(ECO1_LEFS) SCRATCH_DEF=$< ROUTED_DEF=$@ DRC_REPORT=$(ECO1_WORK)/route_drc.rpt \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/eco_route.tcl > $(ECO1_WORK)/route.log 2>&1 \
	|| (tail -20 $(ECO1_WORK)/route.log; rm -f $@; exit 1)
	python3 $(FLOW_DIR)/eco_def.py check $(ECO1_WORK)/route_drc.rpt $(ECO1_WORK)/changed.txt || { rm -f $@; exit 1; }

# the routed ECO as the flow's filled database, then its final step
$(ORFS_RESULTS)/6_1_fill.odb: $(ECO1_WORK)/eco.def $(FLOW_DIR)/eco_finish.tcl $(ECO1_BASE_RESULTS)/6_1_fill.sdc
	mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/6_*
	cp $(ECO1_BASE_RESULTS)/6_1_fill.sdc $(ORFS_RESULTS)/6_1_fill.sdc
	cp $(ECO1_BASE_RESULTS)/5_route.sdc $(ORFS_RESULTS)/5_route.sdc
	cp $(REPO)/constraints/rxdsp.sdc $(ORFS_RESULTS)/rxdsp.sdc
	$(ECO1_LEFS) ECO_DEF=$< DATABASE=$@ $(LAYPNR) -exit -no_init -threads $(NUM_CORES) \
	$(FLOW_DIR)/eco_finish.tcl > $(ECO1_WORK)/finish.log 2>&1 || (tail -20 $(ECO1_WORK)/finish.log; exit 1)
	grep '^eco finish' $(ECO1_WORK)/finish.log


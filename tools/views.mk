# Timing models and the netlist with supplies, written by laypnr from its own database

# laypnr writes a model from the scene that it has loaded, and with several
# corners loaded the fast model gets the slow corner's clock-to-output, so
# each mode and corner has a session of its own.
define view_model
$(VIEWS_DIR)/rxdsp_$(1)_$(2).lib: $(FINAL_ODB) $(SIGNOFF_PARASITICS)/$(2).spef $(VIEWS_WORK)/model_$(1).sdc \
	$(SRAM_LIBS) $(FLOW_DIR)/views_timing.tcl
	DATABASE=$(FINAL_ODB) LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(2).lib $(SRAM_LIBS)" \
	SPEF=$(SIGNOFF_PARASITICS)/$(2).spef MODE_SDC=$(VIEWS_WORK)/model_$(1).sdc \
	LIBRARY=rxdsp_$(1)_$(2) LIBERTY=$$@ \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/views_timing.tcl \
	> $(VIEWS_WORK)/rxdsp_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_WORK)/rxdsp_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS_$(mode)),\
	$(eval $(call view_model,$(mode),$(corner)))))

$(VIEWS_DIR)/rxdsp_pg.v: $(FINAL_ODB) $(FLOW_DIR)/views_netlist.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	DATABASE=$< NETLIST_FILE=$@ $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/views_netlist.tcl \
	> $(VIEWS_WORK)/rxdsp_pg.log 2>&1 || (tail -20 $(VIEWS_WORK)/rxdsp_pg.log; exit 1)

# Hand-off LEF from laypnr's own database

# laypnr writes the abstract with each layer in use blocked over the whole
# square. The Makefile draws the L into it, and the check of the notch sees
# this square copy refused.
$(VIEWS_WORK)/rxdsp_square.lef: $(ORFS_RESULTS)/6_final.odb $(FLOW_DIR)/views_lef.tcl
	mkdir -p $(VIEWS_WORK)
	DATABASE=$< LEF_FILE=$@ $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/views_lef.tcl \
	> $(VIEWS_WORK)/rxdsp_square_lef.log 2>&1 || (tail -20 $(VIEWS_WORK)/rxdsp_square_lef.log; exit 1)

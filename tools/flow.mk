# Synthesis with gatesyn and layout with laypnr in OpenROAD-flow-scripts

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_CELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
CORNER_LIB_ss := $(SLOW_CELL_LIB)
CORNER_LIB_tt := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_LIB_ff := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
PLATFORM_DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*

# synthesis
NETLIST := $(BUILD)/synth/$(DESIGN).v
SYNTH_EFFORT ?= medium

# The list of sources and constraints, rewritten only when it changes, so that
# another choice of them on make's command line also builds a new netlist.
SYNTH_INPUTS := $(BUILD)/synth/inputs.txt
$(SYNTH_INPUTS): FORCE
	mkdir -p $(dir $@)
	echo '$(RTL_FILES) $(SDC) $(SYNTH_EFFORT)' | cmp -s - $@ || echo '$(RTL_FILES) $(SDC) $(SYNTH_EFFORT)' > $@

.PHONY: FORCE
FORCE:

$(NETLIST): $(RTL_FILES) $(SDC) $(SRAM_VIEWS) $(REPO)/tools/synth.tcl $(SYNTH_INPUTS)
	mkdir -p $(BUILD)/synth
	cd $(BUILD)/synth && \
	NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) \
	STD_LIB=$(SLOW_CELL_LIB) MACRO_LIBS="$(SRAM_LIBS)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" \
	DONT_USE_CELLS="$(PLATFORM_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_REPORTS=$(BUILD)/synth SYNTH_NETLIST=$(NETLIST) \
	$(GATESYN) $(REPO)/tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 \
	|| (tail -40 $(BUILD)/synth/synth.log; exit 1)

# The flow starts from the netlist above. Its own synthesis step would copy
# the netlist again on every call and redo all later stages, so the copies are
# made here and make is told that they are up to date. make then no longer
# sees them change, so a new netlist clears the stages after it by hand. The
# flow's make runs with -j1 whatever the jobs of this one, since it cannot
# build a stage's side results in parallel.
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/$(DESIGN)/base
ORFS_LOGS := $(ORFS_WORK)/logs/sky130hd/$(DESIGN)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/sky130hd/$(DESIGN)/base
ORFS_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(BUILD) NETLIST=$(NETLIST) FLOW_SDC=$(SDC) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) CTS_ARGS="$(CTS_ARGS)" \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# laypnr's tree builder trades skew for slack on data paths unless -max_skew
# bounds it. The bound covers the tree's own skew and its reserve for routing,
# and leaves room under clk_core's 0.6 ns for the derates. The options are
# kept in a file that changes only with them, so that the tree is built again
# when they change.
CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 0.3
# A design may set the slew that the tree's leaves aim at, in ns.
CTS_ARGS += $(if $(CTS_MAX_SLEW),-max_slew $(CTS_MAX_SLEW))
CTS_OPTIONS := $(BUILD)/cts_options.txt
$(CTS_OPTIONS): FORCE
	mkdir -p $(dir $@)
	echo '$(CTS_ARGS)' | cmp -s - $@ || echo '$(CTS_ARGS)' > $@

# rxdsp-100's constraints read the shared file from their own folder, so a
# copy of it goes beside theirs.
$(ORFS_RESULTS)/1_2_yosys.v: $(NETLIST) $(SDC) $(REPO)/constraints/rxdsp.sdc
	mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/1_synth.* $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	cp $(REPO)/constraints/rxdsp.sdc $(ORFS_RESULTS)/rxdsp.sdc
	cp $(NETLIST) $@

# DEF copies for the open tools, which cannot read laypnr's databases
$(BUILD)/def/%.def: $(ORFS_RESULTS)/%.odb $(FLOW_DIR)/export_def.tcl
	mkdir -p $(BUILD)/def
	DATABASE=$< DEF_FILE=$@ $(LAYPNR) -exit -no_init -threads $(NUM_CORES) \
	$(FLOW_DIR)/export_def.tcl > $(BUILD)/def/$*.log 2>&1

# placed timing at the slow corner, one session for each set of constraints
$(BUILD)/timing/%.rpt: $(ORFS_RESULTS)/3_place.odb $(FLOW_DIR)/report_timing.tcl
	mkdir -p $(BUILD)/timing
	DATABASE=$< MODE=$* MODE_SDC=$(call mode_sdc,$*) LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@ \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/report_timing.tcl \
	> $(BUILD)/timing/$*.log 2>&1 || (tail -20 $(BUILD)/timing/$*.log; exit 1)

# Timing of the stages behind the clock tree, with propagated clocks: one
# session for each set of constraints and corner, named MODE.CORNER. The slow
# corner binds setup and the fast one hold; the typical one gives the tree's
# third figures.
TIMING_VIEWS := $(foreach mode,rxdsp $(MODES),$(mode).ss $(mode).ff) \
	$(foreach mode,$(filter func_%,$(MODES)),$(mode).tt)
PARASITICS_4_cts := placement
PARASITICS_5_1_grt := global_routing
PARASITICS_6_final := extracted

define stage_timing
$(BUILD)/timing/$(1)/%.rpt: $(ORFS_RESULTS)/$(1).odb $(FLOW_DIR)/report_timing.tcl $(FLOW_DIR)/clock_trees.tcl
	mkdir -p $$(@D)
	DATABASE=$$< STAGE=$(1) PARASITICS=$(PARASITICS_$(1)) FLOW_DIR=$(FLOW_DIR) \
	MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) MODE_SDC=$$(call mode_sdc,$$(basename $$*)) \
	LIBS="$$(CORNER_LIB_$$(subst .,,$$(suffix $$*))) $(SRAM_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	SPEF=$$(@:.rpt=.spef) REPORT=$$@ \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/report_timing.tcl \
	> $$(@:.rpt=.log) 2>&1 || (tail -20 $$(@:.rpt=.log); exit 1)

$(BUILD)/timing/$(1)/summary.txt: $(foreach view,$(TIMING_VIEWS),$(BUILD)/timing/$(1)/$(view).rpt)
	head -q -n 8 $$^ > $$@
	cat $$@
endef
$(foreach stage,4_cts 5_1_grt 6_final,$(eval $(call stage_timing,$(stage))))

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version

# Setup and hold with and without the hold buffers that the repair behind the
# tree and the one after global routing added, for each functional mode at
# the slow and fast corners. HOLD_RESULTS may name the results folder of
# another build, which is then only read.
HOLD_RESULTS ?= $(ORFS_RESULTS)
HOLD_VIEWS := $(foreach mode,$(filter func_%,$(MODES)),$(mode).ss $(mode).ff)

define hold_cost
$(BUILD)/timing/$(1)/hold_cost/%.txt: $(HOLD_RESULTS)/$(1).odb $(FLOW_DIR)/hold_cost.tcl $(SRAM_LIBS)
	mkdir -p $$(@D)
	DATABASE=$$< STAGE=$(1) \
	MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) MODE_SDC=$$(call mode_sdc,$$(basename $$*)) \
	LIBS="$$(CORNER_LIB_$$(subst .,,$$(suffix $$*))) $(SRAM_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$$@ \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/hold_cost.tcl \
	> $$(@:.txt=.log) 2>&1 || (tail -20 $$(@:.txt=.log); exit 1)
endef
$(foreach stage,4_cts 5_1_grt,$(eval $(call hold_cost,$(stage))))

HOLD_REPORTS := $(foreach stage,4_cts 5_1_grt,$(foreach view,$(HOLD_VIEWS),$(BUILD)/timing/$(stage)/hold_cost/$(view).txt))

.PHONY: hold-cost
hold-cost: $(HOLD_REPORTS)
	grep -H -v '^  ' $(HOLD_REPORTS)

# the start of a timing ECO (Makefile, eco-start), timed as the tree stage
ECO_RESULTS := $(ORFS_WORK)/results/sky130hd/$(DESIGN)/eco_start

$(BUILD)/timing/eco_start/%.rpt: $(ECO_RESULTS)/4_cts_repaired.odb $(FLOW_DIR)/report_timing.tcl
	mkdir -p $(@D)
	DATABASE=$< STAGE=4_cts PARASITICS=placement FLOW_DIR=$(FLOW_DIR) \
	MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) MODE_SDC=$(call mode_sdc,$(basename $*)) \
	LIBS="$(CORNER_LIB_$(subst .,,$(suffix $*))) $(SRAM_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@ \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/report_timing.tcl \
	> $(@:.rpt=.log) 2>&1 || (tail -20 $(@:.rpt=.log); exit 1)

# Each SRAM's worst read path at ss in func_a, on the sign-off run's
# parasitics and effective constraints (design review, C2).
read-paths:
	mkdir -p $(REPORTS)
	LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" DATABASE=$(ORFS_RESULTS)/6_final.odb \
	SDC=$(REPO)/build/signoff/$(SIGNOFF_NAME)/timing/func_a/ss_100C_1v60/effective.sdc \
	SPEF=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) scripts/read_path_slack.tcl > $(REPORTS)/read_paths.rpt 2>&1; \
	status=$$?; grep '^read_path_slack' $(REPORTS)/read_paths.rpt; exit $$status

# The same report on a copy of the constraints that makes every path
# through the phase table's read data false: it must fail on that SRAM.
READ_PATHS_BAD_SDC := $(REPO)/build/checks-read-paths/$(SIGNOFF_NAME)/func_a_bad.sdc

read-paths-bad:
	mkdir -p $(dir $(READ_PATHS_BAD_SDC))
	(cat $(REPO)/build/signoff/$(SIGNOFF_NAME)/timing/func_a/ss_100C_1v60/effective.sdc; \
	  echo 'set_false_path -through [get_pins {u_phase_table.u_macro/dout*}]') > $(READ_PATHS_BAD_SDC)
	LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" DATABASE=$(ORFS_RESULTS)/6_final.odb SDC=$(READ_PATHS_BAD_SDC) \
	SPEF=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef \
	$(LAYPNR) -exit -no_init -threads $(NUM_CORES) scripts/read_path_slack.tcl > $(dir $(READ_PATHS_BAD_SDC))read_paths_bad.rpt 2>&1; \
	status=$$?; grep '^read_path_slack' $(dir $(READ_PATHS_BAD_SDC))read_paths_bad.rpt; \
	test $$status -ne 0 && grep -q '^read_path_slack: FAIL, no timed read path from u_phase_table.u_macro' \
	  $(dir $(READ_PATHS_BAD_SDC))read_paths_bad.rpt

.PHONY: read-paths read-paths-bad

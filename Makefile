# rxdsp: synthesis, layout and finishing

REPO := $(abspath .)
FLOW_DIR := $(REPO)/flow
DESIGN := rxdsp
NUM_CORES := 4

# The design that make builds, by its sign-off name: rxdsp, the 90 MHz
# release, or rxdsp-100, the 100 MHz speed grade of the same block. Each has a
# build folder of its own, and rxdsp-100 differs only in the settings below.
SIGNOFF_NAME ?= rxdsp

RTL_FILES ?= $(REPO)/rtl/rxdsp_pkg.sv \
	$(filter-out $(REPO)/rtl/rxdsp_pkg.sv,$(sort $(wildcard $(REPO)/rtl/*.sv)))

ifeq ($(SIGNOFF_NAME),rxdsp)
BUILD := $(REPO)/build/flow
REPORTS := $(REPO)/build/reports
CHECKS := $(REPO)/build/checks
EQ_WORK := $(REPO)/build/eq
SDC ?= $(REPO)/constraints/rxdsp.sdc
MODES ?= $(patsubst $(REPO)/constraints/%.sdc,%,$(wildcard \
	$(REPO)/constraints/func_a.sdc $(REPO)/constraints/func_b.sdc \
	$(REPO)/constraints/scan_shift.sdc))
CLOCK_SKEW_MODES := func_a func_b
SAMPLE_A_PERIOD := 11.111
OUTLINE_SIDE :=
else ifeq ($(SIGNOFF_NAME),rxdsp-100)
BUILD := $(REPO)/build/flow-100
REPORTS := $(REPO)/build/reports-100
CHECKS := $(REPO)/build/checks-100
EQ_WORK := $(REPO)/build/eq-100
SDC ?= $(REPO)/constraints/rxdsp_100.sdc
MODES ?= func_a100 func_a func_b scan_shift
CLOCK_SKEW_MODES := func_a100 func_b
SAMPLE_A_PERIOD := 10.0
# release 1.0's bounding square in um, kept whatever this netlist's area
OUTLINE_SIDE := 2815.20
# spare cells held where the tree stage left them (flow/post_cts.tcl)
export SPARES_FIRM := 1
else ifeq ($(SIGNOFF_NAME),rxdsp-eco1)
BUILD := $(REPO)/build/flow-eco1
REPORTS := $(REPO)/build/reports-eco1
CHECKS := $(REPO)/build/checks-eco1
EQ_WORK := $(REPO)/build/eq-eco1
SDC ?= $(REPO)/constraints/rxdsp.sdc
MODES ?= $(patsubst $(REPO)/constraints/%.sdc,%,$(wildcard \
	$(REPO)/constraints/func_a.sdc $(REPO)/constraints/func_b.sdc \
	$(REPO)/constraints/scan_shift.sdc))
CLOCK_SKEW_MODES := func_a func_b
SAMPLE_A_PERIOD := 11.111
OUTLINE_SIDE :=
# the patched copy of the RTL
RTL_FILES := $(patsubst $(REPO)/rtl/%,$(REPO)/build/eco1/source/rtl/%,$(RTL_FILES))
else ifeq ($(SIGNOFF_NAME),rxdsp-r2)
BUILD := $(REPO)/build/flow-r2
REPORTS := $(REPO)/build/reports-r2
CHECKS := $(REPO)/build/checks-r2
EQ_WORK := $(REPO)/build/eq-r2
SDC ?= $(REPO)/constraints/rxdsp.sdc
MODES ?= $(patsubst $(REPO)/constraints/%.sdc,%,$(wildcard \
	$(REPO)/constraints/func_a.sdc $(REPO)/constraints/func_b.sdc \
	$(REPO)/constraints/scan_shift.sdc))
CLOCK_SKEW_MODES := func_a func_b
SAMPLE_A_PERIOD := 11.111
# rxdsp's bounding square in um, kept whatever this netlist's area
OUTLINE_SIDE := 2815.20
# the revision's copy of the RTL, with its two gated SRAM wrappers
RTL_FILES := $(patsubst $(REPO)/rtl/%,$(REPO)/build/r2/source/rtl/%,$(RTL_FILES)) \
	$(REPO)/build/r2/source/rtl/rxdsp_sram_256_gated.sv $(REPO)/build/r2/source/rtl/rxdsp_sram_512_gated.sv
# the clock gate check on the revision's own RTL list and bench
CLOCK_GATES_ARGS := --design rxdsp-r2
CLOCK_GATES_SOURCE := r2-source
# the six table SRAM clock gates at the head of the body arm (flow/clock_cells.tcl)
export TABLE_GATES := near_mux
# Setup repair behind the tree changes the cells of failing paths alone
# (tools/few_cells.tcl). Unconfined, it sized some 9,500 cells up to mend
# the spare flops' reset pins, which the repair on global routes buffers.
export REPAIR_FEW_CELLS := 1
# setup slack kept in hand when cells are sized down for power (flow/global_route.tcl)
export POWER_RECOVERY_MARGIN := 0.40
# Repairs stop at 90% of each slew and capacitance limit, since sign-off's
# extraction at the slow corner reads up to 9% more load than the flow's.
export SLEW_MARGIN := 10
export CAP_MARGIN := 10
# The timing-driven placement weights nets by slack but keeps none of the
# buffers of its trial repairs, which made 8,000 of rxdsp's cells and a
# tenth of its cell power; the repair behind the tree buffers what the
# propagated clocks still need.
export GPL_KEEP_OVERFLOW := 0
# Leaves of the tree aim at 0.200 ns at ss, where rxdsp's aimed at 0.163,
# so that fewer and smaller leaf buffers drive the registers. rxdsp's
# worst clock slew read 111 ps at tt against 164 at ss, so 0.200 ns at ss
# is about 135 ps at tt, 90% of the specification's 150 ps.
CTS_MAX_SLEW := 0.200
# rxdsp's first stage of the tree, which sets the load of the mux's OR and
# so the narrowest clk_core pulse (flow/first_stage.tcl)
export CLOCK_FIRST_STAGE := rxdsp
# spare cells held where the tree stage left them (flow/post_cts.tcl)
export SPARES_FIRM := 1
# Repair on the routed layout as on rxdsp-compact (flow/route_repair.tcl),
# since sign-off's extraction read 0.763 ns of slew at ss on pins that the
# flow's repair had left at 90% of the 0.75 ns limit.
export ROUTE_REPAIR_SLEW := 0.65
export ROUTE_REPAIR_SETUP := 0.3
export ROUTE_REPAIR_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
else ifeq ($(SIGNOFF_NAME),rxdsp-compact)
BUILD := $(REPO)/build/flow-compact
REPORTS := $(REPO)/build/reports-compact
CHECKS := $(REPO)/build/checks-compact
EQ_WORK := $(REPO)/build/eq-compact
SDC ?= $(REPO)/constraints/rxdsp.sdc
MODES ?= $(patsubst $(REPO)/constraints/%.sdc,%,$(wildcard \
	$(REPO)/constraints/func_a.sdc $(REPO)/constraints/func_b.sdc \
	$(REPO)/constraints/scan_shift.sdc))
CLOCK_SKEW_MODES := func_a func_b
SAMPLE_A_PERIOD := 11.111
# the cost-down slot: 40 x 62.56 um, whole rows and sites as rxdsp's 45 x 62.56
OUTLINE_SIDE := 2502.40
# rxdsp-r2's copy of the RTL, unchanged
RTL_FILES := $(patsubst $(REPO)/rtl/%,$(REPO)/build/r2/source/rtl/%,$(RTL_FILES)) \
	$(REPO)/build/r2/source/rtl/rxdsp_sram_256_gated.sv $(REPO)/build/r2/source/rtl/rxdsp_sram_512_gated.sv
CLOCK_GATES_ARGS := --design rxdsp-r2
CLOCK_GATES_SOURCE := r2-source
# its own macro placement, with 30 um halos (doc/plan.rst, rxdsp-compact)
export MACRO_SCRIPT := macros_compact.tcl
export MACRO_HALO := 30
# spare clusters kept this far, in um, from the notch's corner (flow/spares.tcl)
export SPARE_MUX_KEEPOUT := 40
# longer steps along a read face for its registers (flow/read_registers.tcl)
export READ_REGISTER_STEPS := 24 -24 32 -32 40 -40 48 -48
# setup repair behind the tree and on the global routes changes the cells
# of failing paths alone (tools/few_cells.tcl)
export REPAIR_FEW_CELLS := 1
# after detailed routing, the drivers of nets over 0.65 ns of slew with the
# kit's maximum-RC rules, as sign-off reads the slow corner, one size
# larger, and rounds of repair on the extracted layout keeping 0.3 ns of
# setup slack (flow/route_repair.tcl)
export ROUTE_REPAIR_SLEW := 0.65
export ROUTE_REPAIR_SETUP := 0.3
export ROUTE_REPAIR_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# room for a spare cluster above and below its site, in um (flow/spares.tcl)
export SPARE_CLEARANCE_Y := 9
# test pins from the comb buffer's east halo
export TEST_PINS_FROM := comb_east
# Utilization over the L starts at 57.4% in this slot and grew 1.8 points in
# rxdsp's placement, so the placed design must lie between the starting
# figure and twice that growth above it.
CHECK_FLOORPLAN_RANGE := UTIL_MIN=57.4 UTIL_MAX=61.0
# rxdsp-r2's settings for power and the tree (see rxdsp-r2 above)
export TABLE_GATES := near_mux
export POWER_RECOVERY_MARGIN := 0.40
export SLEW_MARGIN := 10
export CAP_MARGIN := 10
export GPL_KEEP_OVERFLOW := 0
CTS_MAX_SLEW := 0.200
export CLOCK_FIRST_STAGE := rxdsp
export SPARES_FIRM := 1
# The global placer aims at 0.64 of local density, where the north arm's
# tree stays short (record "Release 1.7").
export GLOBAL_PLACEMENT_ARGS := -density 0.64
# The tree builder's delay on the north arm is taken out, and the arm gets
# its delay on the global routes (flow/north_balance.tcl).
export CLOCK_NORTH_BALANCE := 1
# the clock mux's own nets on met1 and met2 (flow/global_route.tcl)
export CLOCK_MUX_LOW_LAYERS := 1
# No global routing reserve on met3 and met4, and half the default on met2.
# The result FIFO by the west pins overflowed single tracks there, as in
# rxdsp-grid64, under the power grid's met4 straps (flow/global_route.tcl).
export ROUTE_RESERVE := 0.2 0.05 0 0
# tie cells that the repair of the routed layout adds keep a free site on
# each side (flow/route_repair.tcl)
export ROUTE_REPAIR_TIE_ROOM := 1
else ifeq ($(SIGNOFF_NAME),rxdsp-grid64)
BUILD := $(REPO)/build/flow-grid64
REPORTS := $(REPO)/build/reports-grid64
CHECKS := $(REPO)/build/checks-grid64
EQ_WORK := $(REPO)/build/eq-grid64
SDC ?= $(REPO)/constraints/rxdsp.sdc
MODES ?= $(patsubst $(REPO)/constraints/%.sdc,%,$(wildcard \
	$(REPO)/constraints/func_a.sdc $(REPO)/constraints/func_b.sdc \
	$(REPO)/constraints/scan_shift.sdc))
CLOCK_SKEW_MODES := func_a func_b
SAMPLE_A_PERIOD := 11.111
# rxdsp's bounding square in um
OUTLINE_SIDE := 2815.20
# revision 3's copy of the RTL: rxdsp-r2's with the patch of grid64/
RTL_FILES := $(patsubst $(REPO)/rtl/%,$(REPO)/build/grid64/source/rtl/%,$(RTL_FILES)) \
	$(REPO)/build/grid64/source/rtl/rxdsp_sram_256_gated.sv $(REPO)/build/grid64/source/rtl/rxdsp_sram_512_gated.sv $(REPO)/build/grid64/source/rtl/rxdsp_sram_512_port0.sv
CLOCK_GATES_ARGS := --design rxdsp-grid64
CLOCK_GATES_SOURCE := grid64-source
# its own macro placement, with 30 um halos (doc/plan.rst, rxdsp-grid64)
export MACRO_SCRIPT := macros_grid64.tcl
export MACRO_HALO := 30
# The read registers of the phase table's and error table 1's faces stand
# up to 48 register widths along the face, where the rows within the
# clock's reach begin. Those steps come after every row of a face has been
# tried with the short ones (flow/read_registers.tcl).
export READ_REGISTER_STEPS := 24 -24 32 -32 40 -40 48 -48
export READ_REGISTER_STEPS_LAST := 1
# The two faces' buffer bands lie within each other's reach across their
# channel, so each read buffer goes to the band nearest its face
# (flow/read_buffers.tcl).
export READ_BUFFER_NEAREST_BAND := 1
# three table clock gates, port 0's alone (flow/clock_cells.tcl,
# flow/table_gate_levels.tcl)
export TABLE_GATE_COUNT := 3
# Utilization over the L starts at 46.9% on rxdsp's outline with eight 2 KB
# macros and grew 1.8 points in rxdsp's placement, so the placed design must
# lie between the starting figure and twice that growth above it.
CHECK_FLOORPLAN_RANGE := UTIL_MIN=46.9 UTIL_MAX=50.5
# floorplan-only check: tied-off clock pins apart, buffer bands in front of
# read faces beyond the clock's reach, and 0.90 mm2 of rows within 1 mm of
# the mux (scripts/check_macros.tcl)
CHECK_MACROS_SETTINGS := CLOCK_TIES=1 READ_REACH_UM=1750 ELBOW_RADIUS_UM=1000 ELBOW_ROWS_MM2=0.90
CHECK_MACROS_BREAKS := "mirror:MISS  clock pin u_capture.1..u_buffer.u_macro  *clk0" \
	"bare:MISS  read face u_phase_table.u_macro" "elbow:MISS  rows within 1000 um of the mux" \
	"tie:MISS  clock pin u_error_table.0..u_buffer.u_macro  *clk0  *driven by a tie cell"
# rxdsp-r2's settings for power and the tree (see rxdsp-r2 above)
export TABLE_GATES := near_mux
export POWER_RECOVERY_MARGIN := 0.40
export SLEW_MARGIN := 10
export CAP_MARGIN := 10
export GPL_KEEP_OVERFLOW := 0
CTS_MAX_SLEW := 0.200
export CLOCK_FIRST_STAGE := rxdsp
export SPARES_FIRM := 1
# the first stage's buf_12 on the body arm's buffer without the
# tree builder's cells between (flow/or_load.tcl)
export CLOCK_ROOT_DIRECT := 1
# the clock mux's own nets on met1 and met2 (flow/global_route.tcl)
export CLOCK_MUX_LOW_LAYERS := 1
# A clkbuf_8 21.16 um west of the notch's corner as side A's first tree
# buffer on its test mux's output (flow/or_load.tcl): its load brings
# clk_sa's narrowest pulse back to release 1.5's width at ss (record
# "Release 1.7", section "Switchover pulse").
export CLOCK_SIDE_A_BUFFER := sky130_fd_sc_hd__clkbuf_8 -21.16 -2.72
# Behind the tree, slew and capacitance first, since the spare flops'
# reset net arrives there unbuffered, and then the flow's timing repair over
# all cells, since a repair of failing paths' cells alone changed nothing
# there and left -0.671 ns (r94). On the global routes only the cells of
# failing paths change, where the flow's repair sized 3,641 cells up with
# no endpoint failing (r91) and 4,355 for two (r97). See flow/post_cts.tcl
# and tools/few_cells.tcl.
export CTS_REPAIR_DESIGN := 1
export CTS_REPAIR_ALL_CELLS := 1
export REPAIR_FEW_CELLS := 1
# No global routing reserve on met3 and met4, which no cell pin uses. The
# result FIFO's wires overflowed single tracks at the default 5%, under
# the power grid's via stacks (flow/global_route.tcl).
export ROUTE_RESERVE := 0.2 0.1 0 0
# The antenna repair's repeaters are routed again in an incremental global
# route, where r99 left one edge one track over (flow/antennas.tcl).
export ANTENNA_REROUTE := 1
# Repair on the routed layout as on rxdsp-compact, since the repairs before
# routing aim at zero and sign-off wants +0.20 ns in func_a. Drivers of nets
# over 0.65 ns of slew with the kit's maximum-RC rules go one size larger,
# then rounds of repair keep 0.3 ns of setup slack (flow/route_repair.tcl).
export ROUTE_REPAIR_SLEW := 0.65
export ROUTE_REPAIR_SETUP := 0.3
export ROUTE_REPAIR_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
else
$(error SIGNOFF_NAME must be rxdsp, rxdsp-100, rxdsp-eco1, rxdsp-r2, rxdsp-compact or rxdsp-grid64)
endif
mode_sdc = $(if $(filter rxdsp,$(1)),$(SDC),$(REPO)/constraints/$(1).sdc)

# run-time copies of the SRAM views
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/views/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/views/$(macro).lib)
SRAM_VIEWS := $(SRAM_LEFS) $(SRAM_LIBS)

include tools/flow.mk
include tools/equivalence.mk

# rxdsp-eco1's RTL and testbench: the released files with the patches of
# eco/ applied in a copy
ECO_SOURCE := $(REPO)/build/eco1/source
ECO_SOURCE_STAMP := $(ECO_SOURCE)/patched.txt
$(ECO_SOURCE_STAMP): $(wildcard $(REPO)/rtl/*.sv) $(REPO)/tb/rxdsp_tb.sv $(REPO)/eco/rtl.patch $(REPO)/eco/tb.patch
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(REPO)/rtl $(REPO)/tb $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 -F0 --no-backup-if-mismatch < $(REPO)/eco/rtl.patch \
	&& patch -p1 -F0 --no-backup-if-mismatch < $(REPO)/eco/tb.patch
	echo "$(REPO)/eco/rtl.patch $(REPO)/eco/tb.patch" > $@

$(filter $(ECO_SOURCE)/%,$(RTL_FILES)): $(ECO_SOURCE_STAMP) ;

.PHONY: eco-source
eco-source: $(ECO_SOURCE_STAMP)

# rxdsp-r2's RTL and testbench: revision 1's, with the patches of
# revision2/ applied on top in a copy
R2_SOURCE := $(REPO)/build/r2/source
R2_SOURCE_STAMP := $(R2_SOURCE)/patched.txt
R2_PATCHES := $(REPO)/eco/rtl.patch $(REPO)/eco/tb.patch $(REPO)/revision2/rtl.patch $(REPO)/revision2/tb.patch
# The copy is made afresh beside the old one, and only files whose content
# has changed are replaced, so that the netlist is built again only then.
$(R2_SOURCE_STAMP): $(wildcard $(REPO)/rtl/*.sv) $(REPO)/tb/rxdsp_tb.sv $(R2_PATCHES)
	rm -rf $(R2_SOURCE).new
	mkdir -p $(R2_SOURCE).new $(R2_SOURCE)
	cp -r $(REPO)/rtl $(REPO)/tb $(R2_SOURCE).new/
	cd $(R2_SOURCE).new && for patch in $(R2_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mkdir -p $(R2_SOURCE)/rtl $(R2_SOURCE)/tb
	for file in $(R2_SOURCE)/rtl/*.sv $(R2_SOURCE)/tb/*.sv; do \
	  [ -f "$$file" ] || continue; \
	  [ -f $(R2_SOURCE).new/$${file#$(R2_SOURCE)/} ] || rm $$file; \
	done
	cd $(R2_SOURCE).new && for file in rtl/*.sv tb/*.sv; do \
	  cmp -s $$file $(R2_SOURCE)/$$file || cp $$file $(R2_SOURCE)/$$file; \
	done
	rm -rf $(R2_SOURCE).new
	echo "$(R2_PATCHES)" > $@

$(filter $(R2_SOURCE)/%,$(RTL_FILES)): $(R2_SOURCE_STAMP) ;

.PHONY: r2-source
r2-source: $(R2_SOURCE_STAMP)

# rxdsp-grid64's RTL and testbench: rxdsp-r2's, with the patches of grid64/
# applied on top in a copy, replaced file by file as rxdsp-r2's
GRID64_SOURCE := $(REPO)/build/grid64/source
GRID64_SOURCE_STAMP := $(GRID64_SOURCE)/patched.txt
GRID64_PATCHES := $(R2_PATCHES) $(REPO)/grid64/rtl.patch $(REPO)/grid64/tb.patch
$(GRID64_SOURCE_STAMP): $(wildcard $(REPO)/rtl/*.sv) $(REPO)/tb/rxdsp_tb.sv $(GRID64_PATCHES)
	rm -rf $(GRID64_SOURCE).new
	mkdir -p $(GRID64_SOURCE).new $(GRID64_SOURCE)
	cp -r $(REPO)/rtl $(REPO)/tb $(GRID64_SOURCE).new/
	cd $(GRID64_SOURCE).new && for patch in $(GRID64_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mkdir -p $(GRID64_SOURCE)/rtl $(GRID64_SOURCE)/tb
	for file in $(GRID64_SOURCE)/rtl/*.sv $(GRID64_SOURCE)/tb/*.sv; do \
	  [ -f "$$file" ] || continue; \
	  [ -f $(GRID64_SOURCE).new/$${file#$(GRID64_SOURCE)/} ] || rm $$file; \
	done
	cd $(GRID64_SOURCE).new && for file in rtl/*.sv tb/*.sv; do \
	  cmp -s $$file $(GRID64_SOURCE)/$$file || cp $$file $(GRID64_SOURCE)/$$file; \
	done
	rm -rf $(GRID64_SOURCE).new
	echo "$(GRID64_PATCHES)" > $@

$(filter $(GRID64_SOURCE)/%,$(RTL_FILES)): $(GRID64_SOURCE_STAMP) ;

.PHONY: grid64-source
grid64-source: $(GRID64_SOURCE_STAMP)

.PHONY: synth floorplan place cts grt route finish gds picture routed-picture readme-picture \
	check-floorplan check-floorplan-bad clean versions signoff signoff-run scan-shift \
	reset-check switchover clock-skew clock-gates views views-bad signoff-design
.DELETE_ON_ERROR:

$(SRAM_VIEWS) &: $(FLOW_DIR)/macro_views.py
	python3 $(FLOW_DIR)/macro_views.py $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros $(BUILD)/views

synth: $(NETLIST)

# outline from the synthesized area, or a fixed side with the utilization
# that it gives; rxdsp-eco1 takes its base's
ifneq ($(SIGNOFF_NAME),rxdsp-eco1)
$(BUILD)/outline.mk: $(NETLIST) $(REPO)/scripts/outline.tcl $(FLOW_DIR)/scan_map.tcl
	REPO=$(REPO) OUTLINE_DIR=$(BUILD) DESIGN_NAME=$(DESIGN) NETLIST=$(NETLIST) OUTLINE_SIDE=$(OUTLINE_SIDE) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" \
	openroad -exit -no_init $(REPO)/scripts/outline.tcl > $(BUILD)/outline.log 2>&1
	cat $(BUILD)/outline.txt
endif

# the team's hooks and settings of each stage
FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DIR)/,config.mk clock_hold.tcl floorplan.tcl geometry.tcl scan_swap.tcl \
	scan_map.tcl macros.tcl macros_compact.tcl macros_grid64.tcl macro_procs.tcl pins.tcl tapcell.tcl buffer_bands.tcl clock_cells.tcl pdn.tcl power_pins.tcl \
	fastroute.tcl)
PLACE_SCRIPTS := $(addprefix $(FLOW_DIR)/,first_placement.tcl read_registers.tcl read_buffers.tcl \
	macro_inputs.tcl scan_stitch.tcl clock_trees.tcl padding.tcl spares.tcl)
CTS_SCRIPTS := $(addprefix $(FLOW_DIR)/,cts.mk clock_arms.tcl padding.tcl post_cts.tcl clock_trees.tcl \
	table_gate_levels.tcl first_stage.tcl or_load.tcl) $(REPO)/tools/few_cells.tcl
GRT_SCRIPTS := $(addprefix $(FLOW_DIR)/,route.mk global_route.tcl antennas.tcl north_balance.tcl clock_trees.tcl) \
	$(REPO)/tools/few_cells.tcl
ROUTE_SCRIPTS := $(addprefix $(FLOW_DIR)/,route.mk route_repair.tcl)
FINISH_SCRIPTS := $(FLOW_DIR)/finish.mk

# Each stage starts afresh, and clears the stages after it, when its inputs
# or the team's hooks change.
$(ORFS_RESULTS)/2_floorplan.odb: $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/outline.mk $(FLOORPLAN_SCRIPTS)
	rm -f $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_* $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) floorplan

$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	rm -f $(ORFS_RESULTS)/3_* $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) place

$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_place.odb $(CTS_SCRIPTS) $(CTS_OPTIONS)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) cts

$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb $(GRT_SCRIPTS)
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) grt

$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS)
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) route

ifneq ($(SIGNOFF_NAME),rxdsp-eco1)
$(ORFS_RESULTS)/6_final.odb: $(ORFS_RESULTS)/5_route.odb $(FINISH_SCRIPTS)
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) $(ORFS_LOGS)/6_report.log $(ORFS_RESULTS)/6_final.sdc
GDS_STEP := gds
else
# rxdsp-eco1: a metal-only change on rxdsp's routed base. The change list
# names nets of that base, so it is found again from the base and must equal
# the committed one. The change is applied to the base's DEF, the changed
# nets are routed on met1 to met3 while every other net is held as special
# wiring, and their routes are spliced back. The flow's final step then
# writes the database, netlist and GDS from it, as for a routed design.
ECO1_BASE := $(REPO)/build/flow
ECO1_BASE_RESULTS := $(ECO1_BASE)/orfs/results/sky130hd/$(DESIGN)/base
ECO1_WORK := $(BUILD)/eco
ECO1_CHANGES := $(REPO)/eco/rxdsp-eco1.changes
ECO1_LEFS = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)"

$(ECO1_BASE)/def/6_final.def $(ECO1_BASE_RESULTS)/6_final.v $(ECO1_BASE_RESULTS)/6_1_fill.sdc \
	$(ECO1_BASE_RESULTS)/5_route.sdc &:
	$(MAKE) --no-print-directory SIGNOFF_NAME=rxdsp finish gds

# the base's placed DEF, which the floorplan check reads
$(ECO1_BASE)/def/3_place.def:
	$(MAKE) --no-print-directory SIGNOFF_NAME=rxdsp $@

$(BUILD)/outline.mk: $(ECO1_BASE)/def/6_final.def
	mkdir -p $(@D)
	cp $(ECO1_BASE)/outline.mk $@

$(ECO1_WORK)/changes.txt: $(ECO1_BASE)/def/6_final.def $(ECO1_BASE_RESULTS)/6_final.v $(FLOW_DIR)/eco_change_list.py
	mkdir -p $(@D)
	python3 $(FLOW_DIR)/eco_change_list.py $(ECO1_BASE_RESULTS)/6_final.v $(ECO1_BASE)/def/6_final.def $(PDK_ROOT) \
	$@ --base-name "rxdsp's routed base"
	diff $(ECO1_CHANGES) $@ || { echo "eco: $(ECO1_CHANGES) is not the change list of this base"; exit 1; }

$(ECO1_WORK)/patched.def $(ECO1_WORK)/changed.txt &: $(ECO1_BASE)/def/6_final.def $(ECO1_WORK)/changes.txt \
	$(FLOW_DIR)/eco_connect.tcl $(SRAM_LEFS)
	$(ECO1_LEFS) BASE_DEF=$(ECO1_BASE)/def/6_final.def CHANGE_LIST=$(ECO1_CHANGES) \
	CHANGED_NETS=$(ECO1_WORK)/changed.txt PATCHED_DEF=$(ECO1_WORK)/patched.def \
	openroad -exit -no_init $(FLOW_DIR)/eco_connect.tcl > $(ECO1_WORK)/connect.log 2>&1 \
	|| (tail -20 $(ECO1_WORK)/connect.log; exit 1)
	grep '^eco connect' $(ECO1_WORK)/connect.log

$(ECO1_WORK)/scratch.def: $(ECO1_WORK)/patched.def $(ECO1_WORK)/changed.txt $(FLOW_DIR)/eco_def.py
	python3 $(FLOW_DIR)/eco_def.py hold $(ECO1_WORK)/patched.def $(ECO1_WORK)/changed.txt $@

$(ECO1_WORK)/eco.def: $(ECO1_WORK)/patched.def $(ECO1_WORK)/routed_scratch.def $(ECO1_WORK)/changed.txt $(FLOW_DIR)/eco_def.py
	python3 $(FLOW_DIR)/eco_def.py splice $(ECO1_WORK)/patched.def $(ECO1_WORK)/routed_scratch.def \
	$(ECO1_WORK)/changed.txt $@

# routing of the changed nets, and the routed ECO as the flow's filled
# database (tools/eco.mk), then the flow's final step
include tools/eco.mk

$(ORFS_RESULTS)/6_final.odb: $(ORFS_RESULTS)/6_1_fill.odb $(FINISH_SCRIPTS) $(BUILD)/outline.mk
	$(ORFS_MAKE) do-6_report do-6_final.sdc
GDS_STEP := do-gds
endif

# Run-time copy of the platform's KLayout technology for the merge, which
# then draws no placement or routing blockages, the notch's among them, into
# the GDS
KLAYOUT_TECH := $(BUILD)/klayout/sky130hd.lyt
$(KLAYOUT_TECH): $(PLATFORM_DIR)/sky130hd.lyt
	mkdir -p $(@D)
	sed -e 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' \
	-e 's|<produce-blockages>true<|<produce-blockages>false<|' $< > $@
	grep -q '<produce-placement-blockages>false<' $@ && grep -q '<produce-blockages>false<' $@

# The flow's own merge of the cells' and SRAMs' layouts into the routed DEF,
# with the L as the outline. The DEF's die is the square, which the merge
# would draw as the outline over the notch.
$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_final.odb $(FINISH_SCRIPTS) $(KLAYOUT_TECH) \
	$(FLOW_DIR)/gds_outline.py $(FLOW_DIR)/outline_geometry.py
	$(ORFS_MAKE) $(GDS_STEP)
	$(PYTHON_EXE) $(FLOW_DIR)/gds_outline.py $@ $(ORFS_RESULTS)/6_final.def

floorplan: $(BUILD)/def/2_floorplan.def

place: $(BUILD)/def/3_place.def $(foreach mode,rxdsp $(MODES),$(BUILD)/timing/$(mode).rpt)

cts: $(BUILD)/timing/4_cts/summary.txt

grt: $(BUILD)/timing/5_1_grt/summary.txt

route: $(ORFS_RESULTS)/5_route.odb

# DEF and netlist of the routed design for sign-off
finish: $(BUILD)/def/6_final.def $(ORFS_RESULTS)/6_final.v $(BUILD)/timing/6_final/summary.txt

$(ORFS_RESULTS)/6_final.v: $(ORFS_RESULTS)/6_final.odb

gds: $(ORFS_RESULTS)/6_final.gds

# picture of the placed design
$(BUILD)/picture/rxdsp_placed.png: $(BUILD)/def/3_place.def $(FLOW_DIR)/picture.tcl
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" \
	DEF_FILE=$< IMAGE=$@ openroad -exit -no_init $(FLOW_DIR)/picture.tcl \
	> $(BUILD)/picture/picture.log 2>&1

picture: $(BUILD)/picture/rxdsp_placed.png

# picture of the floorplan alone, macros, rows and pins
$(BUILD)/picture/rxdsp_floorplan.png: $(BUILD)/def/2_floorplan.def $(FLOW_DIR)/picture.tcl
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" \
	DEF_FILE=$< IMAGE=$@ openroad -exit -no_init $(FLOW_DIR)/picture.tcl \
	> $(BUILD)/picture/floorplan_picture.log 2>&1

doc/figures/$(SIGNOFF_NAME)_floorplan.png: $(BUILD)/picture/rxdsp_floorplan.png
	convert $< -resize 800x800 -colors 64 $@

floorplan-picture: doc/figures/$(SIGNOFF_NAME)_floorplan.png

.PHONY: floorplan-picture

# picture of the routed design
$(BUILD)/picture/rxdsp_routed.png: $(BUILD)/def/6_final.def $(FLOW_DIR)/picture.tcl
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" \
	DEF_FILE=$< IMAGE=$@ openroad -exit -no_init $(FLOW_DIR)/picture.tcl \
	> $(BUILD)/picture/routed_picture.log 2>&1

routed-picture: $(BUILD)/picture/rxdsp_routed.png

# the small copy that the README shows
doc/figures/$(SIGNOFF_NAME)_placed.png: $(BUILD)/picture/rxdsp_placed.png
	convert $< -resize 800x800 -colors 64 $@

doc/figures/$(SIGNOFF_NAME)_routed.png: $(BUILD)/picture/rxdsp_routed.png
	convert $< -resize 800x800 -colors 64 $@

# rxdsp-eco1 has no placement of its own: its placed picture would place the
# patched netlist in its flow folder and clear the routed results there.
readme-picture: $(if $(filter rxdsp-eco1,$(SIGNOFF_NAME)),,doc/figures/$(SIGNOFF_NAME)_placed.png) \
	doc/figures/$(SIGNOFF_NAME)_routed.png

# rxdsp-compact's routed layout beside rxdsp's, both at 0.142 px a um
# (rxdsp's 2,815.2 um in 400 px, rxdsp-compact's 2,502.4 um in 356 px)
doc/figures/rxdsp-compact_beside_rxdsp.png: doc/figures/rxdsp_routed.png doc/figures/rxdsp-compact_routed.png
	convert \( doc/figures/rxdsp_routed.png -resize 400x400 \) -size 12x400 xc:white \
	  \( doc/figures/rxdsp-compact_routed.png -resize 356x356 \) \
	  -background white -gravity south +append -colors 64 $@

beside-picture: doc/figures/rxdsp-compact_beside_rxdsp.png

.PHONY: beside-picture

# the placed design with a yellow ring round each spare cluster
$(BUILD)/picture/rxdsp_spares.png: $(BUILD)/def/3_place.def $(FLOW_DIR)/spare_picture.tcl
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" \
	DEF_FILE=$< IMAGE=$(BUILD)/picture/spares_plain.png MARKS=$(BUILD)/picture/spare_marks.txt \
	openroad -exit -no_init $(FLOW_DIR)/spare_picture.tcl > $(BUILD)/picture/spare_picture.log 2>&1
	convert $(BUILD)/picture/spares_plain.png -fill none -stroke yellow -strokewidth 4 \
	-draw "$$(awk '{ printf "circle %d,%d %d,%d ", $$2, $$3, $$2 + 12, $$3 }' $(BUILD)/picture/spare_marks.txt)" $@

doc/figures/$(SIGNOFF_NAME)_spares.png: $(BUILD)/picture/rxdsp_spares.png
	convert $< -resize 800x800 -colors 64 $@

spare-picture: doc/figures/$(SIGNOFF_NAME)_spares.png

# floorplan checks on the placed design, and once on a broken copy;
# rxdsp-eco1's placement is its base's, which the frozen check holds to, so
# its floorplan check reads the base's placed DEF
PLACED_DEF := $(if $(filter rxdsp-eco1,$(SIGNOFF_NAME)),$(REPO)/build/flow/def/3_place.def,$(BUILD)/def/3_place.def)
CHECK_FLOORPLAN_RANGE ?=
CHECK_FLOORPLAN = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" $(CHECK_FLOORPLAN_RANGE) \
	DEF_FILE=$(PLACED_DEF) openroad -exit -no_init $(REPO)/scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN)

# It must fail by its checks, not by an error of its own.
# rxdsp-compact and rxdsp-grid64 also remove half their cells, which must
# fail their own range.
comma := ,
CHECK_FLOORPLAN_BREAKS := halo,orient,pin,chain,spare$(if $(filter rxdsp-compact rxdsp-grid64,$(SIGNOFF_NAME)),$(comma)util)

check-floorplan-bad: $(PLACED_DEF)
	BREAK=$(CHECK_FLOORPLAN_BREAKS) $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -E '^(break|MISS|check_floorplan)' $(BUILD)/check_floorplan_bad.log; \
	test $$status -ne 0 && grep -q '^check_floorplan: [0-9]* misses' $(BUILD)/check_floorplan_bad.log \
	$(if $(filter rxdsp-compact rxdsp-grid64,$(SIGNOFF_NAME)),&& grep -q '^MISS  utilization' $(BUILD)/check_floorplan_bad.log)

# The floorplan alone, before placement: each macro's box, the channels, the
# rows by region, each used read face's distance to its rows, each SRAM clock
# pin's distance from the mux and the pins by edge. Each break must fail by
# the check's own miss: error table 1 moved into the corner on its clock pin,
# rows taken from before a read face on that face. rxdsp-grid64 sets its own
# checks and breaks in its settings above.
CHECK_MACROS_SETTINGS ?=
CHECK_MACROS_BREAKS ?= "corner:MISS  clock pin u_error_table.1..u_buffer.u_macro" \
	"face:MISS  read face u_error_table.0..u_buffer.u_macro"
CHECK_MACROS = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" $(CHECK_MACROS_SETTINGS) \
	DEF_FILE=$(BUILD)/def/2_floorplan.def openroad -exit -no_init $(REPO)/scripts/check_macros.tcl

check-macros: $(BUILD)/def/2_floorplan.def
	mkdir -p $(REPORTS)
	$(CHECK_MACROS) > $(REPORTS)/check_macros.rpt 2>&1; status=$$?; cat $(REPORTS)/check_macros.rpt; exit $$status

check-macros-bad: $(BUILD)/def/2_floorplan.def
	mkdir -p $(CHECKS)
	for case in $(CHECK_MACROS_BREAKS); do \
	  fault=$${case%%:*}; expected=$${case#*:}; log=$(CHECKS)/check_macros_bad_$$fault.log; \
	  BREAK=$$fault $(CHECK_MACROS) > $$log 2>&1; status=$$?; grep -E '^(break|MISS|check_macros)' $$log; \
	  test $$status -ne 0 && grep -q '^check_macros: [0-9]* misses' $$log && grep -q "^$$expected" $$log \
	  || { echo "check-macros-bad: the $$fault break was not caught"; exit 1; }; \
	done

.PHONY: check-macros check-macros-bad

# Spare cells of the final layout: on the placed and routed base, and on
# rxdsp-eco1 with its change list. Each break must fail by the check's own
# misses.
CHECK_SPARES = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" \
	openroad -exit -no_init $(REPO)/scripts/check_spares.tcl
SPARE_CHANGES := $(if $(filter rxdsp-eco1,$(SIGNOFF_NAME)),CHANGE_LIST=$(REPO)/eco/rxdsp-eco1.changes)

check-spares: $(BUILD)/def/6_final.def $(if $(SPARE_CHANGES),,$(BUILD)/def/3_place.def)
	$(if $(SPARE_CHANGES),,DEF_FILE=$(BUILD)/def/3_place.def $(CHECK_SPARES) &&) \
	$(SPARE_CHANGES) DEF_FILE=$(BUILD)/def/6_final.def $(CHECK_SPARES)

check-spares-placed: $(BUILD)/def/3_place.def
	DEF_FILE=$(BUILD)/def/3_place.def $(CHECK_SPARES)

check-spares-bad: $(BUILD)/def/6_final.def
	for fault in prefix open reach; do \
	  BREAK=$$fault $(SPARE_CHANGES) DEF_FILE=$(BUILD)/def/6_final.def $(CHECK_SPARES) \
	  > $(BUILD)/check_spares_bad_$$fault.log 2>&1; status=$$?; \
	  grep -E '^(break|MISS|check_spares)' $(BUILD)/check_spares_bad_$$fault.log; \
	  test $$status -ne 0 && grep -q '^check_spares: FAIL, [0-9]* misses' $(BUILD)/check_spares_bad_$$fault.log \
	  || { echo "check-spares-bad: the $$fault break was not caught"; exit 1; }; \
	done

# map of the spare cells for later ECOs, from the routed base
doc/spare_map.rst: build/flow/def/6_final.def $(REPO)/scripts/spare_map.tcl
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" DEF_FILE=build/flow/def/6_final.def \
	MAP_FILE=$(REPO)/$@ openroad -exit -no_init $(REPO)/scripts/spare_map.tcl

.PHONY: check-spares check-spares-placed check-spares-bad scan-shift-bad-spare spare-picture

# sign-off and the project's own checks on the routed design
SIGNOFF_PARASITICS := $(REPO)/build/signoff/$(SIGNOFF_NAME)/parasitics
FINAL_NETLIST := $(ORFS_RESULTS)/6_final.v

# SDF of the routed netlist at each corner, with sign-off's parasitics
SWITCH_CORNERS := ss_100C_1v60 ff_n40C_1v95
$(REPORTS)/rxdsp_%.sdf: $(FINAL_NETLIST) $(REPO)/scripts/switchover/write_sdf.tcl $(SIGNOFF_PARASITICS)/%.spef
	mkdir -p $(REPORTS)
	CORNER=$* NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_PARASITICS)/$*.spef \
	SDF=$@ REPO=$(REPO) sta -exit $(REPO)/scripts/switchover/write_sdf.tcl > $(REPORTS)/sdf_$*.log 2>&1

signoff-run: gds finish $(NETLIST)
	signoff run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_ARGS)

SCAN_CHAIN_REPORT := $(if $(filter rxdsp-eco1,$(SIGNOFF_NAME)),$(ECO1_BASE)/orfs,$(ORFS_WORK))/reports/sky130hd/$(DESIGN)/base/scan_chains.txt

scan-shift: finish
	scripts/scan_shift/run.sh --netlist $(FINAL_NETLIST) --work $(CHECKS)/scan_shift \
	--flow-chains $(SCAN_CHAIN_REPORT)

# A spare flop renamed without its prefix must fail the chain count.
scan-shift-bad-spare: finish
	scripts/scan_shift/run.sh --netlist $(FINAL_NETLIST) --work $(CHECKS)/scan_shift --bad-spare \
	> $(CHECKS)/scan_shift_bad_spare.log 2>&1; status=$$?; cat $(CHECKS)/scan_shift_bad_spare.log; \
	test $$status -ne 0 && grep -q '^scan_chains: the chains hold [0-9]* of [0-9]* scan flops' $(CHECKS)/scan_shift_bad_spare.log

reset-check: finish
	scripts/reset_check/run.sh --netlist $(FINAL_NETLIST) --work $(CHECKS)/reset_check

# register port, point and crossing latencies of the RTL against their bounds
latency:
	scripts/latency/run.sh --work $(CHECKS)/latency

# The table read's bound at 90 MHz, one cycle tighter, must fail alone.
latency-bad:
	mkdir -p $(CHECKS)
	scripts/latency/run.sh --work $(CHECKS)/latency --bad > $(CHECKS)/latency_bad.log 2>&1; status=$$?; \
	cat $(CHECKS)/latency_bad.log; \
	test $$status -ne 0 && grep -q '^latency: FAIL, 1 problem;' $(CHECKS)/latency_bad.log \
	&& grep -q '^table_read_to_ack  *sa .* EXCEEDS$$' $(CHECKS)/latency_bad.log

.PHONY: latency latency-bad

SWITCHOVER := scripts/switchover/run.sh --period-a $(SAMPLE_A_PERIOD) --work $(CHECKS)/switchover

switchover: finish $(foreach corner,$(SWITCH_CORNERS),$(REPORTS)/rxdsp_$(corner).sdf)
	status=0; \
	$(SWITCHOVER) --report $(REPORTS)/switchover_rtl.rpt || status=1; \
	$(SWITCHOVER) --netlist $(FINAL_NETLIST) --sdf $(REPORTS)/rxdsp_ss_100C_1v60.sdf \
	  --corner ss_100C_1v60 --report $(REPORTS)/switchover_ss.rpt || status=1; \
	$(SWITCHOVER) --netlist $(FINAL_NETLIST) --sdf $(REPORTS)/rxdsp_ff_n40C_1v95.sdf \
	  --corner ff_n40C_1v95 --report $(REPORTS)/switchover_ff.rpt || status=1; \
	exit $$status

# Each reset asserted across a cycle of the other domain's clock, on the
# routed netlist with the slow corner's delays
reset-race: finish $(REPORTS)/rxdsp_ss_100C_1v60.sdf
	scripts/reset_race/run.sh --netlist $(FINAL_NETLIST) --sdf $(REPORTS)/rxdsp_ss_100C_1v60.sdf \
	  --corner ss_100C_1v60 --work $(CHECKS)/reset_race --report $(REPORTS)/reset_race_ss.rpt --jobs 4

# A routed netlist whose resets clear the running domain between its clock
# edges, given with its SDF, must fail on trials and not on a fault of the
# run. The table, CLK_SEL and count cases show it at a coarse step.
reset-race-bad:
	@test -n "$(RACE_BAD_NETLIST)" && test -n "$(RACE_BAD_SDF)" \
	  || { echo "reset-race-bad: set RACE_BAD_NETLIST and RACE_BAD_SDF"; exit 2; }
	mkdir -p $(CHECKS)
	scripts/reset_race/run.sh --netlist $(RACE_BAD_NETLIST) --sdf $(RACE_BAD_SDF) --cases "table clk_sel count" \
	  --step 0.25 --work $(CHECKS)/reset_race_bad --report $(CHECKS)/reset_race_bad.rpt --jobs 4 \
	  > $(CHECKS)/reset_race_bad.log 2>&1; status=$$?; \
	cat $(CHECKS)/reset_race_bad.log; \
	test $$status -ne 0 && grep -q '^reset_race: FAIL, [0-9]* trials failed' $(CHECKS)/reset_race_bad.log

.PHONY: reset-race reset-race-bad

clock-skew: finish
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) scripts/clock_skew.sh --def $(BUILD)/def/6_final.def \
	--spef-dir $(SIGNOFF_PARASITICS) --modes "$(CLOCK_SKEW_MODES)" --views $(BUILD)/views \
	--work $(BUILD)/skew --report $(REPORTS)/clock_skew.rpt --jobs 3

# Workload power and static IR drop at the typical corner, with the limits'
# 8 mW added to each SRAM, for rxdsp-r2's and rxdsp-grid64's goals. The
# activity covers the whole workload run, as sign-off's power figure does. It
# stands in for sign-off's power and ir checks on rxdsp-grid64, whose locked
# limits also name the 1 KB SRAM that the derivative no longer has.
POWER_IR_WORK := $(REPO)/build/power-ir-$(patsubst rxdsp-%,%,$(SIGNOFF_NAME))
POWER_IR_SOURCE := $(if $(filter rxdsp-grid64,$(SIGNOFF_NAME)),grid64-source,r2-source)
POWER_IR := scripts/power_ir/run.sh --config signoff/$(SIGNOFF_NAME).toml --build $(BUILD) \
	--source $(if $(filter rxdsp-grid64,$(SIGNOFF_NAME)),$(GRID64_SOURCE),$(R2_SOURCE)) --parasitics $(SIGNOFF_PARASITICS) \
	--power-max 140.6 --cell-power-max 51.01 --work $(POWER_IR_WORK) --jobs 3

power-ir: finish $(POWER_IR_SOURCE)
	mkdir -p $(REPORTS)
	$(POWER_IR) --report $(REPORTS)/power_ir.rpt

# With one supply source a rail, on the activity of the last good run, the
# check must fail on the drop.
power-ir-bad: $(POWER_IR_SOURCE)
	mkdir -p $(POWER_IR_WORK)
	$(POWER_IR) --bad --reuse-activity > $(POWER_IR_WORK)/power_ir_bad.log 2>&1; status=$$?; \
	cat $(POWER_IR_WORK)/power_ir_bad.log; \
	test $$status -ne 0 && grep -q '^power_ir: FAIL (.*ir_drop' $(POWER_IR_WORK)/power_ir_bad.log

.PHONY: power-ir power-ir-bad

# clock gates on the RTL, with monitors that the bench itself may not bind
CLOCK_GATES_ARGS ?=
CLOCK_GATES_SOURCE ?=

clock-gates: $(CLOCK_GATES_SOURCE)
	scripts/clock_gates/run.sh $(CLOCK_GATES_ARGS) --report $(REPORTS)/clock_gates.rpt

# Each planted fault must fail every run, caught by the monitor meant for it.
# A table gate's test enable tied low is run through the shift alone, the
# only run that raises scan_en.
CLOCK_GATES_BAD := inverted:u_phase_monitor open:u_lane_monitor \
	$(if $(filter rxdsp-r2 rxdsp-grid64,$(SIGNOFF_NAME)),table_open:u_table_monitor table_test_low:u_table_monitor)

clock-gates-bad: $(CLOCK_GATES_SOURCE)
	mkdir -p $(CHECKS)
	for case in $(CLOCK_GATES_BAD); do \
	  bad=$${case%%:*}; monitor=$${case#*:}; log=$(CHECKS)/clock_gates_bad_$$bad.log; \
	  scripts/clock_gates/run.sh $(CLOCK_GATES_ARGS) --bad $$bad > $$log 2>&1; status=$$?; \
	  runs=$$(grep -E '^(workload|scan|regs|shift) ' $$log); echo "$$runs" | cut -c1-160; \
	  test $$status -eq 1 && test -n "$$runs" && ! echo "$$runs" | grep -v -q "FAIL, .*\.$$monitor: " \
	  || { echo "clock-gates-bad: the $$bad fault was not caught by $$monitor"; exit 1; }; \
	done

.PHONY: clock-gates-bad

# Sign-off power by class of cell and by unit, beside a second design's run.
# POWER_COMPARE_RUN= (empty) prints the first run alone.
POWER_RUN ?= $(REPO)/build/signoff/$(SIGNOFF_NAME)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_COMPARE_RUN ?= $(REPO)/build/signoff/rxdsp-100
POWER_COMPARE_NETLIST ?= $(REPO)/build/flow-100/orfs/results/sky130hd/$(DESIGN)/base/6_final.v
POWER_REPORT := $(REPORTS)/power_breakdown.rpt

# rxdsp-grid64's power check stops after it has written its instance table
# (signoff/pending), so its report holds no power figures to compare with.
POWER_TABLE_ONLY := $(if $(filter rxdsp-grid64,$(SIGNOFF_NAME)),--table-only)

power-breakdown:
	mkdir -p $(REPORTS)
	python3 scripts/power_breakdown.py $(POWER_RUN) $(POWER_NETLIST) $(POWER_TABLE_ONLY) --label $(notdir $(POWER_RUN)) \
	  $(if $(POWER_COMPARE_RUN),--compare $(POWER_COMPARE_RUN) $(POWER_COMPARE_NETLIST) \
	  --label2 $(notdir $(POWER_COMPARE_RUN))) > $(POWER_REPORT) 2>&1; \
	status=$$?; cat $(POWER_REPORT); exit $$status

# A copy of the instance table with one cell of no class must fail by that cell.
power-breakdown-bad:
	mkdir -p $(REPORTS)
	python3 scripts/power_breakdown.py $(POWER_RUN) $(POWER_NETLIST) $(POWER_TABLE_ONLY) --bad \
	  > $(REPORTS)/power_breakdown_bad.log 2>&1; status=$$?; cat $(REPORTS)/power_breakdown_bad.log; \
	test $$status -ne 0 && grep -q '_frob, in the netlist) fits no class$$' $(REPORTS)/power_breakdown_bad.log

.PHONY: power-breakdown power-breakdown-bad

# hand-off views for the receiver ASIC's top level
VIEWS_DIR := $(BUILD)/views_out
VIEWS_WORK := $(BUILD)/views_work
FINAL_DEF := $(BUILD)/def/6_final.def
FINAL_ODB := $(ORFS_RESULTS)/6_final.odb
FINAL_GDS := $(ORFS_RESULTS)/6_final.gds
SIGNOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
VIEW_MODES := $(MODES)
VIEW_CORNERS_func_a100 := $(SIGNOFF_CORNERS)
VIEW_CORNERS_func_a := $(SIGNOFF_CORNERS)
VIEW_CORNERS_func_b := $(SIGNOFF_CORNERS)
VIEW_CORNERS_scan_shift := ss_100C_1v60 ff_n40C_1v95
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS_$(mode)),\
	$(VIEWS_DIR)/rxdsp_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/rxdsp_$(mode).sdc)
VIEW_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(VIEWS_DIR)/rxdsp_$(corner).spef)
VIEW_NETLISTS := $(VIEWS_DIR)/rxdsp.v $(VIEWS_DIR)/rxdsp_pg.v
VIEW_REPORTS := $(foreach design,rtl ss ff,$(VIEWS_DIR)/switchover_$(design).rpt)
VIEW_FILES := $(VIEWS_DIR)/rxdsp.gds $(VIEWS_DIR)/rxdsp.lef $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_NETLISTS) \
	$(VIEW_SPEFS) $(VIEW_REPORTS) $(VIEWS_DIR)/check.txt

# names of the runs for the manifest, such as LAYOUT_RUN=r19 SIGNOFF_RUN=s3
LAYOUT_RUN ?=
SIGNOFF_RUN ?=

# Stand-alone constraints of each mode, resolved on the routed design with
# sign-off's parasitics at every corner
$(VIEW_SDCS): $(VIEWS_DIR)/rxdsp_%.sdc: $(REPO)/constraints/%.sdc $(SDC) $(FINAL_DEF) $(SRAM_VIEWS) \
	$(foreach corner,$(SIGNOFF_CORNERS),$(SIGNOFF_PARASITICS)/$(corner).spef) $(FLOW_DIR)/views_sdc.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" DEF_FILE=$(FINAL_DEF) \
	CORNERS="$(SIGNOFF_CORNERS)" CELL_LIB_DIR=$(CELL_LIB_DIR) SRAM_LIBS="$(SRAM_LIBS)" \
	SPEF_DIR=$(SIGNOFF_PARASITICS) MODE=$* MODE_SDC=$< HANDOFF_SDC=$@ RESOLVED_SDC=$(VIEWS_WORK)/$*_resolved.sdc \
	openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/views_sdc.tcl > $(VIEWS_WORK)/$*_sdc.log 2>&1 \
	|| (tail -20 $(VIEWS_WORK)/$*_sdc.log; exit 1)

# The models' constraints leave out the ports' driving cells, which a model
# would count into every arc from a clock port.
$(VIEWS_WORK)/model_%.sdc: $(VIEWS_DIR)/rxdsp_%.sdc
	sed '/^ *set_driving_cell/d' $< > $@

# timing models, one session for each mode and corner, and the netlist with
# supply pins
include tools/views.mk

# as the flow left them, and sign-off's extraction at each corner
$(VIEWS_DIR)/rxdsp.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rxdsp.v: $(FINAL_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_SPEFS): $(VIEWS_DIR)/rxdsp_%.spef: $(SIGNOFF_PARASITICS)/%.spef
	mkdir -p $(@D)
	cp $< $@

# switchover on the RTL and on the routed netlist at ss and ff, from make switchover
$(VIEW_REPORTS): $(VIEWS_DIR)/switchover_%.rpt: $(REPORTS)/switchover_%.rpt
	mkdir -p $(@D)
	cp $< $@

# How far each fast model's clock-to-output lies above the block's own early
# arrival, which the model cannot give since it holds one delay for each arc
HOLD_MODELS := $(foreach mode,$(VIEW_MODES),rxdsp_$(mode)_ff_n40C_1v95)

$(VIEWS_WORK)/hold_rxdsp_%_ff_n40C_1v95.txt: $(VIEWS_DIR)/rxdsp_%_ff_n40C_1v95.lib $(VIEWS_WORK)/model_%.sdc \
	$(FINAL_DEF) $(SIGNOFF_PARASITICS)/ff_n40C_1v95.spef $(FLOW_DIR)/views_hold_flat.tcl $(FLOW_DIR)/views_hold_model.tcl
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" DEF_FILE=$(FINAL_DEF) \
	LIBS="$(CORNER_LIB_ff) $(SRAM_LIBS)" SPEF=$(SIGNOFF_PARASITICS)/ff_n40C_1v95.spef \
	MODE_SDC=$(VIEWS_WORK)/model_$*.sdc ARRIVALS=$(@:.txt=_flat.txt) TOP_NETLIST=$(@:.txt=_top.v) \
	openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/views_hold_flat.tcl > $(@:.txt=_flat.log) 2>&1 \
	|| (tail -20 $(@:.txt=_flat.log); exit 1)
	MODEL=$< MODE_SDC=$(VIEWS_WORK)/model_$*.sdc ARRIVALS=$(@:.txt=_flat.txt) TOP_NETLIST=$(@:.txt=_top.v) \
	sta -no_init -exit $(FLOW_DIR)/views_hold_model.tcl > $(@:.txt=.log) 2>&1 || (tail -20 $(@:.txt=.log); exit 1)
	grep '^views hold' $(@:.txt=.log) > $@

# LEF against the DEF, each model against the block's pins, and each
# constraints file on the routed netlist
VIEWS_CHECK_SDC = CELL_LIB=$(SLOW_CELL_LIB) SRAM_LIBS="$(SRAM_LIBS)" NETLIST=$(FINAL_NETLIST) \
	sta -no_init -exit $(FLOW_DIR)/views_check_sdc.tcl

$(VIEWS_DIR)/check.txt: $(VIEWS_DIR)/rxdsp.lef $(VIEW_LIBS) $(VIEW_SDCS) $(FINAL_NETLIST) \
	$(foreach model,$(HOLD_MODELS),$(VIEWS_WORK)/hold_$(model).txt) \
	$(FLOW_DIR)/views_check_lef.tcl $(FLOW_DIR)/views_check_lib.tcl $(FLOW_DIR)/views_check_sdc.tcl \
	$(FLOW_DIR)/geometry.tcl
	mkdir -p $(VIEWS_WORK)
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEFS)" DEF_FILE=$(FINAL_DEF) \
	LEF_FILE=$(VIEWS_DIR)/rxdsp.lef FLOW_DIR=$(FLOW_DIR) PIN_LIST=$(VIEWS_WORK)/pins.txt \
	openroad -exit -no_init $(FLOW_DIR)/views_check_lef.tcl > $(VIEWS_WORK)/check_lef.log 2>&1 \
	|| (tail -20 $(VIEWS_WORK)/check_lef.log; exit 1)
	for lib in $(notdir $(VIEW_LIBS)); do \
	  VIEW_LIBS=$(VIEWS_DIR)/$$lib PIN_LIST=$(VIEWS_WORK)/pins.txt sta -no_init -exit $(FLOW_DIR)/views_check_lib.tcl \
	  > $(VIEWS_WORK)/check_$${lib%.lib}.log 2>&1 || { tail -20 $(VIEWS_WORK)/check_$${lib%.lib}.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  MODE=$$mode HANDOFF_SDC=$(VIEWS_DIR)/rxdsp_$$mode.sdc RESOLVED_SDC=$(VIEWS_WORK)/$${mode}_resolved.sdc \
	  REREAD_SDC=$(VIEWS_WORK)/$${mode}_reread.sdc $(VIEWS_CHECK_SDC) > $(VIEWS_WORK)/check_sdc_$$mode.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/check_sdc_$$mode.log; exit 1; }; \
	done
	grep -h '^views' $(VIEWS_WORK)/check_lef.log $(foreach lib,$(VIEW_LIBS),$(VIEWS_WORK)/check_$(notdir $(lib:.lib=.log))) \
	  $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/check_sdc_$(mode).log) \
	  $(foreach model,$(HOLD_MODELS),$(VIEWS_WORK)/hold_$(model).txt) > $@
	cat $@

# list of the hand-off files
$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES) $(FLOW_DIR)/views_manifest.py
	python3 $(FLOW_DIR)/views_manifest.py --design $(SIGNOFF_NAME) --folder $(VIEWS_DIR) --commit "$$(git -C $(REPO) describe --always --dirty)" \
	--layout-run "$(LAYOUT_RUN)" --signoff-run "$(SIGNOFF_RUN)" $(notdir $(VIEW_FILES)) > $@
	cat $@

views: $(VIEW_FILES) $(VIEWS_DIR)/manifest.txt

# Each check must fail by its own verdict on a broken copy: constraints that
# source the sign-off helper and name a missing pin, and a model that has lost
# a pin.
views-bad: $(VIEWS_DIR)/check.txt
	mkdir -p $(VIEWS_WORK)/bad
	(cat $(VIEWS_DIR)/rxdsp_func_a.sdc; echo 'source /opt/signoff/sdc.tcl'; \
	  echo 'set_false_path -to [get_pins u_host.no_such_q/D]') > $(VIEWS_WORK)/bad/rxdsp_func_a.sdc
	MODE=func_a HANDOFF_SDC=$(VIEWS_WORK)/bad/rxdsp_func_a.sdc RESOLVED_SDC=$(VIEWS_WORK)/func_a_resolved.sdc \
	REREAD_SDC=$(VIEWS_WORK)/bad/func_a_reread.sdc $(VIEWS_CHECK_SDC) > $(VIEWS_WORK)/bad/check_sdc.log 2>&1; \
	status=$$?; grep '^views' $(VIEWS_WORK)/bad/check_sdc.log; \
	test $$status -ne 0 && grep -q '^views sdc rxdsp_func_a.sdc: FAIL' $(VIEWS_WORK)/bad/check_sdc.log
	sed 's/pin("reg_ack")/pin("reg_acq")/' $(VIEWS_DIR)/rxdsp_func_a_ff_n40C_1v95.lib \
	  > $(VIEWS_WORK)/bad/rxdsp_func_a_ff_n40C_1v95.lib
	VIEW_LIBS=$(VIEWS_WORK)/bad/rxdsp_func_a_ff_n40C_1v95.lib PIN_LIST=$(VIEWS_WORK)/pins.txt \
	sta -no_init -exit $(FLOW_DIR)/views_check_lib.tcl > $(VIEWS_WORK)/bad/check_lib.log 2>&1; \
	status=$$?; grep '^views' $(VIEWS_WORK)/bad/check_lib.log; \
	test $$status -ne 0 && grep -q '^views lib rxdsp_func_a_ff_n40C_1v95.lib: FAIL' $(VIEWS_WORK)/bad/check_lib.log

# L outline of the hand-off LEF and GDS: the LEF's OVERLAP and obstructions
# cover the L and leave the notch free, and neither the LEF nor the GDS has a
# shape in the notch. Each check is also seen to refuse a bad copy. The
# layout tool's square abstract comes from tools/views.mk.
PYTHON_EXE ?= python3
NOTCH_SCRIPTS := $(FLOW_DIR)/outline_geometry.py

$(VIEWS_DIR)/rxdsp.lef: $(VIEWS_WORK)/rxdsp_square.lef $(FINAL_DEF) $(FLOW_DIR)/lef_outline.py $(NOTCH_SCRIPTS)
	$(PYTHON_EXE) $(FLOW_DIR)/lef_outline.py $< $(FINAL_DEF) $(TECH_LEF) $@

views-lef: $(VIEWS_DIR)/rxdsp.lef

views: check-lef-notch

check-lef-notch: $(VIEWS_DIR)/rxdsp.lef $(FINAL_DEF) $(FLOW_DIR)/check_lef_notch.py $(NOTCH_SCRIPTS)
	$(PYTHON_EXE) $(FLOW_DIR)/check_lef_notch.py $< $(FINAL_DEF) $(TECH_LEF) \
	> $(VIEWS_WORK)/check_lef_notch.log 2>&1; status=$$?; cat $(VIEWS_WORK)/check_lef_notch.log; exit $$status

# The square abstract must fail on its outline and obstructions, not by an
# error of the check.
check-lef-notch-bad: $(VIEWS_WORK)/rxdsp_square.lef $(FINAL_DEF) $(FLOW_DIR)/check_lef_notch.py $(NOTCH_SCRIPTS)
	$(PYTHON_EXE) $(FLOW_DIR)/check_lef_notch.py $< $(FINAL_DEF) $(TECH_LEF) \
	> $(VIEWS_WORK)/check_lef_notch_bad.log 2>&1; status=$$?; cat $(VIEWS_WORK)/check_lef_notch_bad.log; \
	test $$status -ne 0 && grep -q '^check_lef_notch: [0-9]* failures' $(VIEWS_WORK)/check_lef_notch_bad.log \
	&& grep -q '^check_lef_notch outline: FAIL' $(VIEWS_WORK)/check_lef_notch_bad.log \
	&& grep -q '^check_lef_notch obstructions: FAIL' $(VIEWS_WORK)/check_lef_notch_bad.log

check-gds-notch: $(FINAL_GDS) $(FINAL_DEF) $(FLOW_DIR)/check_gds_notch.py $(NOTCH_SCRIPTS)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(PYTHON_EXE) $(FLOW_DIR)/check_gds_notch.py $< $(FINAL_DEF) \
	> $(VIEWS_WORK)/check_gds_notch.log 2>&1; status=$$?; cat $(VIEWS_WORK)/check_gds_notch.log; exit $$status

$(VIEWS_WORK)/rxdsp_notch_shape.gds: $(FINAL_GDS) $(FINAL_DEF) $(FLOW_DIR)/gds_notch_shape.py $(NOTCH_SCRIPTS)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(PYTHON_EXE) $(FLOW_DIR)/gds_notch_shape.py $< $(FINAL_DEF) $@

# The copy must fail on the met1 square that was added to it.
check-gds-notch-bad: $(VIEWS_WORK)/rxdsp_notch_shape.gds $(FINAL_DEF) $(FLOW_DIR)/check_gds_notch.py $(NOTCH_SCRIPTS)
	$(PYTHON_EXE) $(FLOW_DIR)/check_gds_notch.py $< $(FINAL_DEF) \
	> $(VIEWS_WORK)/check_gds_notch_bad.log 2>&1; status=$$?; cat $(VIEWS_WORK)/check_gds_notch_bad.log; \
	test $$status -ne 0 && grep -q '^check_gds_notch layer 68/20: FAIL, 1 shapes' $(VIEWS_WORK)/check_gds_notch_bad.log

.PHONY: views-lef check-lef-notch check-lef-notch-bad check-gds-notch check-gds-notch-bad

# rxdsp-eco1's abstract against its base's: the outline, every pin and the
# obstructions of the layers that the ECO holds must be the same, and any
# other difference is printed. A copy with one pin moved must fail.
BASE_VIEWS_LEF := $(REPO)/build/flow/views_out/rxdsp.lef
LEF_COMPARE := $(VIEWS_DIR)/lef_compare.txt

ifeq ($(SIGNOFF_NAME),rxdsp-eco1)
views: compare-lef
endif

compare-lef: $(VIEWS_DIR)/rxdsp.lef scripts/compare_lef.py
	$(MAKE) --no-print-directory SIGNOFF_NAME=rxdsp views-lef
	python3 scripts/compare_lef.py $(BASE_VIEWS_LEF) $(VIEWS_DIR)/rxdsp.lef > $(LEF_COMPARE) 2>&1; \
	status=$$?; cat $(LEF_COMPARE); exit $$status

compare-lef-bad: $(VIEWS_DIR)/rxdsp.lef scripts/compare_lef.py
	$(MAKE) --no-print-directory SIGNOFF_NAME=rxdsp views-lef
	mkdir -p $(VIEWS_WORK)/bad
	awk '/^ *PIN / && !pin { pin = 1 } pin == 1 && /^ *RECT / { $$2 = $$2 + 1; $$4 = $$4 + 1; pin = 2 } { print }' \
	  $(VIEWS_DIR)/rxdsp.lef > $(VIEWS_WORK)/bad/rxdsp.lef
	python3 scripts/compare_lef.py $(BASE_VIEWS_LEF) $(VIEWS_WORK)/bad/rxdsp.lef > $(VIEWS_WORK)/bad/lef_compare.txt 2>&1; \
	status=$$?; cat $(VIEWS_WORK)/bad/lef_compare.txt; \
	test $$status -ne 0 && grep -q '^DIFF  pin .*: shapes' $(VIEWS_WORK)/bad/lef_compare.txt \
	&& grep -q '^compare_lef: FAIL' $(VIEWS_WORK)/bad/lef_compare.txt

.PHONY: compare-lef compare-lef-bad

# The six designs, one after the other, rxdsp-eco1 after its base. Every
# check runs, and the target fails if any of them failed.
signoff:
	status=0; \
	for name in rxdsp rxdsp-100 rxdsp-eco1 rxdsp-r2 rxdsp-compact rxdsp-grid64; do \
	  $(MAKE) --no-print-directory SIGNOFF_NAME=$$name signoff-design || status=1; \
	done; \
	exit $$status

# rxdsp-eco1's and rxdsp-r2's patched benches on their planted faults, and
# rxdsp-compact's floorplan-only check, run after their sign-off
SIGNOFF_EXTRA_CHECKS := $(if $(filter rxdsp-eco1,$(SIGNOFF_NAME)),eco-faults) \
	$(if $(filter rxdsp-r2,$(SIGNOFF_NAME)),r2-faults) \
	$(if $(filter rxdsp-compact rxdsp-grid64,$(SIGNOFF_NAME)),check-macros) \
	$(if $(filter rxdsp-grid64,$(SIGNOFF_NAME)),grid64-faults power-ir)

# The patched bench passes on the patched RTL and fails on each fault of
# eco/faults and on the released RTL; with a comment-only "fault" added, the
# check must fail.
eco-faults: eco-source
	scripts/eco_faults/run.sh --jobs 3 --report $(REPO)/build/reports-eco1/eco_faults.rpt

eco-faults-bad: eco-source
	mkdir -p $(REPO)/build/checks-eco1
	scripts/eco_faults/run.sh --bad --jobs 4 > $(REPO)/build/checks-eco1/eco_faults_bad.log 2>&1; status=$$?; \
	cat $(REPO)/build/checks-eco1/eco_faults_bad.log; \
	test $$status -ne 0 && grep -q '^comment_only  *FAIL (not caught)' $(REPO)/build/checks-eco1/eco_faults_bad.log

.PHONY: eco-faults eco-faults-bad

# rxdsp-r2's patched bench passes on its RTL and fails on each fault of
# revision2/faults and on revision 1's RTL; with a comment-only "fault" added,
# the check must fail.
r2-faults: r2-source eco-source
	scripts/eco_faults/run.sh --design rxdsp-r2 --jobs 3 --report $(REPO)/build/reports-r2/r2_faults.rpt

r2-faults-bad: r2-source
	mkdir -p $(REPO)/build/checks-r2
	scripts/eco_faults/run.sh --design rxdsp-r2 --bad --jobs 4 > $(REPO)/build/checks-r2/r2_faults_bad.log 2>&1; status=$$?; \
	cat $(REPO)/build/checks-r2/r2_faults_bad.log; \
	test $$status -ne 0 && grep -q '^comment_only  *FAIL (not caught)' $(REPO)/build/checks-r2/r2_faults_bad.log

.PHONY: r2-faults r2-faults-bad

# rxdsp-grid64's patched bench passes on its RTL and fails on each fault of
# grid64/faults and on rxdsp-r2's RTL; with a comment-only "fault" added, the
# check must fail.
grid64-faults: grid64-source r2-source
	scripts/eco_faults/run.sh --design rxdsp-grid64 --jobs 3 --report $(REPO)/build/reports-grid64/grid64_faults.rpt

grid64-faults-bad: grid64-source
	mkdir -p $(REPO)/build/checks-grid64
	scripts/eco_faults/run.sh --design rxdsp-grid64 --bad --jobs 4 > $(REPO)/build/checks-grid64/grid64_faults_bad.log 2>&1; status=$$?; \
	cat $(REPO)/build/checks-grid64/grid64_faults_bad.log; \
	test $$status -ne 0 && grep -q '^comment_only  *FAIL (not caught)' $(REPO)/build/checks-grid64/grid64_faults_bad.log

.PHONY: grid64-faults grid64-faults-bad

signoff-design: gds finish
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	for check in check-floorplan check-spares scan-shift reset-check switchover clock-skew clock-gates equivalence-registers \
	  check-gds-notch $(SIGNOFF_EXTRA_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

# Start of a timing ECO, to set beside the re-implementation at the same
# stage: release 1.0's database behind its tree (from build/flow), repaired
# again against this design's constraints, then timed as the flow times its
# tree stage (tools/flow.mk).
ECO_BASE := $(REPO)/build/flow/orfs/results/sky130hd/$(DESIGN)/base
ECO_VIEWS := $(foreach mode,$(filter func_%,$(MODES)),$(mode).ss $(mode).ff)

$(ECO_RESULTS)/4_cts_repaired.odb: $(ECO_BASE)/4_cts.odb $(SDC) $(FLOW_DIR)/eco_start.tcl $(FLOW_DIR)/post_cts.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/4_cts.odb $(ECO_RESULTS)/4_cts.odb
	cp $(SDC) $(ECO_RESULTS)/4_cts.sdc
	cp $(REPO)/constraints/rxdsp.sdc $(ECO_RESULTS)/rxdsp.sdc
	$(ORFS_MAKE) FLOW_VARIANT=eco_start run RUN_SCRIPT=$(FLOW_DIR)/eco_start.tcl RUN_LOG_NAME_STEM=4_eco_start \
	> $(BUILD)/eco_start.log 2>&1 || (tail -20 $(BUILD)/eco_start.log; exit 1)

.PHONY: eco-start
eco-start: $(foreach view,$(ECO_VIEWS),$(BUILD)/timing/eco_start/$(view).rpt)
	head -q -n 8 $^

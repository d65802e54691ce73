# rxdsp settings for OpenROAD-flow-scripts, by stage

export DESIGN_NAME = rxdsp
export DESIGN_NICKNAME = rxdsp
export PLATFORM = sky130hd

# views
VIEW_DIR = $(FLOW_BUILD)/views
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEW_DIR)/$(macro).lef)
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEW_DIR)/$(macro).lib)
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# synthesis is done before the flow starts
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_SDC)

# threads
export NUM_CORES ?= 4

# floorplan
include $(FLOW_BUILD)/outline.mk
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/clock_hold.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
# macro script and halo in um; rxdsp-compact sets its own in the Makefile
export MACRO_SCRIPT ?= macros.tcl
export MACRO_HALO ?= 60
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(MACRO_SCRIPT)
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/power_pins.tcl

# routing layers, read from the floorplan on
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_placement.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# Clock tree, routing and finishing have files of their own, so that a change
# there restarts the flow from that stage.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk

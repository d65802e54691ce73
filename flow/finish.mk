# rxdsp settings for fill, the final reports and the GDS

SRAM_GDS_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_GDS_DIR)/$(macro).gds)

# Supply drop is judged at sign-off from the real feed points.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The merge reads the Makefile's copy of the platform's KLayout technology,
# which draws no blockages. The platform's settings, read after these, would
# name its own file, hence the override.
override export KLAYOUT_TECH_FILE = $(FLOW_BUILD)/klayout/sky130hd.lyt

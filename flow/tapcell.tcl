# Buffer bands, taps, and the clock mux at the notch's inner corner

source $::env(FLOW_DIR)/buffer_bands.tcl

# Rows are cut a full halo away from each macro, so halos stay free of cells
# and no short row beside a macro is left without a tap.
set halo_um [um [macro_halo]]
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_um -halo_width_y $halo_um -row_min_width 14

source $::env(FLOW_DIR)/clock_cells.tcl

# Timing repair behind the clock tree

# Each side's clock gate back on its test mux's output. The tree builder
# hangs the gate on a leaf of the side's own short tree, which it delays to
# match clk_core's registers, and so puts buffers ahead of clk_core.
set block [ord::get_db_block]
foreach side {a b} {
  set mux_net [[[$block findInst u_clock_mux.u_test_mux_$side.u_output] findITerm Y] getNet]
  set gate [$block findInst u_clock_mux.u_gate_$side.u_cell]
  set clock_pin [$gate findITerm CLK]
  if { [$clock_pin getNet] ne $mux_net } {
    puts "side $side gate moved from [[$clock_pin getNet] getName] to [$mux_net getName]"
    $gate setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $mux_net
    $gate setDoNotTouch 1
  }
}

# The constraints count the port budgets from the tree's mean arrival once
# clock_tree_built is set. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With SPARES_FIRM=1 every spare cell stays where the tree stage left it,
# since later legalization moved spare gates and flops into soft
# blockages. The flops are held only from here on, because the tree
# builder must still be free to reach them.
if { [info exists ::env(SPARES_FIRM)] && $::env(SPARES_FIRM) eq "1" } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      $inst setPlacementStatus FIRM
    }
  }
}

if { [info exists ::env(CLOCK_FIRST_STAGE)] && $::env(CLOCK_FIRST_STAGE) eq "rxdsp" } {
  source $::env(FLOW_DIR)/or_load.tcl
  estimate_parasitics -placement
}
if { [info exists ::env(TABLE_GATES)] && $::env(TABLE_GATES) eq "near_mux" } {
  source $::env(FLOW_DIR)/table_gate_levels.tcl
}

# Slew and capacitance first where a design sets CTS_REPAIR_DESIGN=1
# (rxdsp-grid64). The spare flops' reset pins join the synchronized core
# reset after the placement's repair, so that net reaches this stage as one
# inv_2 driving 62 pins and 2.28 pF. A repair of failing paths alone sets
# those recovery ends apart rather than buffering the net (run r92).
if { [info exists ::env(CTS_REPAIR_DESIGN)] && $::env(CTS_REPAIR_DESIGN) eq "1" } {
  repair_design_helper
}

# CTS_REPAIR_ALL_CELLS=1 keeps the flow's repair over all cells here where
# a design repairs failing paths' cells alone on the global routes.
if { ![info exists ::env(CTS_REPAIR_ALL_CELLS)] || $::env(CTS_REPAIR_ALL_CELLS) ne "1" } {
  source [file dirname $::env(FLOW_DIR)]/tools/few_cells.tcl
}
repair_timing_helper
detailed_placement
check_placement -verbose

# Routing capacity and rules for the global route

source $::env(FLOW_DIR)/clock_trees.tcl

# The placer reads the floorplan's flat 0.2. The router keeps that room on
# met1 for the ways into pins, half of it on met2 and little on met3 and
# met4, which no cell pin blocks. With 0.45, 0.35 and 0.1, as on other flat
# blocks with SRAMs, 31 edges over the elbow's multipliers overflowed by a
# track each with 86% of all tracks free, and with met2 between 0.35 and
# 0.15 single edges over the lanes still did, wherever the placement moved.
# The detailed router closes this block in five passes of a few seconds, so
# it needs no larger reserve.
#
# ROUTE_RESERVE gives a design its own shares for met1 to met4. rxdsp-grid64
# keeps none on met3 and met4, since single tracks overflowed in the rows of
# its result FIFO under the power grid's met4 straps, whose via stacks down
# to met1 take tracks from every layer below.
set reserve {0.2 0.1 0.05 0.05}
if { [info exists ::env(ROUTE_RESERVE)] && $::env(ROUTE_RESERVE) ne "" } {
  set reserve $::env(ROUTE_RESERVE)
}
foreach layer {met1 met2 met3 met4} share $reserve {
  set_global_routing_layer_adjustment $layer $share
}

# clk_scan's tree runs 1.4 mm from the south edge to the test muxes at the
# notch's corner, where three of its nets at double spacing overflowed the
# corner's cell by two tracks. At 20 MHz it needs no non-default rule.
proc drop_rules { net } {
  $net setNonDefaultRule NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] eq "INPUT" && [buffer_output $inst] ne "" } {
      drop_rules [[$inst findITerm [buffer_output $inst]] getNet]
    }
  }
}
drop_rules [[[ord::get_db_block] findBTerm clk_scan] getNet]

source $::env(FLOW_DIR)/padding.tcl
source [file dirname $::env(FLOW_DIR)]/tools/few_cells.tcl

# Power recovery (rxdsp-r2 only, POWER_RECOVERY_MARGIN in ns): the flow calls
# this between its incremental global routes. Cells that timing repair made
# larger are sized down again wherever every mode keeps this much setup
# slack on the global routes, which read within about 0.1 ns of the routed
# design. The flow's own step would give away all the slack, and paths
# through the SRAMs rest on a typical-only view.
if { [info exists ::env(POWER_RECOVERY_MARGIN)] && $::env(POWER_RECOVERY_MARGIN) ne "" } {
  proc ::recover_power_helper { } {
    estimate_parasitics -global_routing
    report_wns
    repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_MARGIN) -verbose
    detailed_placement
    estimate_parasitics -global_routing
    report_wns
    report_worst_slack -min
  }
}

# With CLOCK_MUX_LOW_LAYERS=1 the short nets between the clock mux's held
# cells route on met1 and met2. As clock nets they would take met3 and met4
# like the tree, and in rxdsp-grid64 their vias up and down filled the
# vertical tracks of the gcell at the notch's inner corner, one over its
# capacity, where the tree's first stage leaves the mux.
if { [info exists ::env(CLOCK_MUX_LOW_LAYERS)] && $::env(CLOCK_MUX_LOW_LAYERS) eq "1" } {
  set mux_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { ![regexp {^u_clock_mux\.(u_test_mux_[ab]\.u_(functional|test|output)|u_gate_[ab]\.u_cell|u_invert_[ab]|u_or)$} $name] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" } {
        set_net_routing -layers met1-met2 [get_nets [$net getName]]
        lappend mux_nets [$net getName]
      }
    }
  }
  if { [llength $mux_nets] != 11 } {
    error "[llength $mux_nets] clock mux nets found, 11 expected"
  }
  puts "clock mux nets on met1 and met2: [lsort $mux_nets]"
}

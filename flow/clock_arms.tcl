# Clock buffers at the mux, one for each arm of the L

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/geometry.tcl

# The mux's OR sits at the notch's inner corner, where the two arms and the
# body of the L meet, but the tree builder starts its trunk at the middle of
# all sinks, some 490 um south-west of the OR, so the paths into the arms
# went there and came back. We give each arm a buffer beside the OR, and the
# builder starts a tree at the corner behind each and balances the three.
set block [ord::get_db_block]
lassign [notch_box] notch_x notch_y
set core_net [[[$block findInst u_clock_mux.u_or] findITerm Y] getNet]

set arm_pins {north {} east {} body {}}
foreach iterm [$core_net getITerms] {
  if { [$iterm getIoType] ne "INPUT" } {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $y >= $notch_y } {
    set arm north
  } elseif { $x >= $notch_x } {
    set arm east
  } else {
    set arm body
  }
  dict lappend arm_pins $arm $iterm
}

# The read registers among the sinks are under dont_touch, so each is
# released for its clock pin alone and held again. The buffers and their
# nets take different names, since a SPEF reader takes a node of a net that
# shares its name with a cell for a pin of that cell.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set offsets {north {-20 10} east {10 -20} body {-30 -30}}
foreach arm {north east body} {
  lassign [dict get $offsets $arm] dx dy
  set buffer [odb::dbInst_create $block $master clk_core_${arm}_buffer]
  $buffer setLocation [expr { $notch_x + [dbu $dx] }] [expr { $notch_y + [dbu $dy] }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_$arm]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $core_net
  [$buffer findITerm X] connect $net
  foreach iterm [dict get $arm_pins $arm] {
    set sink [$iterm getInst]
    set held [$sink isDoNotTouch]
    $sink setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $sink setDoNotTouch $held
  }
  $buffer setDoNotTouch 1
  puts [format "clock arm %-6s %5d pins, buffer at %.1f %.1f" $arm [llength [dict get $arm_pins $arm]] \
    [expr { [um $notch_x] + $dx }] [expr { [um $notch_y] + $dy }]]
}
global_connect

# rxdsp-r2 keeps rxdsp's first stage (CLOCK_FIRST_STAGE=rxdsp)
if { [info exists ::env(CLOCK_FIRST_STAGE)] && $::env(CLOCK_FIRST_STAGE) eq "rxdsp" } {
  source $::env(FLOW_DIR)/first_stage.tcl
}

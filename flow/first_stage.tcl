# clk_core's first stage with rxdsp's load on the mux's OR

# The narrowest clk_core pulse is read at the mux's OR, whose rise and fall
# follow its load. In rxdsp's routed layout the OR drives the north arm's
# buffer and a buf_12, and the buf_12 the east arm's buffer and a buf_6 in
# front of the body arm's. A design that must keep rxdsp's pulse gets the
# OR's two loads here with rxdsp's cells, sizes and places (offsets in um
# from the notch's inner corner). The buf_6 is left out: it only delayed the
# body arm, which then sets the whole tree's insertion delay, so the
# buf_12 drives the east and body arms' buffers, and the tree builder
# balances the arms below them.
source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
lassign [notch_box] notch_x notch_y
set core_net [[[$block findInst u_clock_mux.u_or] findITerm Y] getNet]

proc place_stage_cell { inst dx dy orient } {
  upvar notch_x notch_x notch_y notch_y
  $inst setOrient $orient
  $inst setLocation [expr { $notch_x + [dbu $dx] }] [expr { $notch_y + [dbu $dy] }]
  $inst setPlacementStatus FIRM
}

proc stage_buffer { name master_name input output } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $buffer
}

# arm buffers from clock_arms.tcl
foreach {arm dx dy orient} {north -18.86 0.00 R0 east 10.12 -19.04 MX body -29.90 -32.64 R0} {
  set buffer [$block findInst clk_core_${arm}_buffer]
  if { $buffer eq "NULL" } {
    error "no clk_core_${arm}_buffer"
  }
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
  place_stage_cell $buffer $dx $dy $orient
}

set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK

[[$block findInst clk_core_north_buffer] findITerm A] connect $core_net
place_stage_cell [stage_buffer clk_core_root_buffer sky130_fd_sc_hd__buf_12 $core_net $root_net] -15.18 -19.04 MX
[[$block findInst clk_core_east_buffer] findITerm A] connect $root_net
[[$block findInst clk_core_body_buffer] findITerm A] connect $root_net

foreach name {clk_core_north_buffer clk_core_root_buffer clk_core_east_buffer clk_core_body_buffer} {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  puts [format "first stage %-24s %-28s %9.3f %9.3f %s" $name [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
}
global_connect

# North arm's delay, set on the global routes (CLOCK_NORTH_BALANCE=1)

# The tree builder balances the three arms by its own estimates, and it
# delays the north arm by a chain of small buffers on the OR's net. Those
# estimates understate the north arm's long trunk nets, and the chain came
# out between none and three buffers from one placement to the next, so the
# arm ended up to 0.55 ns early or 0.9 ns late on the routed layout (record
# "Release 1.7", section "rxdsp-compact's clock insertion").
# flow/or_load.tcl takes that chain out. Here each arm's sinks are timed on
# the global routes, which read within 0.06 ns of the routed layout's
# insertion on this block, and the north arm gets the clock buffer behind its
# arm buffer that leaves the least spread over all sinks without making the
# latest sink later.
source $::env(FLOW_DIR)/clock_trees.tcl

set block [ord::get_db_block]
set north [$block findInst clk_core_north_buffer]
set north_net [[$north findITerm X] getNet]
set ::north_balance_source [sta::get_port_pin [get_ports clk_sa]]

proc arm_sinks { buffer } {
  set sinks {}
  set pending [list [list [get_pins $buffer/X] 0]]
  while { [llength $pending] } {
    set pending [lassign $pending item]
    lassign $item driver inverted
    set net [get_nets -quiet -of_objects $driver]
    if { $net eq "" } {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if { [get_property $load is_register_clock] } {
        lappend sinks [list $load $inverted]
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
        foreach edge [get_timing_edges -from $load -to $output] {
          set sense [get_property $edge sense]
          lappend pending [list $output [expr { $inverted ^ ($sense eq "negative_unate") }]]
        }
      }
    }
  }
  return $sinks
}

# earliest and latest arrival over a list of sinks, in ns from clk_sa
proc arrivals { sinks } {
  set start [get_property $::north_balance_source arrival_max_rise]
  set earliest ""
  set latest ""
  foreach item $sinks {
    lassign $item pin inverted
    set arrival [get_property $pin [expr { $inverted ? "arrival_max_fall" : "arrival_max_rise" }]]
    if { $arrival eq "" } {
      error "north balance: [get_full_name $pin] has no arrival"
    }
    set arrival [expr { $arrival - $start }]
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
    }
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  return [list $earliest $latest]
}

estimate_parasitics -global_routing
set others {}
foreach arm {north east body} {
  set sinks [arm_sinks clk_core_${arm}_buffer]
  if { [llength $sinks] == 0 } {
    error "north balance: no sinks behind clk_core_${arm}_buffer"
  }
  if { $arm eq "north" } {
    set north_sinks $sinks
  } else {
    lappend others {*}$sinks
  }
  lassign [arrivals $sinks] earliest latest
  puts [format "north balance: arm %-5s %5d sinks, %.3f to %.3f ns" $arm [llength $sinks] $earliest $latest]
}
lassign [arrivals $others] others_earliest others_latest

# Each candidate is timed in place behind the arm buffer and taken out again.
$north setDoNotTouch 0
lassign [$north getLocation] north_x north_y
set choices {}
foreach master_name {none sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2} {
  if { $master_name ne "none" } {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clk_core_north_delay]
    $cell setLocation $north_x $north_y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_core_north_delayed]
    $net setSigType CLOCK
    [$north findITerm X] disconnect
    [$north findITerm X] connect $net
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $north_net
  }
  estimate_parasitics -global_routing
  lassign [arrivals $north_sinks] earliest latest
  set latest [expr { max($latest, $others_latest) }]
  set spread [expr { $latest - min($earliest, $others_earliest) }]
  lappend choices [list $master_name $latest $spread]
  puts [format "north balance: %-28s latest %.3f ns, spread %.3f ns" $master_name $latest $spread]
  if { $master_name ne "none" } {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    [$north findITerm X] connect $north_net
  }
}

# the least spread among the choices within 20 ps of the earliest latest sink
set best_latest [lindex [lsort -real -index 1 $choices] 0 1]
set best ""
foreach choice $choices {
  lassign $choice master_name latest spread
  if { $latest <= $best_latest + 0.02 && ($best eq "" || $spread < [lindex $best 2]) } {
    set best $choice
  }
}
set master_name [lindex $best 0]

if { $master_name ne "none" } {
  global_route -start_incremental
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clk_core_north_delay]
  $cell setLocation $north_x $north_y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_north_delayed]
  $net setSigType CLOCK
  [$north findITerm X] disconnect
  [$north findITerm X] connect $net
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $north_net

  # only the new cell moves while it is legalized
  set locked {}
  foreach inst [$block getInsts] {
    if { $inst ne $cell && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  $cell setPlacementStatus FIRM
  $cell setDoNotTouch 1
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_north_balance.rpt
  lassign [$cell getLocation] x y
  puts [format "north balance: %s behind clk_core_north_buffer at %.2f %.2f" $master_name [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
} else {
  puts "north balance: no buffer behind clk_core_north_buffer"
}
$north setDoNotTouch 1
estimate_parasitics -global_routing

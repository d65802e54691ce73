# Repair of slew and capacitance on the routed layout (rxdsp-compact)

# Long nets between the elbow and the strip west of the phase table cross
# the 80 um passage between that table and a1, and the detailed wires of
# some run longer than their global routes. Repair on the global routes
# left up to 0.68 ns of slew there, where sign-off read up to 1.08 ns
# against the 0.75 ns limit (runs r70 and s49). Here the routed layout is
# extracted and repaired in rounds: drivers sized or nets buffered where a
# slew or capacitance limit is broken, the changed nets routed and
# extracted again, and a round that leaves the layout worse taken back.
#
# ROUTE_REPAIR_RULES names the extraction rules: sign-off reads the slow
# corner with the kit's maximum-RC rules. Its timer still read 0.759 ns on
# a net that this stage's timer read at 0.674 ns with those rules (runs r78 and
# s55), and the rounds repair only limits that are broken. A tighter
# limit for the rounds (0.60 ns, r80) put 8,764 pins over it and every
# round was undone. So the drivers of nets read over ROUTE_REPAIR_SLEW (ns)
# are sized up first. ROUTE_REPAIR_SETUP (ns) is the setup slack that the
# rounds keep.
if { ![info exists ::env(ROUTE_REPAIR_SLEW)] || $::env(ROUTE_REPAIR_SLEW) eq "" } {
  return
}

# The repair adds tie cells and legalizes the cells that it changes. With
# ROUTE_REPAIR_TIE_ROOM=1 they keep the free site beside each tie cell that
# placement keeps (flow/padding.tcl): in rxdsp-compact's r157 a new conb_1
# came to abut an o21ai_0 and broke npc.2.
if { [info exists ::env(ROUTE_REPAIR_TIE_ROOM)] && $::env(ROUTE_REPAIR_TIE_ROOM) eq "1" } {
  source $::env(FLOW_DIR)/padding.tcl
}

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if { [info exists ::env(ROUTE_REPAIR_RULES)] && $::env(ROUTE_REPAIR_RULES) ne "" } {
  set rules $::env(ROUTE_REPAIR_RULES)
}
set setup_margin [expr { [info exists ::env(ROUTE_REPAIR_SETUP)] ? $::env(ROUTE_REPAIR_SETUP) : 0 }]

# Nets read over ROUTE_REPAIR_SLEW with the sign-off rules, by way of a
# SPEF as sign-off reads them, get a driver one size larger. Only those
# drivers move while they are legalized, and only their nets are routed
# again.
proc drive_strength { master } {
  if { [regexp {^(.*_)([0-9]+)$} $master -> base size] } { return [list $base $size] }
  return {}
}
proc larger_master { master } {
  lassign [drive_strength $master] base size
  if { $base eq "" } { return "" }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      lassign [drive_strength [$candidate getName]] cbase csize
      if { $cbase eq $base && $csize > $size && ($best eq "" || $csize < $best_size) } {
        set best [$candidate getName]
        set best_size $csize
      }
    }
  }
  return $best
}

set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
set block [ord::get_db_block]
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] ne "input" } { continue }
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $::env(ROUTE_REPAIR_SLEW) } { continue }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } { continue }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    dict set drivers $inst_name [format "%.3f" $slew]
  }
}
global_route -start_incremental
set changed {}
dict for {inst_name slew} $drivers {
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" || [$inst isFixed] } { continue }
  set master [[$inst getMaster] getName]
  set larger [larger_master $master]
  if { $larger eq "" } {
    puts "route repair: $inst_name ($master) has no larger size, slew $slew ns"
    continue
  }
  replace_cell $inst_name $larger
  puts "route repair: $inst_name $master -> $larger, load slew $slew ns"
  lappend changed $inst
}
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts [format "route repair: %d drivers sized up, %d nets routed again" [llength $changed] [dict size $nets]]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1

# Rounds of repair on the extracted layout for setup, hold and the limits.
extract_parasitics -for_timing -ext_model_file $rules
puts "route repair: before the rounds"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

repair_routed_timing -rounds 3 -setup_margin $setup_margin -extract_args [list -ext_model_file $rules]

extract_parasitics -for_timing -ext_model_file $rules
puts "route repair: after"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# Setup slack that a stage's hold buffers cost, in one mode at one corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

proc slacks {} {
  return [format "setup wns %.3f ns, hold worst %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# hold buffers by the repair's instance names
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers {}
set area 0.0
set masters {}
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set master [$inst getMaster]
  lappend buffers $inst
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  dict incr masters [$master getName]
}

# Placement parasitics at every stage, since a net whose buffer is taken out
# no longer matches its global route.
estimate_parasitics -placement
set report [open $::env(REPORT) w]
puts $report "$::env(STAGE) mode $::env(MODE), corner $::env(CORNER), placement parasitics"
puts $report [format "hold buffers %d, %.1f um2" [llength $buffers] $area]
dict for {name count} $masters {
  puts $report [format "  %5d %s" $count $name]
}
puts $report "with the hold buffers: [slacks]"

# The buffer that sits on the path with the least setup slack
set least ""
foreach inst $buffers {
  set slack [get_property [get_pins "[$inst getName]/X"] slack_max]
  if { $least eq "" || $slack < [lindex $least 0] } {
    set least [list $slack [$inst getName]]
  }
}
if { $least ne "" } {
  puts $report [format "least setup slack through a hold buffer %.3f ns, at %s" {*}$least]
}

# Each buffer comes out and its loads go back on the net that fed it. A
# buffer between two ports would lose a port, so it stays. The read
# registers are under dont_touch, which is lifted for the reconnection alone.
set kept 0
foreach inst $buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if { [llength [$output_net getBTerms]] == 0 } {
    set from $output_net
    set to $input_net
  } elseif { [llength [$input_net getBTerms]] == 0 } {
    set from $input_net
    set to $output_net
  } else {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
  foreach iterm [$from getITerms] {
    set sink [$iterm getInst]
    set held [$sink isDoNotTouch]
    $sink setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to
    $sink setDoNotTouch $held
  }
  odb::dbNet_destroy $from
}

estimate_parasitics -placement
puts $report "without them ([expr { [llength $buffers] - $kept }] taken out, $kept kept): [slacks]"
close $report

# Placed timing at the slow corner for one set of constraints

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc unit_of { pin } {
  set name [string map {\\ ""} [get_full_name $pin]]
  if { [regexp {^(u_[A-Za-z0-9_]+(\[[0-9]+\])?)[./]} $name -> unit] } {
    return $unit
  }
  return top
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE), slow corner, placement parasitics"
puts $report [format "setup wns %.3f ns" [sta::worst_slack -max]]
puts $report [format "setup tns %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold worst %.3f ns" [sta::worst_slack -min]]
puts $report ""

# failing endpoints by the units at both ends of their worst path
set units {}
set path_ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
foreach path_end $path_ends {
  set path [$path_end path]
  set key "[unit_of [[$path start_path] pin]] -> [unit_of [$path pin]]"
  set slack [expr { [$path_end slack] * 1e9 }]
  if { ![dict exists $units $key] } {
    dict set units $key [list $slack 0 [get_full_name [$path pin]]]
  }
  dict set units $key [lreplace [dict get $units $key] 1 1 \
    [expr { [lindex [dict get $units $key] 1] + 1 }]]
}
puts $report "failing setup endpoints by unit (start -> end): worst slack, count, worst endpoint"
dict for {key entry} $units {
  lassign $entry slack count endpoint
  puts $report [format "  %-40s %8.3f %6d  %s" $key $slack $count $endpoint]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $::env(REPORT)

# Timing of a saved stage at one corner for one set of constraints

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "3_place" }]
set parasitics [expr { [info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement" }]
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "ss" }]
set tree_built [expr { $stage ne "3_place" }]

# parasitics
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
  }
}

# Behind the tree the constraints count port budgets from its mean arrival.
if { $tree_built } {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if { $tree_built } {
  set_propagated_clock [all_clocks]
}

proc unit_of { pin } {
  set name [string map {\\ ""} [get_full_name $pin]]
  if { [regexp {^(u_[A-Za-z0-9_]+(\[[0-9]+\])?)[./]} $name -> unit] } {
    return $unit
  }
  return top
}

set clocks [expr { $tree_built ? "propagated clocks" : "ideal clocks" }]
set report [open $::env(REPORT) w]
puts $report "$stage mode $::env(MODE), corner $corner, $parasitics parasitics, $clocks"
puts $report [format "setup wns %.3f ns" [sta::worst_slack -max]]
puts $report [format "setup tns %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold worst %.3f ns" [sta::worst_slack -min]]
puts $report [format "hold tns %.3f ns" [sta::total_negative_slack -min]]

# clk_core: each flop and SRAM clock pin on the mux's OR, at the rising edge
# of the source that the mode selects
if { $tree_built && $::env(MODE) ne "scan_shift" } {
  source $::env(FLOW_DIR)/clock_trees.tcl
  set source_clock [expr { $::env(MODE) eq "func_b" ? "clk_sb" : "clk_sa" }]
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if { $pin_name ni {CLK clk0 clk1} || [string match *dlclkp* [[$inst getMaster] getName]] } {
        continue
      }
      if { [clock_root $iterm] ne "u_clock_mux.u_or" } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if { $pin eq "" || [sta::is_clock $pin] == 0 } {
        continue
      }
      with_output_to_variable text { report_arrival -digits 4 $pin }
      if { [regexp "\\($source_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
        lappend arrivals [list [expr { ($early + $late) / 2 }] [get_full_name $pin]]
      }
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  if { [llength $arrivals] > 0 } {
    lassign [lindex $arrivals 0] first first_pin
    lassign [lindex $arrivals end] last last_pin
    puts $report [format "clk_core from %s: %d sinks, insertion %.3f ns, skew %.3f ns" \
      $source_clock [llength $arrivals] $last [expr { $last - $first }]]
    puts $report "  earliest $first_pin [format %.3f $first]"
    puts $report "  latest $last_pin [format %.3f $last]"
  } else {
    puts $report "clk_core from $source_clock: no sinks found"
  }
} else {
  puts $report ""
}
puts $report ""

# failing endpoints by the units at both ends of their worst path, or those
# under UNIT_SLACK_NS to see the classes of paths that bind
set unit_slack [expr { [info exists ::env(UNIT_SLACK_NS)] ? $::env(UNIT_SLACK_NS) : 0 }]
set units {}
set path_ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $unit_slack -sort_by_slack]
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
if { $unit_slack == 0 } {
  puts $report "failing setup endpoints by unit (start -> end): worst slack, count, worst endpoint"
} else {
  puts $report "setup endpoints under $unit_slack ns by unit (start -> end): worst slack, count, worst endpoint"
}
dict for {key entry} $units {
  lassign $entry slack count endpoint
  puts $report [format "  %-40s %8.3f %6d  %s" $key $slack $count $endpoint]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} >> $::env(REPORT)
if { $tree_built } {
  report_clock_latency >> $::env(REPORT)
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
}

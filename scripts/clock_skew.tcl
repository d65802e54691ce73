# clk_core insertion delay and skew for one mode at one corner

set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "measure"}]

# libraries and layout
if {$step eq "measure"} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# extraction
# Both modes of a corner read the same parasitics, so each corner is
# extracted once, in a session of its own, and written as SPEF.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(SPEF_FILE)
  if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
    error "extraction wrote no parasitics to $::env(SPEF_FILE)"
  }
  exit 0
}

# constraints
set mode $::env(MODE)
set corner $::env(CORNER)
set source $::env(SOURCE)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# We judge the tree on its own delays, so the on-chip variation derates of
# the constraints come off. Sign-off timing keeps them.
unset_timing_derate

# clk_core tree
# We walk from the mux output through every cell that passes the clock
# (buffers, inverters, clock gates) and keep the register, latch and SRAM
# clock pins at the ends, with the parity of the inversions on the way.
set root [get_pins -quiet u_clock_mux.u_or/Y]
if {![llength $root]} {
  error "no clock mux output u_clock_mux.u_or/Y in the layout"
}
set sinks {}
set tree_nets {}
set loose {}
set visited [dict create]
set pending [list [list $root 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item driver inverted
  set net [get_nets -of_objects $driver]

  # The tree builder's dummy loads leave their outputs open.
  if {$net eq "NULL"} {
    continue
  }
  lappend tree_nets $net
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property $load is_register_clock]} {
      lappend sinks $load $inverted
      continue
    }
    set passed 0
    foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
      foreach edge [get_timing_edges -from $load -to $output] {
        set sense [get_property $edge sense]
        if {$sense eq "non_unate"} {
          error "clk_core passes a non-unate arc at [get_full_name $load]"
        }
        set name [get_full_name $output]
        if {![dict exists $visited $name]} {
          dict set visited $name 1
          lappend pending [list $output [expr {$inverted ^ ($sense eq "negative_unate")}]]
        }
        set passed 1
      }
    }
    if {!$passed} {
      lappend loose [get_full_name $load]
    }
  }
}
if {![llength $sinks]} {
  error "no clock pin found behind [get_full_name $root]"
}

# parasitics
if {$::env(PARASITICS) eq "estimate"} {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF_FILE)

  # A net that the SPEF misses would be timed as a bare pin load, which
  # flatters the tree, so every net of the tree must be annotated.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  # The report escapes the brackets of bus names.
  set unannotated [dict create]
  foreach word [regexp -all -inline {\S+} [string map {\\ ""} $annotation]] {
    dict set unannotated $word 1
  }
  set missing {}
  foreach net $tree_nets {
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        lappend missing [get_full_name $driver]
      }
    }
  }
  if {[llength $missing]} {
    error "tree nets without parasitics: [llength $missing], the first driven by [lindex $missing 0]"
  }
}

# forced wire delay
# STRETCH holds pairs of a sink pin and a wire delay in ns into it, so that
# a run can be made to miss on purpose.
if {[info exists ::env(STRETCH)]} {
  foreach {name delay} $::env(STRETCH) {
    set found 0
    foreach {pin inverted} $sinks {
      if {[get_full_name $pin] eq $name} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set_assigned_delay -net -from $driver -to $pin $delay
        set found 1
      }
    }
    if {!$found} {
      error "$name is no clk_core sink"
    }
  }
}

# arrivals
set start [get_property [sta::get_port_pin [get_ports $source]] arrival_max_rise]
set arrivals {}
set unclocked {}
foreach {pin inverted} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne [list $source]} {
    lappend unclocked "[get_full_name $pin] ($clocks)"
    continue
  }
  set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
  set arrival [expr {[get_property $pin $edge] - $start}]
  set memory [get_property [get_cells -of_objects $pin] is_memory]
  lappend arrivals [list $arrival [get_full_name $pin] $memory]
}
if {[llength $unclocked]} {
  error "[llength $unclocked] clk_core sinks are not clocked by $source alone, first [lindex $unclocked 0]"
}

# figures, over all sinks and over registers alone
set all [lsort -real -index 0 $arrivals]
set registers [lsearch -all -inline -exact -index 2 $all 0]
set memories [expr {[llength $all] - [llength $registers]}]
if {![llength $registers]} {
  error "clk_core reaches no register"
}
set figures {}
set extremes {}
foreach {label group} [list sink $all register $registers] {
  lassign [lindex $group end] latest latest_pin
  lassign [lindex $group 0] earliest earliest_pin
  lappend figures [format %.3f $latest] [format %.3f [expr {$latest - $earliest}]]
  lappend extremes [format "  %-18s %7.3f  %s" "latest $label" $latest $latest_pin]
  lappend extremes [format "  %-18s %7.3f  %s" "earliest $label" $earliest $earliest_pin]
}
lassign $figures insertion skew

# verdict
set skew_limit $::env(SKEW_LIMIT)
set insertion_limit $::env(INSERTION_LIMIT)
set met [expr {$skew <= $skew_limit && $insertion <= $insertion_limit}]
set row [list $mode $corner [llength $all] $memories {*}$figures [expr {$met ? "PASS" : "MISS"}]]

set out [open $::env(RESULT) w]
puts $out $row
foreach line $extremes {
  puts $out $line
}
if {[llength $loose]} {
  puts $out "  [llength $loose] loads of the tree are no clock pins, first [lindex $loose 0]"
}
close $out
puts $row
exit [expr {$met ? 0 : 1}]

# Stand-alone constraints of one mode, resolved on the routed design

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# every sign-off corner, so that each reference pin suits all three
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# The DEF keeps the antenna diodes, which the netlist leaves out.
read_def $::env(DEF_FILE)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

# Each query remembers the words that made it, so that a command can be
# written back with its object patterns rather than its objects.
namespace eval views {
  variable query_text {}
  variable commands {}
}

foreach query {get_ports get_pins get_cells get_clocks get_lib_cells all_inputs all_outputs all_clocks
  current_design} {
  rename $query ::views::real_$query
  proc $query { args } [string map [list QUERY $query] {
    set result [::views::real_QUERY {*}$args]
    if { [llength $result] } {
      set words [lsearch -all -inline -not -exact $args -quiet]
      dict set ::views::query_text $result "\[[list QUERY {*}$words]\]"
    }
    return $result
  }]
}

proc views::object_text { value } {
  variable query_text
  if { [dict exists $query_text $value] } {
    return [dict get $query_text $value]
  }
  if { [regexp {^_[0-9a-f]+_p_(\w+)$} $value -> type] } {
    switch $type {
      Pin { return "\[get_pins [list [get_full_name $value]]\]" }
      Port { return "\[get_ports [list [get_full_name $value]]\]" }
      Instance { return "\[get_cells [list [get_full_name $value]]\]" }
      Clock { return "\[get_clocks [list [get_name $value]]\]" }
    }
  }
  if { [regexp {_p_\w+} $value] } {
    error "views_sdc: no query made the objects {$value}"
  }
  if { [string is double -strict $value] && [regexp {[.eE]} $value] } {
    return [format %.6g $value]
  }
  return [list $value]
}

# Each constraint runs as usual and is kept, resolved, with the line of the
# constraints file that gave it.
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_groups set_propagated_clock set_case_analysis set_disable_timing set_driving_cell
  set_input_transition set_load set_timing_derate set_max_transition set_max_fanout
  set_max_capacitance set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path}
set views::generator [file normalize [info script]]
set views::depth 0
foreach command $sdc_commands {
  rename $command ::views::real_$command
  proc $command { args } [string map [list COMMAND $command] {
    if { !$::views::depth } {
      set frame [info frame -1]
      set place {}
      if { [dict exists $frame file] && [dict exists $frame line]
        && [file normalize [dict get $frame file]] ne $::views::generator } {
        set place [list [file normalize [dict get $frame file]] [dict get $frame line]]
      }
      set line COMMAND
      foreach word $args {
        append line " " [::views::object_text $word]
      }
      lappend ::views::commands [list $place $line]
    }
    incr ::views::depth
    # OpenSTA reads the caller's command back as a list, which {*} is not.
    try {
      eval [list ::views::real_COMMAND] $args
    } finally {
      incr ::views::depth -1
    }
  }]
}

set ::clock_tree_built 1
source $::env(MODE_SDC)

# The sign-off helper propagates every clock as it measures the tree, so the
# stand-alone file says so itself.
set_propagated_clock [all_clocks]

# comments of the constraints files
array set source_lines {}
proc views::file_lines { path } {
  if { ![info exists ::source_lines($path)] } {
    set channel [open $path]
    set ::source_lines($path) [split [read $channel] "\n"]
    close $channel
  }
  return $::source_lines($path)
}

proc views::is_comment { text } {
  return [string match "#*" [string trim $text]]
}

# The comment right above the statement that holds line index, past any lines
# of code that lead up to it within the same block
proc views::comment_above { lines index } {
  while { $index > 0 } {
    set above [string trim [lindex $lines [expr { $index - 1 }]]]
    if { $above eq "" || [string match "\}*" $above] } {
      return {}
    }
    if { [is_comment $above] } {
      break
    }
    incr index -1
  }
  set block {}
  while { $index > 0 && [is_comment [lindex $lines [expr { $index - 1 }]]] } {
    incr index -1
    set block [linsert $block 0 [string trim [lindex $lines $index]]]
  }
  if { [llength $block] } {
    return [list [list $index [join $block "\n"]]]
  }
  return {}
}

# Comments of the statements that enclose line index, outermost first, and
# then its own
proc views::comments_for { lines index } {
  set depths {}
  set depth 0
  for { set i 0 } { $i <= $index } { incr i } {
    lappend depths $depth
    set text [lindex $lines $i]
    if { ![is_comment $text] } {
      incr depth [expr { [regexp -all {\{} $text] - [regexp -all {\}} $text] }]
    }
  }
  set found [comment_above $lines $index]
  set level [lindex $depths $index]
  for { set i [expr { $index - 1 }] } { $i >= 0 && $level > 0 } { incr i -1 } {
    if { [lindex $depths $i] == $level - 1 && ![is_comment [lindex $lines $i]] \
      && [string trim [lindex $lines $i]] ne "" } {
      set found [concat [comment_above $lines $i] $found]
      incr level -1
    }
  }
  return $found
}

set handoff [open $::env(HANDOFF_SDC) w]
puts $handoff "# rxdsp constraints in mode $::env(MODE), stand-alone"
puts $handoff "# Generated by flow/views_sdc.tcl from [file tail $::env(MODE_SDC)] on the routed design. Do not edit."
puts $handoff "#"
puts $handoff "# Port budgets count from the mean clock arrival at the block's registers at\
  [join $corners {, }] together,\n# which each -reference_pin names. Comments below are those of the constraints."

set written {}
foreach command $::views::commands {
  lassign $command place line
  if { [llength $place] } {
    lassign $place path number
    set new_text {}
    foreach comment [views::comments_for [views::file_lines $path] [expr { $number - 1 }]] {
      lassign $comment start text
      if { "$path:$start" ni $written } {
        lappend written "$path:$start"
        lappend new_text $text
      }
    }
    if { [llength $new_text] } {
      puts $handoff "\n[join $new_text "\n"]"
    }
  } else {
    puts $handoff ""
    puts $handoff "# Every clock is propagated, since the budgets count from the tree's arrival."
  }
  puts $handoff $line
}
close $handoff

# the constraints as the timer holds them, for the check
write_sdc -digits 6 $::env(RESOLVED_SDC)

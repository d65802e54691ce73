# Each stand-alone constraints file on the routed netlist

read_liberty $::env(CELL_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design rxdsp

proc file_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# constraints without the writer's header
proc constraint_lines { path } {
  set lines {}
  foreach line [split [file_text $path] "\n"] {
    if { [string trim $line] ne "" && ![string match "#*" $line] } {
      lappend lines $line
    }
  }
  return $lines
}

set mode $::env(MODE)
set handoff $::env(HANDOFF_SDC)
set resolved $::env(RESOLVED_SDC)
set problems {}

# No helper of the sign-off installation, nor any other file, may be sourced.
set text [file_text $handoff]
foreach word {/opt/signoff source at_mean_arrival mean_clock_arrival} {
  if { [string first $word $text] >= 0 } {
    lappend problems "names $word"
  }
}

# Every object must match, so any message of the reader is a fault.
set messages {}
if { [catch { with_output_to_variable messages [list read_sdc $handoff] } error] } {
  lappend problems "read_sdc stopped: $error"
}
set messages [lsearch -all -inline -regexp [split $messages "\n"] {Warning|Error}]
if { [llength $messages] } {
  lappend problems "[llength $messages] messages, first: [lindex $messages 0]"
}

# It must give the timer exactly what the project's constraints gave it. The
# generator read the SRAMs' one view at each corner, and so wrote their
# derates three times.
write_sdc -digits 6 $::env(REREAD_SDC)
set expected [lsort -unique [constraint_lines $resolved]]
set found [lsort -unique [constraint_lines $::env(REREAD_SDC)]]
if { ![llength $expected] } {
  lappend problems "no resolved constraints in $resolved"
} elseif { $expected ne $found } {
  set first 0
  while { [lindex $expected $first] eq [lindex $found $first] } {
    incr first
  }
  lappend problems "differs from the resolved constraints at line [expr { $first + 1 }]:\
    {[lindex $expected $first]} against {[lindex $found $first]}"
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set passed [expr { ![llength $problems] }]
puts "views sdc [file tail $handoff]: [expr { $passed ? "pass" : "FAIL" }], clocks {$clocks},\
  [llength $found] constraints[expr { $passed ? "" : ", [join $problems {; }]" }]"
if { !$passed } {
  exit 1
}

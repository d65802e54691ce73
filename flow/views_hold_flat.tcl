# Early arrival at each output of the routed block, for the models' hold margin

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)

# earliest rise or fall after the clock's rising edge, as "port clock time"
set arrivals [open $::env(ARRIVALS) w]
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  with_output_to_variable text [list report_arrival -digits 6 [get_ports $port]]
  if { [regexp {\((\S+) \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> clock rise fall] } {
    puts $arrivals "$port $clock [expr { min($rise, $fall) }]"
  }
}
close $arrivals

# a top level that holds the block alone, for the model's side
set directions {}
set buses {}
foreach {direction list} [list input [all_inputs] output [all_outputs]] {
  foreach port $list {
    set name [get_full_name $port]
    if { [regexp {^(.+)\[(\d+)\]$} $name -> base bit] } {
      dict set directions $base $direction
      dict set buses $base [expr { max($bit, [dict exists $buses $base] ? [dict get $buses $base] : 0) }]
    } else {
      dict set directions $name $direction
    }
  }
}
set top [open $::env(TOP_NETLIST) w]
puts $top "module rxdsp_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set range [expr { [dict exists $buses $name] ? "\[[dict get $buses $name]:0\] " : "" }]
  puts $top "  $direction $range$name;"
}
puts $top "  rxdsp u_block ([join [lmap name [dict keys $directions] { string cat ".$name" "($name)" }] {, }]);"
puts $top "endmodule"
close $top

# Early arrival at each output through the timing model, against the flat one

read_liberty $::env(MODEL)
read_verilog $::env(TOP_NETLIST)
link_design rxdsp_top

# Clocks and load of the mode. The clocks must be propagated, or the timer
# takes the model's clock insertion back off every arc.
set channel [open $::env(MODE_SDC)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^(create_clock|set_load|set_propagated_clock) } $line] } {
    eval $line
  }
}
close $channel

set rows {}
set channel [open $::env(ARRIVALS)]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line port clock flat
  with_output_to_variable text [list report_arrival -digits 6 [get_ports $port]]
  if { ![regexp {\((\S+) \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> model_clock rise fall] } {
    error "views_hold: the model gives no arrival at $port"
  }
  lappend rows [list [expr { min($rise, $fall) - $flat }] $port $clock $flat [expr { min($rise, $fall) }]]
}
close $channel
if { ![llength $rows] } {
  error "views_hold: no output is timed in $::env(ARRIVALS)"
}

set rows [lsort -real -decreasing -index 0 $rows]
lassign [lindex $rows 0] margin port clock flat model
puts "views hold [file rootname [file tail $::env(MODEL)]]: model above the block's early arrival by at most\
  [format %.3f $margin] ns, at $port ($clock, [format %.3f $model] ns against [format %.3f $flat] ns), [llength $rows] outputs"

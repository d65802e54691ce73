# Each timing model against the block's pins, one model a session, since the
# timer compares a cell with any cell of that name read before

set block_pins [lsort [split [string trim [read [open $::env(PIN_LIST)]]] "\n"]]
set failures 0

foreach liberty $::env(VIEW_LIBS) {
  # Any message of the reader is a fault.
  set messages {}
  if { [catch { with_output_to_variable messages [list read_liberty $liberty] } error] } {
    puts "views lib [file tail $liberty]: FAIL, $error"
    incr failures
    continue
  }
  set messages [lsearch -all -inline -regexp [split $messages "\n"] {Warning|Error}]
  if { [llength $messages] } {
    puts "views lib [file tail $liberty]: FAIL, [llength $messages] messages, first: [lindex $messages 0]"
    incr failures
    continue
  }
  set cell [get_lib_cells -quiet [file rootname [file tail $liberty]]/rxdsp]
  if { $cell eq "" } {
    puts "views lib [file tail $liberty]: FAIL, no cell rxdsp"
    incr failures
    continue
  }

  # bit by bit, as the DEF names them
  set model_pins {}
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    if { [$port is_bus] } {
      set bits [$port member_iterator]
      while { [$bits has_next] } {
        lappend model_pins [get_name [$bits next]]
      }
      $bits finish
    } else {
      lappend model_pins [get_name $port]
    }
  }
  $ports finish
  set model_pins [lsort $model_pins]

  set missing {}
  foreach pin $block_pins {
    if { $pin ni $model_pins } {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $model_pins {
    if { $pin ni $block_pins } {
      lappend extra $pin
    }
  }
  set passed [expr { ![llength $missing] && ![llength $extra] }]
  puts "views lib [file tail $liberty]: [expr { $passed ? "pass" : "FAIL" }],\
    [llength $model_pins] pins, missing {$missing}, extra {$extra}"
  if { !$passed } {
    incr failures
  }
}

if { $failures } {
  exit 1
}

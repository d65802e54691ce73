# Clock mux cells and the nets between them held from the first repair on

# Timing closes the design on clk_sa, with side B's gate disabled, so the
# floorplan's repair took side B's inverter for a data cell and shrank it
# from inv_4 to inv_1 (run r21). The test mux's output also clocks the side's
# own flops and stays free, since scan stitching and the tree connect to it.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^u_clock_mux\.(u_test_mux_[ab]\.u_(functional|test|output)|u_gate_[ab]\.u_cell|u_invert_[ab]|u_or)$} $name]
       || [regexp {^u_host_test_mux\.u_(functional|test|output)$} $name] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
if { [llength $held] != 14 } {
  error "[llength $held] clock mux cells found, 14 expected"
}

foreach inst $held {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set inner 1
    foreach load [$net getITerms] {
      if { [lsearch -exact $held [$load getInst]] < 0 } {
        set inner 0
      }
    }
    if { $inner } {
      $net setDoNotTouch 1
    }
  }
}
puts "clock hold: [llength $held] cells held"

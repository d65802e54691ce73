# Pins of rxdsp on the outer edges and on the notch edges, found by name

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
lassign [notch_box] notch_x notch_y

set ::pin_pitch [dbu 4.0]
set ::pin_length [dbu 2.0]
set ::gcell [dbu 6.9]
set ::macro_halo [macro_halo]

proc port_names { args } {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend found [$bterm getName]
      }
    }
    if { [llength $found] == 0 } {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Track positions across a layer's preferred direction
proc track_positions { layer_name } {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Stretches of an edge outside every macro's halo, nearest to start first.
# Edges run along x (south) or along y (west, notch west).
proc free_stretches { axis fixed low high start } {
  set block [ord::get_db_block]
  set blocked {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr { [$box xMin] - $::macro_halo }]
    set x2 [expr { [$box xMax] + $::macro_halo }]
    set y1 [expr { [$box yMin] - $::macro_halo }]
    set y2 [expr { [$box yMax] + $::macro_halo }]
    if { $axis eq "y" && $fixed >= $x1 && $fixed <= $x2 } {
      lappend blocked [list $y1 $y2]
    } elseif { $axis eq "x" && $fixed >= $y1 && $fixed <= $y2 } {
      lappend blocked [list $x1 $x2]
    }
  }
  set stretches {}
  set from $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span a b
    if { $a > $from } {
      lappend stretches [list $from [expr { min($a, $high) }]]
    }
    set from [expr { max($from, $b) }]
  }
  if { $from < $high } {
    lappend stretches [list $from $high]
  }
  set ordered {}
  foreach stretch $stretches {
    lassign $stretch a b
    lappend ordered [list [expr { min(abs($a - $start), abs($b - $start)) }] $a $b]
  }
  set result {}
  foreach stretch [lsort -integer -index 0 $ordered] {
    lappend result [lrange $stretch 1 2]
  }
  return $result
}

# Places names one pitch apart along an edge, from start outwards within the
# free stretches, each stretch filled towards its longer side. side is the direction in which the block lies from the
# edge: east of the west edges, north of the south edge, south of the notch's
# south edge.
proc place_edge_pins { names layer_name axis fixed side low high start } {
  set tech [ord::get_db_tech]
  set width [[$tech findLayer $layer_name] getWidth]
  set tracks [track_positions $layer_name]
  set slots {}
  foreach stretch [free_stretches $axis $fixed $low $high $start] {
    lassign $stretch a b
    if { $start > $a && $start < $b } {
      set from $start
    } elseif { abs($a - $start) <= abs($b - $start) } {
      set from $a
    } else {
      set from $b
    }
    if { $b - $from >= $from - $a } {
      set step $::pin_pitch
    } else {
      set step [expr { -$::pin_pitch }]
    }
    set position [expr { $from + $step }]
    while { $position > $a && $position < $b } {
      lappend slots $position
      set position [expr { $position + $step }]
    }
  }
  if { [llength $slots] < [llength $names] } {
    error "edge at $fixed has [llength $slots] places for [llength $names] pins"
  }
  # Pins on a notch edge end on it, so that the top reaches them from the
  # notch. The floorplan starts the notch's routing block on their layers
  # the wide-metal spacing inside the notch to leave them that spacing.
  set length $::pin_length
  set depth [expr { $side * ($length / 2) }]

  # The global router's cells are 6.9 um square from the die's corner. A pin
  # whose middle lies past the last grid line before a notch edge lands in a
  # cell that the notch fills but for a sliver, and its wire overflows there.
  # Such a pin reaches further back, so that its middle lies behind the line
  # while its end stays at the notch.
  if { $side < 0 } {
    set line [expr { ($fixed / $::gcell) * $::gcell }]
    set behind [expr { $line - [dbu 0.5] }]
    if { $fixed + $depth > $behind } {
      set length [expr { 2 * ($fixed - $behind) }]
      set depth [expr { $behind - $fixed }]
    }
  }
  foreach name $names slot [lrange $slots 0 [expr { [llength $names] - 1 }]] {
    set track [lindex $tracks 0]
    foreach candidate $tracks {
      if { abs($candidate - $slot) < abs($track - $slot) } {
        set track $candidate
      }
    }
    if { $axis eq "y" } {
      set location [list [um [expr { $fixed + $depth }]] [um $track]]
      set size [list [um $length] [um $width]]
    } else {
      set location [list [um $track] [um [expr { $fixed + $depth }]]]
      set size [list [um $width] [um $length]]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  }
}

# notch west edge: side A clock at the corner, then its samples northwards
place_edge_pins [port_names clk_sa sample_valid sample_a1* sample_b1*] \
  met3 y $notch_x -1 $notch_y [$die yMax] $notch_y

# notch south edge: side B clock at the corner, then samples eastwards
place_edge_pins [port_names clk_sb sample_a2* sample_b2* sample_comb*] \
  met2 x $notch_y -1 $notch_x [$die xMax] $notch_x

# west edge: host clock, resets, register port and results
place_edge_pins [port_names clk_host rst_host_n rst_core_n reg_* result_*] \
  met3 y [$die xMin] 1 [$die yMin] [$die yMax] $notch_y

# south edge: test pins below the elbow, or in rxdsp-compact from the comb's
# east halo, since the comb's buffer lies under the notch there
set test_start $notch_x
if { [info exists ::env(TEST_PINS_FROM)] && $::env(TEST_PINS_FROM) eq "comb_east" } {
  set comb [[ord::get_db_block] findInst {u_capture\[4\].u_buffer.u_macro}]
  if { $comb eq "NULL" } {
    error "no comb buffer for the test pins"
  }
  set test_start [expr { [[$comb getBBox] xMax] + $::macro_halo }]
}
place_edge_pins [port_names clk_scan test_mode scan_en scan_in* scan_out*] \
  met2 x [$die yMin] 1 [$die xMin] [$die xMax] $test_start

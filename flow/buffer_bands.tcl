# Rows for read-data buffers where an SRAM face looks out of the clock's reach

source $::env(FLOW_DIR)/geometry.tcl

# The outer faces of the table stack (the phase table's top, the second
# error table's bottom) look out of the rows that the clock's reach leaves,
# so their read data ran 300 um to the nearest cell and loaded the macro pins
# with up to 59 fF, against 27.6 fF in the SRAMs' Liberty. A row a halo in
# front of such a face takes a buffer for each pin. A soft blockage over the
# row keeps the placer's other cells, and so every clk_core register, out of
# it. An exclusive region stopped the timing-driven placer, and a hard
# blockage fails the row check of the taps and buffers under it.
set block [ord::get_db_block]
set halo [macro_halo]
set band [dbu 60]
set margin [dbu 10]
set slot_width [dbu 80]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign [core_box] core_x1 core_y1 core_x2 core_y2

# rows as they stand, and the orientation that goes with each row parity
set spans {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set orients [expr { (([$box yMin] - $core_y1) / $row_height) % 2 }] [$row getOrient]
}

# A read-data pin is used if its net reaches some other pin.
proc read_data_used { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return 0
  }
  return [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 }]
}

proc row_covers { spans x y1 y2 } {
  foreach span $spans {
    lassign $span sx1 sy1 sx2 sy2
    if { $x >= $sx1 && $x <= $sx2 && $sy1 < $y2 && $sy2 > $y1 } {
      return 1
    }
  }
  return 0
}

set band_count 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]

  # used read-data pins with no row in front, by face
  set stranded {north {} south {}}
  foreach iterm [$macro getITerms] {
    if { ![string match dout* [[$iterm getMTerm] getName]] || ![read_data_used $iterm] } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    if { [$pin yMin] > $middle } {
      set face north
      set y1 [expr { [$box yMax] + $halo }]
    } else {
      set face south
      set y1 [expr { [$box yMin] - $halo - $band }]
    }
    if { ![row_covers $spans $x $y1 [expr { $y1 + $band }]] } {
      dict lappend stranded $face $x
    }
  }

  dict for {face xs} $stranded {
    if { [llength $xs] == 0 } {
      continue
    }
    set xs [lsort -integer $xs]
    set x1 [expr { max($core_x1, [lindex $xs 0] - $margin) }]
    set x1 [expr { $core_x1 + (($x1 - $core_x1) / $site_width) * $site_width }]
    set x2 [expr { min($core_x2, [lindex $xs end] + $margin) }]
    if { $face eq "north" } {
      set y [expr { [$box yMax] + $halo }]
      set y [expr { $core_y1 + int(ceil(double($y - $core_y1) / $row_height)) * $row_height }]
    } else {
      set y [expr { [$box yMin] - $halo - $row_height }]
      set y [expr { $core_y1 + (($y - $core_y1) / $row_height) * $row_height }]
    }

    # End exactly where a row already stands at that height. A gap of one
    # site between the two left the wells 0.46 um apart (nwell.2a).
    foreach span $spans {
      lassign $span sx1 sy1 sx2 sy2
      if { $sy1 < $y + $row_height && $sy2 > $y && $sx1 >= $x1 && $sx1 < $x2 } {
        set x2 $sx1
      }
    }
    if { $y < $core_y1 || $y + $row_height > $core_y2 } {
      error "no room for a buffer band at [um $y] um on the $face face of [$macro getName]"
    }
    set sites [expr { ($x2 - $x1) / $site_width }]
    set name "buffer_band_$band_count"
    set orient [dict get $orients [expr { (($y - $core_y1) / $row_height) % 2 }]]
    odb::dbRow_create $block $name $site $x1 $y $orient HORIZONTAL $sites $site_width

    set blockage [odb::dbBlockage_create $block $x1 $y [expr { $x1 + $sites * $site_width }] \
      [expr { $y + $row_height }]]
    $blockage setSoft
    puts [format "buffer band %s: %s face of %s, %d pins, %.2f to %.2f um at %.2f um" $name $face \
      [$macro getName] [llength $xs] [um $x1] [um [expr { $x1 + $sites * $site_width }]] [um $y]]

    # Two short rows behind the band, away from the macro, are kept for a
    # cluster of spare cells, since no other row lies within 250 um of the
    # band's far end. A soft blockage keeps the placer out until the spare
    # cells arrive.
    set slot_sites [expr { $slot_width / $site_width }]
    set slot_x [expr { $x1 + (($x1 + $x2) / 2 - $x1 - $slot_width / 2) / $site_width * $site_width }]
    set step [expr { $face eq "north" ? $row_height : -$row_height }]
    set slot_y1 [expr { $y + $step }]
    set slot_y2 [expr { $y + 2 * $step }]
    foreach slot_y [list $slot_y1 $slot_y2] index {0 1} {
      set orient [dict get $orients [expr { (($slot_y - $core_y1) / $row_height) % 2 }]]
      odb::dbRow_create $block "spare_slot_${band_count}_$index" $site $slot_x $slot_y $orient HORIZONTAL \
        $slot_sites $site_width
    }
    set slot_bottom [expr { min($slot_y1, $slot_y2) }]
    set blockage [odb::dbBlockage_create $block $slot_x $slot_bottom [expr { $slot_x + $slot_sites * $site_width }] \
      [expr { $slot_bottom + 2 * $row_height }]]
    $blockage setSoft
    puts [format "spare slot behind %s: %.2f to %.2f um at %.2f um" $name [um $slot_x] \
      [um [expr { $slot_x + $slot_sites * $site_width }]] [um $slot_bottom]]
    incr band_count
  }
}

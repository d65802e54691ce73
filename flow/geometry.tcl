# Core and notch of the L

# The notch is the hard placement blockage that reaches the die's northeast
# corner. Returns {x1 y1 x2 y2} in database units.
proc notch_box { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "no notch blockage at the northeast corner of the die"
}

# The core is the die less two rows on every side, on the site grid, as the
# outline script sets it. The rows cannot tell it any longer once they are
# cut round the notch, the clock reach and the macros.
proc core_box { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set margin_y [expr { 2 * [$site getHeight] }]
  set margin_x [expr { int(ceil(double($margin_y) / [$site getWidth])) * [$site getWidth] }]
  return [list [expr { [$die xMin] + $margin_x }] [expr { [$die yMin] + $margin_y }] \
    [expr { [$die xMax] - $margin_x }] [expr { [$die yMax] - $margin_y }]]
}

# Halo round each SRAM, from the design's MACRO_HALO in um; rxdsp's is 60
proc macro_halo { } {
  set halo 60
  if { [info exists ::env(MACRO_HALO)] && $::env(MACRO_HALO) ne "" } {
    set halo $::env(MACRO_HALO)
  }
  return [dbu $halo]
}

proc um { dbu_value } {
  return [ord::dbu_to_microns $dbu_value]
}

proc dbu { um_value } {
  return [ord::microns_to_dbu $um_value]
}

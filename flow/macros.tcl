# SRAM placement around the elbow of the L, found by master and name

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::core_x $core_x1
set core_y $core_y1
set core_right $core_x2
set core_top $core_y2
lassign [notch_box] notch_x notch_y

set halo [dbu 60]
# a channel holds the read registers of the two macros that face it
set channel [dbu 180]
# The elbow keeps about 1 mm2 of rows for the lanes and the stages after
# them. The east arm's macros start elbow_east from the notch's corner, and
# the comb's buffer, on the south edge, ends comb_east from it.
set elbow_east [dbu 400]
set comb_east [dbu 180]

# The router needs each SRAM's top edge about 0.8 um above a multiple of
# 6.9 um; 2.5 and 3.6 um above overflowed. Snapping moves a macro away from
# the edge or macro that it is placed against.
set ::top_pitch [dbu 6.9]
set ::top_offset [dbu 0.8]

proc find_macro { master_pattern name_pattern } {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [string match $master_pattern [[$inst getMaster] getName]]
         && [regexp $name_pattern $name] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "[llength $found] macros match $name_pattern"
  }
  return [lindex $found 0]
}

proc snap_top { top south } {
  set steps [expr { double($top - $::top_offset) / $::top_pitch }]
  set steps [expr { $south ? floor($steps) : ceil($steps) }]
  return [expr { int($steps) * $::top_pitch + $::top_offset }]
}

proc snap_x { x west } {
  set sites [expr { double($x - $::core_x) / $::site_width }]
  set sites [expr { $west ? floor($sites) : ceil($sites) }]
  return [expr { $::core_x + int($sites) * $::site_width }]
}

# Places a macro by its left and top edges and returns its box. west and
# south tell which way the edges may snap.
proc put_macro { inst orient left top west south } {
  set height [[$inst getMaster] getHeight]
  set left [snap_x $left $west]
  set top [snap_top $top $south]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [um $left] [um [expr { $top - $height }]]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc width_of { inst } {
  return [[$inst getMaster] getWidth]
}

set sram_512 sky130_sram_2kbyte_1rw1r_32x512_8
set sram_256 sky130_sram_1kbyte_1rw1r_32x256_8
set a1 [find_macro $sram_512 {u_capture\[0\].u_buffer.u_macro$}]
set b1 [find_macro $sram_512 {u_capture\[1\].u_buffer.u_macro$}]
set a2 [find_macro $sram_512 {u_capture\[2\].u_buffer.u_macro$}]
set b2 [find_macro $sram_512 {u_capture\[3\].u_buffer.u_macro$}]
set comb [find_macro $sram_512 {u_capture\[4\].u_buffer.u_macro$}]
set error0 [find_macro $sram_512 {u_error_table\[0\].u_buffer.u_macro$}]
set error1 [find_macro $sram_512 {u_error_table\[1\].u_buffer.u_macro$}]
set phase [find_macro $sram_256 {u_phase_table.u_macro$}]

# Port 1 (read) has its data on the top face in R0, and port 0 on the bottom
# face; the clock pins sit at the left (port 0) and top right (port 1). Each
# face with read data looks into open rows or a channel, never into a halo
# that runs to an edge.

# north arm: b1 at the far end with its read data facing the channel, a1
# below with its read data facing the same channel
set b1_box [put_macro $b1 R180 [expr { $notch_x - $halo - [width_of $b1] }] \
  [expr { $core_top - $halo }] 1 1]
set a1_box [put_macro $a1 R0 [expr { $notch_x - $halo - [width_of $a1] }] \
  [expr { [lindex $b1_box 1] - $channel }] 1 1]

# east arm: a2 under the notch, b2 below, read data into the channel between
set a2_box [put_macro $a2 MX [expr { $notch_x + $elbow_east + $halo }] \
  [expr { $notch_y - $halo }] 0 1]
set b2_box [put_macro $b2 R0 [expr { $notch_x + $elbow_east + $halo }] \
  [expr { [lindex $a2_box 1] - $channel }] 0 1]

# comb southwest of the elbow, read data facing north to the lanes
set comb_box [put_macro $comb MY [expr { $notch_x + $comb_east - [width_of $comb] }] \
  [expr { $core_y + $halo + [[$comb getMaster] getHeight] }] 1 0]

# tables between the elbow and the west edge, clock pins turned towards the
# elbow
set error0_box [put_macro $error0 MY [expr { $::core_x + $halo }] \
  [expr { [lindex $a1_box 1] - $halo }] 0 1]
set error1_box [put_macro $error1 MY [expr { $::core_x + $halo }] \
  [expr { [lindex $error0_box 1] - $channel }] 0 1]
set phase_box [put_macro $phase R0 [expr { $::core_x + $halo }] \
  [expr { [lindex $error0_box 3] + $channel + [[$phase getMaster] getHeight] }] 0 0]

foreach inst [list $a1 $b1 $a2 $b2 $comb $error0 $error1 $phase] {
  set box [$inst getBBox]
  puts [format "macro %-40s %-5s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# halos clear of each other's macros, the core edges and the notch
set boxes [list $b1_box $a1_box $a2_box $b2_box $comb_box $error0_box $error1_box $phase_box]
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  if { $x1 - $::core_x < $halo || $y1 - $core_y < $halo || $core_right - $x2 < $halo
       || $core_top - $y2 < $halo } {
    error "macro at [um $x1] [um $y1] is closer than its halo to the core edge"
  }
  if { $x2 + $halo > $notch_x && $y2 + $halo > $notch_y } {
    error "macro at [um $x1] [um $y1] is closer than its halo to the notch"
  }
  foreach other $boxes {
    if { $other eq $box } {
      continue
    }
    lassign $other ox1 oy1 ox2 oy2
    set gap [expr { max($ox1 - $x2, $x1 - $ox2, $oy1 - $y2, $y1 - $oy2) }]
    if { $gap < $halo } {
      error "macros at [um $x1] [um $y1] and [um $ox1] [um $oy1] are [um $gap] um apart"
    }
  }
}

# Soft blockages over both mouths of each channel keep the placer from
# packing them, since global routing overflowed there on such blocks. The
# middle of a channel stays open for the read registers.
set mouth [dbu 40]
foreach upper $boxes {
  foreach lower $boxes {
    lassign $upper ux1 uy1 ux2 uy2
    lassign $lower lx1 ly1 lx2 ly2
    set gap [expr { $uy1 - $ly2 }]
    if { $gap <= 2 * $halo || $gap > $channel + $halo } {
      continue
    }
    set left [expr { max($ux1, $lx1) }]
    set right [expr { min($ux2, $lx2) }]
    if { $right <= $left } {
      continue
    }
    set y1 [expr { $ly2 + $halo }]
    set y2 [expr { $uy1 - $halo }]
    foreach x [list $left $right] {
      set blockage [odb::dbBlockage_create $block [expr { $x - $mouth }] $y1 [expr { $x + $mouth }] $y2]
      $blockage setSoft
    }
  }
}

source $::env(FLOW_DIR)/pins.tcl

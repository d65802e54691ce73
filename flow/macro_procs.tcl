# SRAM placement helpers shared by the macro scripts

source $::env(FLOW_DIR)/geometry.tcl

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

proc height_of { inst } {
  return [[$inst getMaster] getHeight]
}

proc report_macros { insts } {
  foreach inst $insts {
    set box [$inst getBBox]
    puts [format "macro %-40s %-5s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Each box at least min_gap from every other, and a halo clear of the core
# edges and the notch
proc check_spacing { boxes halo min_gap core notch_x notch_y } {
  lassign $core core_x1 core_y1 core_x2 core_y2
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x1 - $core_x1 < $halo || $y1 - $core_y1 < $halo || $core_x2 - $x2 < $halo
         || $core_y2 - $y2 < $halo } {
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
      if { $gap < $min_gap } {
        error "macros at [um $x1] [um $y1] and [um $ox1] [um $oy1] are [um $gap] um apart"
      }
    }
  }
}

# Soft blockages over both mouths of each horizontal channel keep the placer
# from packing them, since global routing overflowed there on such blocks.
# The middle of a channel stays open for the read registers.
proc channel_mouths { boxes halo widest mouth } {
  set block [ord::get_db_block]
  foreach upper $boxes {
    foreach lower $boxes {
      lassign $upper ux1 uy1 ux2 uy2
      lassign $lower lx1 ly1 lx2 ly2
      set gap [expr { $uy1 - $ly2 }]
      if { $gap <= 2 * $halo || $gap > $widest } {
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
}

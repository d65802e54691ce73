# Macro floorplan report and checks on the floorplan DEF, before placement

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/geometry.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
lassign [core_box] core_x1 core_y1 core_x2 core_y2
lassign [notch_box] notch_x notch_y
set halo [macro_halo]
set clock_limit [dbu 1777]
set face_limit [dbu 100]
set misses 0

proc miss { text } {
  incr ::misses
  puts "MISS  $text"
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

proc macros { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return [lsort -command by_name $found]
}

proc by_name { a b } {
  return [string compare [plain [$a getName]] [plain [$b getName]]]
}

proc pin_middle { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A read-data pin is used if its net reaches some other pin.
proc read_data_used { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return 0
  }
  return [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 }]
}

# BREAK=corner,face spoils the floorplan in memory first, so that each
# check is seen to fail: error table 1 moved into the south-west corner, and
# the rows in front of error table 0's lower face removed.
set faults {}
if { [info exists ::env(BREAK)] } {
  set faults [split $::env(BREAK) ,]
}
if { "corner" in $faults } {
  set table [$block findInst {u_error_table\[1\].u_buffer.u_macro}]
  set box [$table getBBox]
  $table setPlacementStatus PLACED
  $table setLocation [expr { $core_x1 + $halo }] [$box yMin]
  puts "break: [plain [$table getName]] moved to the west core edge"
}
if { "face" in $faults } {
  set table [$block findInst {u_error_table\[0\].u_buffer.u_macro}]
  set box [$table getBBox]
  set removed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= [$box yMin] && [$row_box yMin] >= [$box yMin] - $halo - $face_limit - $halo } {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "break: $removed rows removed below [plain [$table getName]]"
}

# macros: box, orientation and room to the core edges and the notch
puts [format "%-36s %-5s %9s %9s %9s %9s %6s" macro orient x1 y1 x2 y2 halo]
foreach inst [macros] {
  set box [$inst getBBox]
  puts [format "%-36s %-5s %9.2f %9.2f %9.2f %9.2f %6.1f" [plain [$inst getName]] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um $halo]]
}

# channels: pairs of macros that face each other across less than 250 um
puts ""
puts [format "%-36s %-36s %-10s %8s %8s" channel between and direction width rows]
set insts [macros]
foreach first $insts {
  foreach second $insts {
    if { [by_name $first $second] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
    set overlap_y [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
    if { $overlap_x > 0 } {
      set width [expr { max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) }]
      set direction east-west
    } elseif { $overlap_y > 0 } {
      set width [expr { max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) }]
      set direction north-south
    } else {
      continue
    }
    if { $width > [dbu 250] } {
      continue
    }
    puts [format "%-36s %-36s %-10s %8.2f %8.2f" [plain [$first getName]] [plain [$second getName]] \
      $direction [um $width] [um [expr { $width - 2 * $halo }]]]
  }
}

# rows by region: the north arm, the east arm and the body of the L, with
# the buffer bands and spare slots apart
set regions {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [$row getName]
  if { [string match buffer_band_* $name] } {
    set region "buffer bands"
  } elseif { [string match spare_slot_* $name] } {
    set region "spare slots"
  } elseif { [$box yMin] >= $notch_y } {
    set region "north arm"
  } elseif { [$box xMin] >= $notch_x } {
    set region "east arm"
  } else {
    set region "body"
  }
  dict incr regions $region [expr { [$box dx] * [$box dy] }]
}
puts ""
set total 0
foreach region {"north arm" "east arm" "body" "buffer bands" "spare slots"} {
  set area [expr { [dict exists $regions $region] ? [dict get $regions $region] : 0 }]
  set total [expr { $total + $area }]
  puts [format "rows %-14s %10.0f um2" $region [expr { $area / pow([$block getDefUnits], 2) }]]
}
puts [format "rows %-14s %10.0f um2" total [expr { $total / pow([$block getDefUnits], 2) }]]

# used read faces: the farthest pin's distance to a row, less the halo
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc row_distance { x y } {
  set nearest ""
  foreach box $::row_boxes {
    lassign $box x1 y1 x2 y2
    set dx [expr { $x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0) }]
    set dy [expr { $y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0) }]
    set distance [expr { $dx + $dy }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  return $nearest
}
puts ""
set faces 0
foreach inst [macros] {
  set box [$inst getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set worst {}
  set count {}
  foreach iterm [$inst getITerms] {
    if { ![string match dout* [[$iterm getMTerm] getName]] || ![read_data_used $iterm] } {
      continue
    }
    lassign [pin_middle $iterm] x y
    set face [expr { $y > $middle ? "north" : "south" }]
    set beyond [expr { [row_distance $x $y] - $halo }]
    dict incr count $face
    if { ![dict exists $worst $face] || $beyond > [dict get $worst $face] } {
      dict set worst $face $beyond
    }
  }
  foreach face [lsort [dict keys $worst]] {
    incr faces
    set beyond [dict get $worst $face]
    set text [format "read face %-36s %-5s %2d pins, farthest row %6.1f um beyond the halo" \
      [plain [$inst getName]] $face [dict get $count $face] [um $beyond]]
    if { $beyond > $face_limit } {
      miss "$text (limit [um $face_limit])"
    } else {
      puts "ok    $text"
    }
  }
}
if { $faces == 0 } {
  miss "no used read face found"
}

# SRAM clock pins against the clock mux's output cell
set mux ""
foreach inst [$block getInsts] {
  if { [regexp {u_clock_mux.u_or$} [plain [$inst getName]]] } {
    set mux $inst
  }
}
puts ""
if { $mux eq "" } {
  miss "no clock mux output cell u_clock_mux.u_or"
} else {
  lassign [$mux getLocation] mux_x mux_y
  set pins 0
  foreach inst [macros] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] ni {clk0 clk1} || [$iterm getNet] eq "NULL" } {
        continue
      }
      incr pins
      lassign [pin_middle $iterm] x y
      set distance [expr { abs($x - $mux_x) + abs($y - $mux_y) }]
      set text [format "clock pin %-36s %-4s %7.0f um from the mux" [plain [$inst getName]] \
        [[$iterm getMTerm] getName] [um $distance]]
      if { $distance > $clock_limit } {
        miss "$text (limit [um $clock_limit])"
      } else {
        puts "ok    $text"
      }
    }
  }
  if { $pins == 0 } {
    miss "no connected SRAM clock pin found"
  }
}

# signal pins per edge against the length of the edge
set edges {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if { [$box xMin] == [$die xMin] } {
    set edge west
    set position [$box yMin]
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
    set position [$box xMin]
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
    set position [$box yMin]
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
    set position [$box xMin]
  } elseif { abs([$box xMax] - $notch_x) <= [dbu 2] && [$box yMin] >= $notch_y } {
    set edge notch_west
    set position [$box yMin]
  } elseif { abs([$box yMax] - $notch_y) <= [dbu 2] && [$box xMin] >= $notch_x } {
    set edge notch_south
    set position [$box xMin]
  } else {
    set edge inside
    set position 0
  }
  dict lappend edges $edge $position
}
set lengths [list west [expr { [$die yMax] - [$die yMin] }] south [expr { [$die xMax] - [$die xMin] }] \
  east [expr { $notch_y - [$die yMin] }] north [expr { $notch_x - [$die xMin] }] \
  notch_west [expr { [$die yMax] - $notch_y }] notch_south [expr { [$die xMax] - $notch_x }]]
puts ""
foreach edge {west south north east notch_west notch_south inside} {
  if { ![dict exists $edges $edge] } {
    continue
  }
  set positions [lsort -integer [dict get $edges $edge]]
  set text [format "pins %-12s %4d over %7.1f um of an edge of %7.1f um" $edge [llength $positions] \
    [um [expr { [lindex $positions end] - [lindex $positions 0] }]] \
    [um [expr { [dict exists $lengths $edge] ? [dict get $lengths $edge] : 0 }]]]
  if { $edge eq "inside" } {
    miss "$text, off every edge"
  } else {
    puts "ok    $text"
  }
}

if { $misses > 0 } {
  puts "check_macros: $misses misses"
  exit 1
}
puts "check_macros: all checks passed"

# Spare cells for metal-only ECOs, placed after the placement stage and before the clock tree

# cluster contents
#
#   kind   master                      count  inputs
#   inv    sky130_fd_sc_hd__inv_2      2      A
#   nand   sky130_fd_sc_hd__nand2_2    2      A B
#   nor    sky130_fd_sc_hd__nor2_2     2      A B
#   aoi    sky130_fd_sc_hd__a21oi_2    1      A1 A2 B1
#   oai    sky130_fd_sc_hd__o21ai_2    1      A1 A2 B1
#   mux    sky130_fd_sc_hd__mux2_2     1      A0 A1 S
#   xor    sky130_fd_sc_hd__xor2_2     1      A B
#   buf    sky130_fd_sc_hd__buf_4      1      A
#   flop   sky130_fd_sc_hd__sdfrtp_1   1      D SCD SCE, CLK and RESET_B on its domain
#   tie    sky130_fd_sc_hd__conb_1     1      LO ties every input above
#
# A cluster in a spare slot behind a buffer band has no flop (see below).
set contents {
  inv  sky130_fd_sc_hd__inv_2    2
  nand sky130_fd_sc_hd__nand2_2  2
  nor  sky130_fd_sc_hd__nor2_2   2
  aoi  sky130_fd_sc_hd__a21oi_2  1
  oai  sky130_fd_sc_hd__o21ai_2  1
  mux  sky130_fd_sc_hd__mux2_2   1
  xor  sky130_fd_sc_hd__xor2_2   1
  buf  sky130_fd_sc_hd__buf_4    1
  flop sky130_fd_sc_hd__sdfrtp_1 1
}

source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/clock_trees.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Every logic cell must lie within 250 um (Manhattan) of a cluster. The
# cover below aims 25 um short of that, to leave room for legalization.
set reach [dbu 250]
set aim [dbu 225]

# the units that get a cluster beside them, by instance prefix
set units {
  u_host.        host
  u_core_regs.   core
  u_result_fifo. core
  u_sequencer.   core
  u_lane         core
  u_error.       core
  u_phase.       core
}

# The spare slots behind the outer buffer bands (flow/buffer_bands.tcl) each
# take a cluster. Their soft blockage has kept the placer out so far. The
# slots lie beyond the 1.8 mm that clk_core reaches from the mux, so their
# clusters have no flop. The read buffers there are the only logic within
# reach, and a patch of them needs gates alone.
set slots {}
foreach row [$block getRows] {
  if { [regexp {^spare_slot_([0-9]+)_} [$row getName] -> band] } {
    dict lappend slots $band [$row getBBox]
  }
}
set slot_sites {}
dict for {band boxes} $slots {
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2 } {
      odb::dbBlockage_destroy $blockage
    }
  }
  lappend slot_sites [list [expr { ($x1 + $x2) / 2 }] $y1 none "spare slot behind buffer_band_$band" \
    [expr { ($x2 - $x1) / 2 - [dbu 2] }]]
}

# Keep-outs: macro halos, the buffer bands, the channel mouths and the notch,
# widened by the cluster's own size. The flow sources this file inside a
# procedure, so what the procedures below share is global.
set halo [macro_halo]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mouth_width [dbu 80]
set ::clearance_x [dbu 30]
# A cluster takes two rows upward from its site. rxdsp-compact's channels
# keep 20 to 34 um of rows, so it asks for less room above and below.
set ::clearance_y [dbu 15]
if { [info exists ::env(SPARE_CLEARANCE_Y)] && $::env(SPARE_CLEARANCE_Y) ne "" } {
  set ::clearance_y [dbu $::env(SPARE_CLEARANCE_Y)]
}
set ::least_row_length [dbu 150]
set ::keep_outs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::keep_outs [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
set halo_boxes $::keep_outs

proc inside { box outer } {
  lassign $box x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr { $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2 }]
}

# The macro step also fills the channel between the two error tables, which
# ends at the core's west edge, with two soft strips. The placer still puts
# the tables' read registers and buffers there, some 400 cells, and no spot
# outside the channel lies within reach of its west end. Clusters may
# therefore stand in such a strip, which gets a hole cut round them below.
set strips {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set in_halo 0
  foreach halo_box $halo_boxes {
    if { [inside $corners $halo_box] } {
      set in_halo 1
    }
  }
  if { [$blockage isSoft] && !$in_halo && [$box dx] != $mouth_width && [$box dy] > $row_height } {
    lappend strips $blockage
  } else {
    lappend ::keep_outs $corners
  }
}
set ::core [core_box]

# rxdsp-compact's elbow is tight enough that the cover once put a cluster
# 20 um from the notch's corner, where the tree's arm buffers and first stage
# arrive later and one was moved onto a spare held there. It keeps clusters
# SPARE_MUX_KEEPOUT um clear of the corner.
if { [info exists ::env(SPARE_MUX_KEEPOUT)] && $::env(SPARE_MUX_KEEPOUT) ne "" } {
  lassign [notch_box] corner_x corner_y
  set keep [dbu $::env(SPARE_MUX_KEEPOUT)]
  lappend ::keep_outs [list [expr { $corner_x - $keep }] [expr { $corner_y - $keep }] \
    [expr { $corner_x + $keep }] [expr { $corner_y + $keep }]]
}

# rows by their lower edge, without the buffer bands
set ::row_height $row_height
set ::row_spans {}
foreach row [$block getRows] {
  if { ![string match buffer_band_* [$row getName]] && ![string match spare_slot_* [$row getName]] } {
    set box [$row getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# A spot is free if rows cover the cluster's box and no keep-out touches it.
# A spot is free if no keep-out lies within the clearance of it and the
# rows within it have room for a cluster, so that legalization keeps the
# spares out of every blockage. Halos and the notch hold no rows.
proc free_spot { x y } {
  global keep_outs clearance_x clearance_y core row_spans row_height
  foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    if { $x + $clearance_x > $x1 && $x - $clearance_x < $x2 && $y + $clearance_y > $y1 && $y - $clearance_y < $y2 } {
      return 0
    }
  }
  lassign $core core_x1 core_y1
  set row_y [expr { $core_y1 + (($y - $clearance_y - $core_y1) / $row_height) * $row_height }]
  set length 0
  set on_row 0
  for { } { $row_y < $y + $clearance_y } { incr row_y $row_height } {
    if { ![dict exists $row_spans $row_y] } {
      continue
    }
    foreach span [dict get $row_spans $row_y] {
      lassign $span x1 x2
      set overlap [expr { min($x2, $x + $clearance_x) - max($x1, $x - $clearance_x) }]
      if { $overlap > 0 } {
        incr length $overlap
      }
      if { $row_y <= $y && $y < $row_y + $row_height && $x1 <= $x && $x <= $x2 } {
        set on_row 1
      }
    }
  }
  return [expr { $on_row && $length >= $::least_row_length }]
}

# The nearest free spot, searched on rings of 5 um steps out to 300 um
proc nearest_free { x y } {
  set step [dbu 5]
  for { set ring 0 } { $ring <= 60 } { incr ring } {
    set best {}
    for { set i -$ring } { $i <= $ring } { incr i } {
      foreach { dx dy } [list $i -$ring $i $ring -$ring $i $ring $i] {
        set cx [expr { $x + $dx * $step }]
        set cy [expr { $y + $dy * $step }]
        if { [free_spot $cx $cy] } {
          set distance [expr { abs($dx) + abs($dy) }]
          if { $best eq "" || $distance < [lindex $best 0] } {
            set best [list $distance $cx $cy]
          }
        }
      }
    }
    if { $best ne "" } {
      return [lrange $best 1 2]
    }
  }
  error "no free spot for a spare cluster near [um $x] [um $y]"
}

# logic cells and their centres
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  if { [regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [$inst getName] [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc centroid { points } {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 1] }]
    set sum_y [expr { $sum_y + [lindex $point 2] }]
  }
  set count [llength $points]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# cluster sites as {x y domain reason half-width}, the slots first
set ::sites $slot_sites

# beside each unit
foreach { prefix domain } $units {
  set members {}
  foreach cell $logic {
    if { [string match "$prefix*" [lindex $cell 0]] } {
      lappend members $cell
    }
  }
  if { $members eq "" } {
    error "no cells of unit $prefix"
  }
  lassign [nearest_free {*}[centroid $members]] x y
  lappend ::sites [list $x $y $domain $prefix [dbu 16]]
}

# beside the read registers of each capture buffer, the first flops behind
# its dout1 pins
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] || ![string match {u_capture*} [$macro getName]] } {
    continue
  }
  set members {}
  foreach iterm [$macro getITerms] {
    if { ![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set frontier [list [$iterm getNet]]
    while { $frontier ne "" } {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if { [$sink getIoType] ne "INPUT" || [$inst isBlock] } {
          continue
        }
        if { [$inst findITerm CLK] ne "NULL" } {
          set box [$inst getBBox]
          lappend members [list [$inst getName] [expr { ([$box xMin] + [$box xMax]) / 2 }] \
            [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        } elseif { [buffer_output $inst] ne "" } {
          lappend frontier [[$inst findITerm [buffer_output $inst]] getNet]
        }
      }
    }
  }
  if { $members eq "" } {
    error "no read registers behind [$macro getName]"
  }
  lassign [nearest_free {*}[centroid $members]] x y
  lappend ::sites [list $x $y core "[$macro getName] read registers" [dbu 16]]
}

proc distance_to_sites { x y } {
  set nearest ""
  foreach site $::sites {
    set distance [expr { abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  return $nearest
}

# Cover the rows: the logic cells and the rows are counted in bins of 25 um,
# and while some bin lies farther than the aim from every cluster, the first
# such bin from the south-west gets a cluster at the free spot within reach of
# it that reaches the most uncovered bins. A bin's cells lie within 25 um of its
# centre (Manhattan), which the bins' reach allows for.
set bin [dbu 25]
set bin_reach [expr { ($aim - $bin) / $bin }]
set filled {}
foreach cell $logic {
  dict incr filled [list [expr { [lindex $cell 1] / $bin }] [expr { [lindex $cell 2] / $bin }]]
}

# Repair and the clock tree later add cells where rows are empty now, so
# every bin that a row crosses is covered too.
dict for {row_y spans} $::row_spans {
  foreach span $spans {
    lassign $span x1 x2
    for { set i [expr { $x1 / $bin }] } { $i <= $x2 / $bin } { incr i } {
      dict incr filled [list $i [expr { ($row_y + $row_height / 2) / $bin }]]
    }
  }
}
set uncovered {}
foreach key [dict keys $filled] {
  lassign $key i j
  set x [expr { $i * $bin + $bin / 2 }]
  set y [expr { $j * $bin + $bin / 2 }]
  if { [distance_to_sites $x $y] > $aim - $bin } {
    dict set uncovered $key 1
  }
}
set grid_count 0
while { [dict size $uncovered] > 0 } {
  set seed [lindex [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $uncovered]]] 0]
  lassign $seed seed_i seed_j
  set best {}
  for { set di -$bin_reach } { $di <= $bin_reach } { incr di } {
    set span [expr { $bin_reach - abs($di) }]
    for { set dj -$span } { $dj <= $span } { incr dj } {
      set i [expr { $seed_i + $di }]
      set j [expr { $seed_j + $dj }]
      set spot {}
      foreach dx {0 -5 5 -10 10} {
        foreach dy {0 -5 5 -10 10} {
          set x [expr { $i * $bin + $bin / 2 + [dbu $dx] }]
          set y [expr { $j * $bin + $bin / 2 + [dbu $dy] }]
          if { $spot eq "" && [free_spot $x $y] } {
            set spot [list $x $y]
          }
        }
      }
      if { $spot eq "" } {
        continue
      }
      lassign $spot x y
      set count 0
      for { set ci [expr { $i - $bin_reach }] } { $ci <= $i + $bin_reach } { incr ci } {
        set cspan [expr { $bin_reach - abs($ci - $i) }]
        for { set cj [expr { $j - $cspan }] } { $cj <= $j + $cspan } { incr cj } {
          if { [dict exists $uncovered [list $ci $cj]] } {
            incr count
          }
        }
      }
      if { $best eq "" || $count > [lindex $best 0] } {
        set best [list $count $i $j $x $y]
      }
    }
  }
  if { $best eq "" } {
    error [format "no free spot for a spare cluster within reach of the cells at %.0f %.0f um" \
      [um [expr { $seed_i * $bin }]] [um [expr { $seed_j * $bin }]]]
  }
  lassign $best count i j x y
  lappend ::sites [list $x $y core "cover of $count bins" [dbu 16]]
  incr grid_count
  for { set ci [expr { $i - $bin_reach }] } { $ci <= $i + $bin_reach } { incr ci } {
    set cspan [expr { $bin_reach - abs($ci - $i) }]
    for { set cj [expr { $j - $cspan }] } { $cj <= $j + $cspan } { incr cj } {
      dict unset uncovered [list $ci $cj]
    }
  }
}

# A cover cluster whose bins all lie within the aim of other clusters is
# dropped again, latest first.
set bin_centres {}
foreach key [dict keys $filled] {
  lassign $key i j
  lappend bin_centres [list [expr { $i * $bin + $bin / 2 }] [expr { $j * $bin + $bin / 2 }]]
}
for { set index [expr { [llength $::sites] - 1 }] } { $index >= 0 } { incr index -1 } {
  if { ![string match "cover*" [lindex $::sites $index 3]] } {
    continue
  }
  set site [lindex $::sites $index]
  set others [lreplace $::sites $index $index]
  set needed 0
  foreach centre $bin_centres {
    lassign $centre x y
    if { abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) > $aim - $bin } {
      continue
    }
    set reached 0
    foreach other $others {
      if { abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) <= $aim - $bin } {
        set reached 1
        break
      }
    }
    if { !$reached } {
      set needed 1
      break
    }
  }
  if { !$needed } {
    set ::sites $others
  }
}

# Holes in the channel strips, the full height of each strip within 40 um of
# a cluster and 15 um wider than the cluster on each side, so that
# legalization keeps every spare clear of the strips.
set hole_margin [dbu 15]
foreach blockage $strips {
  set box [$blockage getBBox]
  set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach site $::sites {
    lassign $site x y
    if { $y + [dbu 40] < [$box yMin] || $y - [dbu 40] > [$box yMax] } {
      continue
    }
    set hx1 [expr { $x - $::clearance_x - $hole_margin }]
    set hx2 [expr { $x + $::clearance_x + $hole_margin }]
    set kept {}
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      if { $hx2 <= $px1 || $hx1 >= $px2 } {
        lappend kept $piece
        continue
      }
      if { $hx1 > $px1 } {
        lappend kept [list $px1 $py1 $hx1 $py2]
      }
      if { $hx2 < $px2 } {
        lappend kept [list $hx2 $py1 $px2 $py2]
      }
    }
    set pieces $kept
  }
  if { [llength $pieces] == 1 } {
    continue
  }
  set strip_x [um [$box xMin]]
  set strip_y [um [$box yMin]]
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    set blockage [odb::dbBlockage_create $block {*}$piece]
    $blockage setSoft
  }
  puts [format "channel strip at %.2f %.2f cut into %d pieces round spare clusters" \
    $strip_x $strip_y [llength $pieces]]
}

# The roots that a domain's registers reach through buffers and inverter
# pairs: the ungated clock and the synchronized reset
proc net_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin getIoType] eq "OUTPUT" } {
      return [$pin getInst]
    }
  }
  return ""
}

proc root_net { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "" || [buffer_output $driver] eq "" } {
      return $net
    }
    set above [[$driver findITerm A] getNet]
    if { [buffer_output $driver] eq "X" } {
      set net $above
      continue
    }
    set second [net_driver $above]
    if { $second eq "" || [buffer_output $second] ne "Y" } {
      return $net
    }
    set net [[$second findITerm A] getNet]
  }
}

proc driver_name { net } {
  set driver [net_driver $net]
  return [expr { $driver eq "" ? "a port" : [$driver getName] }]
}

proc reference_register { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [$inst findITerm RESET_B] ne "NULL" } {
      return $inst
    }
  }
  error "no register matches $pattern"
}

set roots {}
foreach { domain pattern } { core u_core_regs.run_q* host u_host.ack_q* } {
  set register [reference_register $pattern]
  dict set roots $domain clock [root_net [$register findITerm CLK]]
  dict set roots $domain reset [root_net [$register findITerm RESET_B]]
  puts [format "spare %s domain: clock %s from %s, reset %s from %s" $domain \
    [[dict get $roots $domain clock] getName] [driver_name [dict get $roots $domain clock]] \
    [[dict get $roots $domain reset] getName] [driver_name [dict get $roots $domain reset]]]
}

# The cells of each cluster go in two rows from its site; detailed placement
# legalizes them. Gates are dont_touch. Flops stay free, since a dont_touch
# flop stops the tree builder.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set number 0
foreach site $::sites {
  lassign $site x y domain reason half_width
  set cluster [format c%02d $number]
  incr number
  set y [expr { [lindex $::core 1] + (($y - [lindex $::core 1]) / $row_height) * $row_height }]

  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
  [$tie findITerm LO] connect $tie_net
  $tie setLocation [expr { (($x - $half_width) / $site_width) * $site_width }] $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set column [expr { $x - $half_width + [[$tie getMaster] getWidth] + 3 * $site_width }]
  set row 0
  foreach { kind master count } $contents {
    if { $kind eq "flop" && $domain eq "none" } {
      continue
    }
    for { set index 0 } { $index < $count } { incr index } {
      set cell [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$kind$index]
      foreach iterm [$cell getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { [$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { $pin eq "CLK" } {
          $iterm connect [dict get $roots $domain clock]
        } elseif { $pin eq "RESET_B" } {
          $iterm connect [dict get $roots $domain reset]
        } else {
          $iterm connect $tie_net
        }
      }
      if { $column + [[$cell getMaster] getWidth] > $x + $half_width } {
        set column [expr { $x - $half_width }]
        incr row
      }
      $cell setLocation [expr { ($column / $site_width) * $site_width }] [expr { $y + $row * $row_height }]
      $cell setPlacementStatus PLACED
      if { $kind ne "flop" } {
        $cell setDoNotTouch 1
      }
      set column [expr { $column + [[$cell getMaster] getWidth] + $site_width }]
    }
  }
  $tie_net setDoNotTouch 1
  puts [format "spare cluster %s at %.1f %.1f, %s, %s" $cluster [um $x] [um $y] $domain $reason]
}
global_connect

# The spare cells are legalized among the placed ones.
detailed_placement
check_placement -verbose

# reach at this stage
set worst 0
set worst_cell ""
foreach cell $logic {
  set distance [distance_to_sites [lindex $cell 1] [lindex $cell 2]]
  if { $distance > $worst } {
    set worst $distance
    set worst_cell [lindex $cell 0]
  }
}
set spare_count 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    incr spare_count
  }
}
puts [format "spare clusters: %d, %d cells; farthest logic cell %s at %.1f um" \
  [llength $::sites] $spare_count $worst_cell [um $worst]]
if { $worst > $reach } {
  error "a logic cell lies [um $worst] um from the nearest spare cluster"
}

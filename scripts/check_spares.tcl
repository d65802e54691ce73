# Spare cell checks on the placed or routed rxdsp DEF

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/geometry.tcl
source $repo/flow/clock_trees.tcl

set misses 0

proc miss { text } {
  incr ::misses
  puts "MISS  $text"
}

proc pass { text } {
  puts "ok    $text"
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc signal_iterms { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      lappend found $iterm
    }
  }
  return $found
}

proc net_label { net } {
  if { $net eq "NULL" } {
    return open
  }
  return [plain [$net getName]]
}

proc root_label { root } {
  lassign $root net inverted
  return "[net_label $net][expr { $inverted ? " inverted" : "" }]"
}

# Follows a pin back through buffers and inverters, and through clock gates
# when allowed, to the net that starts its tree. Returns {net inverted gate},
# where gate names a clock gate that stopped the walk.
proc root_of { iterm allow_gates } {
  set net [$iterm getNet]
  set inverted 0
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin getIoType] eq "OUTPUT" } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    if { [regexp {__s?dlclkp_} [[$driver getMaster] getName]] } {
      if { !$allow_gates } {
        return [list $net $inverted [plain [$driver getName]]]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif { [buffer_output $driver] ne "" } {
      if { [buffer_output $driver] eq "Y" } {
        set inverted [expr { !$inverted }]
      }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $net $inverted ""]
}

# cluster contents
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
set tie_master sky130_fd_sc_hd__conb_1

# An error ends the run with a FAIL line of its own.
if { [catch {

foreach file [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS) $::env(DEF_FILE)] {
  if { ![file readable $file] } {
    error "missing $file"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
lassign [notch_box] notch_x1 notch_y1 notch_x2 notch_y2
set reach [dbu 250]
set halo [macro_halo]

# keep-outs: macro halos, placement blockages and the notch
set keep_outs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keep_outs [list "halo of [plain [$inst getName]]" [expr { [$box xMin] - $halo }] \
      [expr { [$box yMin] - $halo }] [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
lappend keep_outs [list notch $notch_x1 $notch_y1 $notch_x2 $notch_y2]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr { [$blockage isSoft] ? "soft blockage" : "hard blockage" }]
  lappend keep_outs [list [format "%s at %.1f %.1f" $kind [um [$box xMin]] [um [$box yMin]]] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc keep_out_hit { x1 y1 x2 y2 } {
  foreach keep_out $::keep_outs {
    lassign $keep_out name bx1 by1 bx2 by2
    if { $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1 } {
      return $name
    }
  }
  return ""
}

proc spare_insts { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [plain [$inst getName]]] } {
      lappend found $inst
    }
  }
  return $found
}

proc is_logic { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced] } {
    return 0
  }
  if { [regexp {__(tapvpwrvgnd|fill|decap|diode|fakediode)} [$master getName]] } {
    return 0
  }
  return [expr { ![string match spare_* [plain [$inst getName]]] }]
}

# BREAK=prefix,open,reach spoils the design in memory first, so that we can
# see each check fail.
set faults {}
if { [info exists ::env(BREAK)] } {
  set faults [split $::env(BREAK) ,]
}
foreach fault $faults {
  if { $fault ni {prefix open reach} } {
    error "unknown BREAK item $fault"
  }
}

if { "prefix" in $faults } {
  foreach inst [spare_insts] {
    if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfrtp_1" } {
      set old [$inst getName]
      set new [string range $old [string length spare_] end]
      $inst rename $new
      puts "break: $old renamed $new"
      break
    }
  }
}

if { "open" in $faults } {
  foreach inst [spare_insts] {
    if { [string match *_nand* [$inst getName]] } {
      set iterm [$inst findITerm B]
      puts "break: [$inst getName]/B taken off [net_label [$iterm getNet]]"
      $iterm disconnect
      break
    }
  }
}

# The cluster that covers the most cells alone moves by 400 um, in rows and
# clear of every keep-out. The break does not legalize against other cells,
# which the checks below do not look at.
if { "reach" in $faults } {
  set groups {}
  foreach inst [spare_insts] {
    if { [regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster] } {
      dict lappend groups $cluster $inst
    }
  }
  set positions {}
  dict for { cluster members } $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set positions $cluster [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
  }
  set alone {}
  foreach inst [$block getInsts] {
    if { ![is_logic $inst] } {
      continue
    }
    lassign [centre $inst] x y
    set first ""
    set first_distance 0
    set second_distance ""
    dict for { cluster position } $positions {
      set distance [expr { abs($x - [lindex $position 0]) + abs($y - [lindex $position 1]) }]
      if { $first eq "" || $distance < $first_distance } {
        set second_distance [expr { $first eq "" ? "" : $first_distance }]
        set first $cluster
        set first_distance $distance
      } elseif { $second_distance eq "" || $distance < $second_distance } {
        set second_distance $distance
      }
    }
    if { $second_distance eq "" || $second_distance > $reach } {
      dict lappend alone $first [list $x $y $second_distance]
    }
  }
  set ranked {}
  dict for { cluster cells } $alone {
    lappend ranked [list $cluster [llength $cells]]
  }
  set ranked [lsort -integer -decreasing -index 1 $ranked]

  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set pair [expr { 2 * [$site getHeight] }]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
  }
  set moved ""
  foreach candidate $ranked {
    set cluster [lindex $candidate 0]
    foreach { dx dy } { 400 0 -400 0 0 400 0 -400 200 200 200 -200 -200 200 -200 -200 } {
      set dx [expr { round([dbu $dx] / double($site_width)) * $site_width }]
      set dy [expr { round([dbu $dy] / double($pair)) * $pair }]
      set fits 1
      foreach inst [dict get $groups $cluster] {
        set box [$inst getBBox]
        set x1 [expr { [$box xMin] + $dx }]
        set y1 [expr { [$box yMin] + $dy }]
        set x2 [expr { [$box xMax] + $dx }]
        set y2 [expr { [$box yMax] + $dy }]
        set in_row 0
        foreach row $rows {
          lassign $row row_x1 row_y row_x2
          if { $row_y == $y1 && $row_x1 <= $x1 && $x2 <= $row_x2 } {
            set in_row 1
            break
          }
        }
        if { !$in_row || [keep_out_hit $x1 $y1 $x2 $y2] ne "" } {
          set fits 0
          break
        }
      }
      if { !$fits } {
        continue
      }
      lassign [dict get $positions $cluster] x y
      set new_x [expr { $x + $dx }]
      set new_y [expr { $y + $dy }]
      set stranded 0
      foreach cell [dict get $alone $cluster] {
        lassign $cell cell_x cell_y
        if { abs($cell_x - $new_x) + abs($cell_y - $new_y) > $reach } {
          incr stranded
        }
      }
      if { $stranded > 0 } {
        set moved [list $cluster $dx $dy]
        break
      }
    }
    if { $moved ne "" } {
      break
    }
  }
  if { $moved eq "" } {
    error "no spot 400 um from any cluster that leaves a cell out of reach"
  }
  lassign $moved cluster dx dy
  set overlaps 0
  foreach inst [dict get $groups $cluster] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + $dx }] [expr { $y + $dy }]
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if { [is_logic $other] } {
        set other_box [$other getBBox]
        if { [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
             && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
          incr overlaps
        }
      }
    }
  }
  puts [format "break: cluster %s moved by %.1f %.1f um, overlapping %d logic cells" \
    $cluster [um $dx] [um $dy] $overlaps]
}

# change list of an ECO: the pins that it connects, each to its net
set listed {}
set change_nets {}
set change_ties {}
set header_nets ""
set header_ties none
if { [info exists ::env(CHANGE_LIST)] } {
  set handle [open $::env(CHANGE_LIST)]
  set number 0
  while { [gets $handle line] >= 0 } {
    incr number
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    if { [regexp {^#\s*nets connected:\s*(\S+)\s*$} $line -> value] } {
      set header_nets $value
    } elseif { [regexp {^#\s*tie nets changed:(.*)$} $line -> value] } {
      set header_ties [lsort -unique [regexp -all -inline {\S+} $value]]
    } elseif { [string index $line 0] eq "#" } {
      continue
    } elseif { [regexp {^connect\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin net_name] } {
      set key "[plain $inst_name]/$pin"
      if { [dict exists $listed $key] && [dict get $listed $key] ne [plain $net_name] } {
        miss "change list line $number connects $key a second time"
      }
      dict set listed $key [plain $net_name]
      lappend change_nets [plain $net_name]
    } else {
      miss "change list line $number not understood: $line"
    }
  }
  close $handle
  set change_nets [lsort -unique $change_nets]
  if { [dict size $listed] == 0 } {
    miss "change list $::env(CHANGE_LIST) connects nothing"
  }

  set inst_names {}
  foreach inst [$block getInsts] {
    dict set inst_names [plain [$inst getName]] $inst
  }
  dict for { key net_name } $listed {
    regexp {^(.*)/([^/]+)$} $key -> inst_name pin
    if { ![dict exists $inst_names $inst_name] } {
      miss "change list: no instance $inst_name"
      continue
    }
    set iterm [[dict get $inst_names $inst_name] findITerm $pin]
    if { $iterm eq "NULL" } {
      miss "change list: $inst_name has no pin $pin"
      continue
    }
    set actual [net_label [$iterm getNet]]
    if { $actual ne $net_name } {
      miss "$inst_name/$pin is on $actual, the change list connects it to $net_name"
    }
    if { [regexp {^spare_(c[0-9]+)_} $inst_name -> cluster] && [$iterm getIoType] eq "INPUT" } {
      lappend change_ties spare_${cluster}_tie_lo
    }
    if { [regexp {^spare_c[0-9]+_tie_lo$} $net_name] } {
      lappend change_ties $net_name
    }
  }
  set change_ties [lsort -unique $change_ties]
  set agrees 1
  if { $header_nets eq "" } {
    miss "change list has no header line \"# nets connected: N\""
    set agrees 0
  } elseif { $header_nets ne [llength $change_nets] } {
    miss "change list header gives $header_nets nets connected, its lines [llength $change_nets]"
    set agrees 0
  }
  if { $header_ties eq "none" } {
    miss "change list has no header line \"# tie nets changed: NAME ...\""
    set agrees 0
  } elseif { $header_ties ne $change_ties } {
    miss "change list header gives tie nets changed \"$header_ties\", its lines \"$change_ties\""
    set agrees 0
  }
  if { $agrees } {
    pass "change list: [dict size $listed] pins on [llength $change_nets] nets, tie nets changed: $change_ties"
  }
}

# spares by cluster and kind
set clusters {}
foreach inst [spare_insts] {
  set name [plain [$inst getName]]
  if { [regexp {^spare_(c[0-9]+)_tie$} $name -> cluster] } {
    dict set clusters $cluster tie $inst
  } elseif { [regexp {^spare_(c[0-9]+)_([a-z]+)([0-9]+)$} $name -> cluster kind index] } {
    dict set clusters $cluster $kind$index $inst
  } else {
    miss "$name does not follow spare_<cluster>_<kind><index>"
  }
}
if { [dict size $clusters] == 0 } {
  error "no spare cells in $::env(DEF_FILE)"
}

# The clusters in the spare slots behind the outer buffer bands lie beyond
# clk_core's reach and hold no flop.
set slot_boxes {}
foreach row [$block getRows] {
  if { [string match spare_slot_* [$row getName]] } {
    lappend slot_boxes [$row getBBox]
  }
}
proc in_slot { inst } {
  set box [$inst getBBox]
  foreach slot $::slot_boxes {
    if { [$box xMin] >= [$slot xMin] && [$box xMax] <= [$slot xMax] &&
         [$box yMin] >= [$slot yMin] && [$box yMax] <= [$slot yMax] } {
      return 1
    }
  }
  return 0
}
set slot_clusters {}

set totals {}
dict for { cluster members } $clusters {
  set expected [list tie $tie_master]
  set in_slot [expr { [dict exists $members tie] && [in_slot [dict get $members tie]] }]
  if { $in_slot } {
    lappend slot_clusters $cluster
  }
  foreach { kind master count } $contents {
    if { $kind eq "flop" && $in_slot } {
      continue
    }
    for { set index 0 } { $index < $count } { incr index } {
      lappend expected $kind$index $master
    }
  }
  foreach { slot master } $expected {
    if { ![dict exists $members $slot] } {
      miss "$cluster has no $slot"
      continue
    }
    set actual [[[dict get $members $slot] getMaster] getName]
    if { $actual ne $master } {
      miss "spare_${cluster}_$slot is $actual, expected $master"
    }
    dict incr totals [regsub {[0-9]+$} $slot ""]
  }
  dict for { slot inst } $members {
    if { ![dict exists $expected $slot] } {
      miss "spare_${cluster}_$slot is beyond the contents of a cluster"
    }
    if { ![$inst isPlaced] } {
      miss "spare_${cluster}_$slot is not placed"
    }
  }
}
set cells 0
dict for { kind count } $totals {
  incr cells $count
}
pass "[dict size $clusters] clusters, $cells cells: [join [lmap { kind count } $totals { list $kind $count }] {, }]"
pass "[llength $slot_clusters] clusters without a flop in the spare slots: [join $slot_clusters {, }]"

# roots of each domain, from its functional registers
set mux ""
foreach inst [$block getInsts] {
  if { [regexp {u_clock_mux\.u_or$} [plain [$inst getName]]] } {
    set mux $inst
  }
}
if { $mux eq "" } {
  error "no clock mux output cell u_clock_mux.u_or"
}
set core_clock "NULL"
foreach iterm [signal_iterms $mux] {
  if { [$iterm getIoType] eq "OUTPUT" } {
    set core_clock [$iterm getNet]
  }
}

proc register { prefix } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $prefix* [plain [$inst getName]]] && [$inst findITerm RESET_B] ne "NULL" } {
      return $inst
    }
  }
  error "no register named $prefix with a reset"
}

set core_register [register u_core_regs.run_q]
set host_register [register u_host.ack_q]
set core_reset [lrange [root_of [$core_register findITerm RESET_B] 0] 0 1]
set host_reset [lrange [root_of [$host_register findITerm RESET_B] 0] 0 1]
if { [lrange [root_of [$core_register findITerm CLK] 1] 0 1] ne [list $core_clock 0] } {
  miss "[plain [$core_register getName]] is not clocked from [net_label $core_clock]"
}
set core_clock [list $core_clock 0]

set host_roots {}
set host_sum_x 0
set host_sum_y 0
set host_count 0
foreach inst [$block getInsts] {
  if { ![string match u_host.* [plain [$inst getName]]] || [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  dict incr host_roots [net_label [lindex [root_of [$inst findITerm CLK] 1] 0]]
  lassign [centre $inst] x y
  incr host_sum_x $x
  incr host_sum_y $y
  incr host_count
}
if { $host_count == 0 } {
  error "no registers in u_host"
}
if { [dict size $host_roots] != 1 } {
  miss "u_host's registers reach several clock roots: $host_roots"
}
set host_clock [lrange [root_of [$host_register findITerm CLK] 1] 0 1]
pass "core roots: clock [root_label $core_clock], reset [root_label $core_reset]"
pass "host roots: clock [root_label $host_clock], reset [root_label $host_reset]"

# cluster positions, and the one beside the host registers
set positions {}
dict for { cluster members } $clusters {
  set sum_x 0
  set sum_y 0
  dict for { slot inst } $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set positions $cluster [list [expr { $sum_x / [dict size $members] }] [expr { $sum_y / [dict size $members] }]]
}
set host_x [expr { $host_sum_x / $host_count }]
set host_y [expr { $host_sum_y / $host_count }]
set host_cluster ""
dict for { cluster position } $positions {
  set distance [expr { abs([lindex $position 0] - $host_x) + abs([lindex $position 1] - $host_y) }]
  if { $host_cluster eq "" || $distance < $host_distance } {
    set host_cluster $cluster
    set host_distance $distance
  }
}

# ties, open outputs and the flops' clock and reset
set tied 0
set diodes 0
set root_misses 0
dict for { cluster members } $clusters {
  if { ![dict exists $members tie] } {
    continue
  }
  set tie [dict get $members tie]
  set tie_name spare_${cluster}_tie_lo
  set tie_net [[$tie findITerm LO] getNet]
  if { [net_label $tie_net] ne $tie_name && ![dict exists $listed spare_${cluster}_tie/LO] } {
    miss "spare_${cluster}_tie/LO drives [net_label $tie_net], expected $tie_name"
  }
  if { [[$tie findITerm HI] getNet] ne "NULL" && ![dict exists $listed spare_${cluster}_tie/HI] } {
    miss "spare_${cluster}_tie/HI drives [net_label [[$tie findITerm HI] getNet]]"
  }

  set expected_loads {}
  dict for { slot inst } $members {
    if { $slot eq "tie" } {
      continue
    }
    set name [plain [$inst getName]]
    foreach iterm [signal_iterms $inst] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { [dict exists $listed $name/$pin] } {
        if { [dict get $listed $name/$pin] eq $tie_name } {
          miss "the change list connects $name/$pin to its own tie net"
        }
        continue
      }
      if { [$iterm getIoType] ne "INPUT" } {
        if { $net ne "NULL" } {
          miss "$name/$pin drives [net_label $net]"
        }
      } elseif { $pin in {CLK RESET_B} } {
        set domain [expr { $cluster eq $host_cluster ? "host" : "core" }]
        set signal [expr { $pin eq "CLK" ? "clock" : "reset" }]
        set expected [set ${domain}_$signal]
        lassign [root_of $iterm 0] root inverted gate
        if { $gate ne "" } {
          miss "$name/$pin passes the clock gate $gate"
          incr root_misses
        } elseif { [list $root $inverted] ne $expected } {
          miss "$name/$pin reaches [root_label [list $root $inverted]],\
            expected the $domain $signal [root_label $expected]"
          incr root_misses
        }
      } elseif { [net_label $net] ne $tie_name } {
        miss "$name/$pin is [expr { $net eq "NULL" ? "open" : "on [net_label $net]" }], not on $tie_name"
      } else {
        lappend expected_loads $iterm
        incr tied
      }
    }
  }

  if { $tie_net eq "NULL" } {
    continue
  }
  if { [llength [$tie_net getBTerms]] > 0 } {
    miss "$tie_name reaches a port"
  }
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    if { $iterm in $expected_loads || $inst eq $tie || [dict exists $listed $name/$pin] } {
      continue
    }
    if { [regexp {__diode_} [[$inst getMaster] getName]] } {
      incr diodes
      continue
    }
    miss "$name/$pin is on $tie_name"
  }
}
pass "$tied spare inputs tied low, $diodes antenna diodes on tie nets"
if { $root_misses == 0 } {
  pass "spare flops on the core roots, except $host_cluster beside u_host on the host roots"
}

# keep-outs, reported by cluster
set blocked {}
foreach inst [spare_insts] {
  set box [$inst getBBox]
  set hit [keep_out_hit [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { $hit ne "" } {
    regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster
    dict lappend blocked "$cluster in the $hit" [regsub {^spare_c[0-9]+_} [$inst getName] ""]
  }
}
dict for { place cells } $blocked {
  miss "$place: [join [lsort $cells] {, }]"
}
if { [dict size $blocked] == 0 } {
  pass "no spare in a macro halo, placement blockage or the notch"
}

# reach of the logic cells
set worst 0
set worst_cell ""
set worst_cluster ""
set logic 0
set beyond 0
foreach inst [$block getInsts] {
  if { ![is_logic $inst] } {
    continue
  }
  incr logic
  lassign [centre $inst] x y
  set nearest ""
  dict for { cluster position } $positions {
    set distance [expr { abs($x - [lindex $position 0]) + abs($y - [lindex $position 1]) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if { $nearest > $reach } {
    incr beyond
    if { $beyond <= 5 } {
      puts [format "      %s at %.1f um from %s" [plain [$inst getName]] [um $nearest] $nearest_cluster]
    }
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_cell [plain [$inst getName]]
    set worst_cluster $nearest_cluster
  }
}
set reach_text [format "%.1f um (%s, nearest %s)" [um $worst] $worst_cell $worst_cluster]
set text [format "reach: %d logic cells, %d beyond %.0f um, worst %s" $logic $beyond [um $reach] $reach_text]
if { $beyond > 0 } {
  miss $text
} else {
  pass $text
}

} message] } {
  puts "check_spares: FAIL, error: $message"
  exit 2
}

if { $misses > 0 } {
  puts "check_spares: FAIL, $misses misses"
  exit 1
}
puts "check_spares: PASS, [dict size $clusters] clusters of $cells cells, worst reach $reach_text"

# Floorplan checks on the placed rxdsp DEF

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/geometry.tcl
source $repo/flow/clock_trees.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
lassign [core_box] core_x1 core_y1 core_x2 core_y2
lassign [notch_box] notch_x notch_y
set halo [macro_halo]
set misses 0

proc miss { text } {
  incr ::misses
  puts "MISS  $text"
}

proc pass { text } {
  puts "ok    $text"
}

proc macros { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}

proc port_edge { bterm } {
  global die notch_x notch_y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set reach [dbu 1]
  if { [$box xMin] == [$die xMin] } {
    return west
  }
  if { [$box yMin] == [$die yMin] } {
    return south
  }
  if { [$box xMax] == [$die xMax] } {
    return east
  }
  if { [$box yMax] == [$die yMax] } {
    return north
  }
  if { [$box xMax] <= $notch_x && [$box xMax] >= $notch_x - $reach && [$box yMin] >= $notch_y } {
    return notch_west
  }
  if { [$box yMax] <= $notch_y && [$box yMax] >= $notch_y - $reach && [$box xMin] >= $notch_x } {
    return notch_south
  }
  return inside
}

# BREAK=halo,orient,pin,chain,spare spoils the design in memory first, so
# that we can see each check fail.
set faults {}
if { [info exists ::env(BREAK)] } {
  set faults [split $::env(BREAK) ,]
}
if { "halo" in $faults } {
  set macro [lindex [macros] 0]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE" } {
      set box [$macro getBBox]
      $inst setLocation [expr { [$box xMin] - $halo / 2 }] [$box yMin]
      puts "break: [$inst getName] moved into the halo of [$macro getName]"
      break
    }
  }
}
if { "orient" in $faults } {
  set macro [lindex [macros] 1]
  $macro setPlacementStatus PLACED
  $macro setOrient R90
  puts "break: [$macro getName] turned to R90"
}
if { "pin" in $faults } {
  set box [[lindex [[$block findBTerm clk_sa] getBPins] 0] getBBox]
  place_pin -pin_name clk_sa -layer met3 -pin_size {2 0.3} \
    -location [list [expr { [um [$die xMin]] + 1 }] [um [$box yMin]]]
  puts "break: clk_sa moved to the west edge"
}
if { "chain" in $faults } {
  foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if { $scd ne "NULL" && [$scd getNet] ne "NULL" && ![string match spare_* [$inst getName]] } {
      $scd disconnect
      puts "break: scan input of [$inst getName] opened"
      break
    }
  }
}
if { "spare" in $faults } {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match spare_* $name] && [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
      $inst rename [string range $name [string length spare_] end]
      puts "break: $name renamed [$inst getName]"
      set renamed 1
      break
    }
  }
  if { !$renamed } {
    error "no spare flop to rename"
  }
}

if { "util" in $faults } {
  set removed 0
  set index 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE" && [incr index] % 2 == 0 } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "break: $removed standard cells removed"
}

# utilization over the L's core
set core_area [expr { double($core_x2 - $core_x1) * ($core_y2 - $core_y1) }]
set notch_core [expr { double(max(0, $core_x2 - $notch_x)) * max(0, $core_y2 - $notch_y) }]
set l_area [expr { $core_area - $notch_core }]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
}
set utilization [expr { 100.0 * $used / $l_area }]
set low [expr { [info exists ::env(UTIL_MIN)] ? $::env(UTIL_MIN) : 40 }]
set high [expr { [info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 60 }]
set text [format "utilization %.1f%% of the L's core of %.3f mm2 (%s to %s%%)" \
  $utilization [expr { $l_area / pow([$block getDefUnits], 2) / 1e6 }] $low $high]
if { $utilization < $low || $utilization > $high } {
  miss $text
} else {
  pass $text
}

# macros: orientation, halos inside the L, and halos free of cells
set allowed {R0 MX MY R180}
foreach macro [macros] {
  set name [string map {\\ ""} [$macro getName]]
  if { [$macro getOrient] ni $allowed } {
    miss "$name is turned [$macro getOrient]"
  }
  set box [$macro getBBox]
  set x1 [expr { [$box xMin] - $halo }]
  set y1 [expr { [$box yMin] - $halo }]
  set x2 [expr { [$box xMax] + $halo }]
  set y2 [expr { [$box yMax] + $halo }]
  if { $x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2
       || ($x2 > $notch_x && $y2 > $notch_y) } {
    miss "$name: its halo leaves the L"
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1 } {
      lappend intruders [$inst getName]
    }
  }
  if { [llength $intruders] > 0 } {
    miss "$name: [llength $intruders] cells in its halo, such as [lindex $intruders 0]"
  }
}
pass "[llength [macros]] macros checked for orientation and halos"

# notch free of cells
set inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$box xMax] > $notch_x && [$box yMax] > $notch_y } {
    incr inside
  }
}
if { $inside > 0 } {
  miss "$inside instances in the notch"
} else {
  pass "notch free of instances"
}

# pins on their edges
set pin_edges {
  clk_sa notch_west sample_valid notch_west sample_a1* notch_west sample_b1* notch_west
  clk_sb notch_south sample_a2* notch_south sample_b2* notch_south sample_comb* notch_south
  clk_host west rst_host_n west rst_core_n west reg_* west result_* west
  clk_scan south test_mode south scan_en south scan_in* south scan_out* south
}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set expected ""
  foreach {pattern edge} $pin_edges {
    if { [string match $pattern $name] } {
      set expected $edge
      break
    }
  }
  if { [llength [$bterm getBPins]] == 0 } {
    miss "$name has no pin"
    continue
  }
  set edge [port_edge $bterm]
  if { $expected eq "" || $edge ne $expected } {
    miss "$name is on the $edge edge, expected $expected"
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if { [$layer getName] ni {met1 met2 met3 met4} } {
    miss "$name is on [$layer getName]"
  }
  incr checked
}
pass "$checked signal pins checked for edge and layer"

# the clocks of each side at the notch's corner
foreach {clock edge} {clk_sa notch_west clk_sb notch_south} {
  set nearest ""
  set best 0
  foreach bterm [$block getBTerms] {
    if { [llength [$bterm getBPins]] == 0 || [port_edge $bterm] ne $edge } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distance [expr { abs([$box xMin] - $notch_x) + abs([$box yMin] - $notch_y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest [$bterm getName]
      set best $distance
    }
  }
  if { $nearest ne $clock } {
    miss "$nearest, not $clock, is nearest the notch's corner"
  }
}

# supply pins on met5 at the outer edges only
foreach net_name {VPWR VGND} {
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    miss "$net_name has no pins"
    continue
  }
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if { [[$shape getTechLayer] getName] ne "met5" } {
        miss "$net_name pin on [[$shape getTechLayer] getName]"
      }
      if { [$shape xMin] == [$die xMin] } {
        dict incr edges west
      } elseif { [$shape yMin] == [$die yMin] } {
        dict incr edges south
      } elseif { [$shape xMax] == [$die xMax] && [$shape yMax] <= $notch_y } {
        dict incr edges east
      } elseif { [$shape yMax] == [$die yMax] && [$shape xMax] <= $notch_x } {
        dict incr edges north
      } else {
        miss "$net_name pin at [um [$shape xMin]] [um [$shape yMin]] is off the outer edges"
      }
    }
  }
  foreach edge {west south east north} {
    if { ![dict exists $edges $edge] } {
      miss "$net_name has no pin on the $edge edge"
    }
  }
  pass "$net_name pins: $edges"
}

# Signals on met1 to met4: the notch blocked on met1 to met5, no signal wire
# on met5. A block may start up to the layer's wide-metal spacing inside the
# notch, as it does on the layers of the notch-edge pins.
set blocked {}
set wide [ord::microns_to_dbu 10]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set inset [[$box getTechLayer] getSpacing $wide $wide]
  if { [$box xMin] <= $notch_x + $inset && [$box yMin] <= $notch_y + $inset
       && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] } {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer_name {met1 met2 met3 met4 met5} {
  if { $layer_name ni $blocked } {
    miss "notch not blocked on $layer_name"
  }
}
set def_text [read [open $::env(DEF_FILE)]]
set nets_start [string first "\nNETS " $def_text]
set nets_text [string range $def_text $nets_start [string first "\nEND NETS" $def_text $nets_start]]
set high_wires [regexp -all {\smet5\s} $nets_text]
if { $high_wires > 0 } {
  miss "$high_wires signal wire pieces on met5"
} else {
  pass "no signal wiring on met5; notch blocked on $blocked"
}

# scan chains, followed through the buffers and inverter pairs of repair
# The port that a net reaches through buffers, or that drives it
proc reached_port { net forward } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set out [buffer_output $inst]
      if { $out eq "" } {
        continue
      }
      if { $forward && [$iterm getIoType] eq "INPUT" } {
        set next [[$inst findITerm $out] getNet]
      } elseif { !$forward && [$iterm getIoType] eq "OUTPUT" } {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc drives_scan_out { inst } {
  return [string match scan_out* [reached_port [[$inst findITerm X] getNet] 1]]
}

proc chain_sinks { net } {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if { $net in $seen } {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])
           || ($pin eq "A" && [string match *__and2_* $master] && [drives_scan_out $inst]) } {
        if { $inverted } {
          miss "scan data reaches [$inst getName] inverted"
        }
        lappend found $iterm
      } elseif { [buffer_output $inst] eq "X" } {
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif { [buffer_output $inst] eq "Y" } {
        lappend queue [list [[$inst findITerm Y] getNet] [expr { !$inverted }]]
      }
    }
  }
  return $found
}

# Spare flops are scan flops in no chain, so they are counted apart.
set scan_flops 0
set plain_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match spare_* [string map {\\ ""} [$inst getName]]] } {
    if { [regexp {__(s?e?df[a-z]+_[0-9]+)$} $master -> kind] } {
      dict incr spare_flops $kind
    }
  } elseif { [string match sky130_fd_sc_hd__sdf* $master] } {
    incr scan_flops
  } elseif { [regexp {__e?df[a-z]+_[0-9]+$} $master] } {
    incr plain_flops
  }
}
if { $plain_flops > 0 } {
  miss "$plain_flops flops without scan"
}
set spare_text {}
dict for { kind count } $spare_flops {
  lappend spare_text "$count $kind"
}
pass "spare flops set aside: [expr { $spare_text eq "" ? 0 : [join $spare_text {, }] }]"

set lengths {}
set in_chains 0
for { set chain 0 } { $chain < 6 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $port eq "NULL" || $out_port eq "NULL" || [$port getNet] eq "NULL" } {
    miss "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ended 0
  while { !$ended } {
    set sinks [chain_sinks $net]
    if { [llength $sinks] != 1 } {
      miss "chain $chain splits or stops after $length flops ([llength $sinks] next pins)"
      break
    }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if { [string match *__and2_* $master] } {
      set out [reached_port [[$inst findITerm X] getNet] 1]
      set enable [reached_port [[$inst findITerm B] getNet] 0]
      if { $out ne "scan_out\[$chain\]" || $enable ne "test_mode" } {
        miss "chain $chain ends on [$inst getName], at $out gated by $enable"
      }
      set ended 1
    } elseif { [string match *dlxtn* $master] } {
      set net [[$inst findITerm Q] getNet]
    } else {
      incr length
      set last [$inst getName]
      set net [[$inst findITerm Q] getNet]
    }
    if { $net eq "NULL" } {
      miss "chain $chain stops at [$inst getName]"
      break
    }
  }
  if { [regexp {stage1_q} $last] } {
    miss "chain $chain ends on the first stage of a synchronizer, $last"
  }
  lappend lengths $length
  incr in_chains $length
}
if { [llength $lengths] == 6 } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if { $longest - $shortest > 1 } {
    miss "chains are not balanced: $lengths"
  }
  if { $in_chains != $scan_flops } {
    miss "chains hold $in_chains of $scan_flops scan flops"
  }
  pass "scan chains of $lengths flops"
}

# clk_core sinks within reach of the clock mux at the notch's corner
set mux ""
foreach inst [$block getInsts] {
  if { [regexp {u_clock_mux.u_or$} [string map {\\ ""} [$inst getName]]] } {
    set mux $inst
  }
}
if { $mux eq "" } {
  miss "no clock mux output cell u_clock_mux.u_or"
} else {
  set mux_root [string map {\\ ""} [$mux getName]]
  lassign [$mux getLocation] mux_x mux_y
  set reach_limit [dbu [expr { [info exists ::env(CLOCK_REACH_UM)] ? $::env(CLOCK_REACH_UM) : 1800 }]]
  set farthest 0
  set far_sink ""
  set sinks 0
  set beyond 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] ni {CLK clk0 clk1} } {
        continue
      }
      if { [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" } {
        continue
      }
      if { [clock_root $iterm] ne $mux_root } {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $mux_x)
                           + abs(([$box yMin] + [$box yMax]) / 2 - $mux_y) }]
      incr sinks
      if { $distance > $reach_limit } {
        incr beyond
        if { $beyond <= 5 } {
          puts [format "      %s/%s at %.0f um" [string map {\\ ""} [$inst getName]] \
            [[$iterm getMTerm] getName] [um $distance]]
        }
      }
      if { $distance > $farthest } {
        set farthest $distance
        set far_sink "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set text [format "clk_core: %d sinks, farthest %.0f um from the mux (%s), %d beyond %.0f um" \
    $sinks [um $farthest] $far_sink $beyond [um $reach_limit]]
  if { $beyond > 0 } {
    miss $text
  } else {
    pass $text
  }
}

if { $misses > 0 } {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all checks passed"

# Six scan chains stitched by location

source $::env(FLOW_DIR)/clock_trees.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 6
set band [ord::microns_to_dbu 60]

proc port_net { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    error "no port $name"
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops, grouped by clock tree
set trees {}
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
    continue
  }
  dict lappend trees [clock_root [$inst findITerm CLK]] $inst
}

# Within a tree the flops run in bands of rows, east and west by turns, so
# that each chain keeps to one stretch of the block. Trees follow each other,
# largest first, and a chain crosses between trees only where one ends.
set order {}
set tree_sizes {}
dict for {root flops} $trees {
  lappend tree_sizes [list $root [llength $flops]]
}
foreach entry [lsort -integer -decreasing -index 1 $tree_sizes] {
  set root [lindex $entry 0]
  set keyed {}
  foreach inst [dict get $trees $root] {
    lassign [$inst getLocation] x y
    set stripe [expr { $y / $band }]
    set along [expr { $stripe % 2 ? -$x : $x }]
    lappend keyed [list $stripe $along $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  puts "scan: tree $root has [lindex $entry 1] flops"
}

# equal lengths, the longer chains first
set total [llength $order]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  lappend chains [lrange $order $start [expr { $start + $length - 1 }]]
  incr start $length
}

# A chain must not end on a synchronizer's first stage, whose capture would
# then reach scan_out through no other flop.
proc first_stage { inst } {
  return [regexp {stage1_q} [$inst getName]]
}
set ordered_chains {}
foreach flops $chains {
  if { [first_stage [lindex $flops end]] } {
    for { set index [expr { [llength $flops] - 2 }] } { $index >= 0 } { incr index -1 } {
      if { ![first_stage [lindex $flops $index]] } {
        set last [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $last
        break
      }
    }
  }
  lappend ordered_chains $flops
}
set chains $ordered_chains

# Nor may a first stage lead into a lockup latch, whose data pin is live
# whatever scan_en does, so that the synchronizer would feed a second cell.
# Such a flop swaps places with the nearest flop before it on the same tree.
set ordered_chains {}
foreach flops $chains {
  set roots {}
  foreach inst $flops {
    lappend roots [clock_root [$inst findITerm CLK]]
  }
  for { set index 0 } { $index < [llength $flops] - 1 } { incr index } {
    set root [lindex $roots $index]
    if { $root eq [lindex $roots $index+1] || ![first_stage [lindex $flops $index]] } {
      continue
    }
    for { set other [expr { $index - 1 }] } { $other >= 0 && [lindex $roots $other] eq $root } { incr other -1 } {
      if { ![first_stage [lindex $flops $other]] } {
        set moved [lindex $flops $index]
        lset flops $index [lindex $flops $other]
        lset flops $other $moved
        puts "scan: [$moved getName] moved away from a lockup latch"
        break
      }
    }
  }
  lappend ordered_chains $flops
}
set chains $ordered_chains

# stitch: scan_in -> flops -> AND with test_mode -> scan_out
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set gate_master [$db findMaster sky130_fd_sc_hd__and2_2]
set test_mode [port_net test_mode]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
  set scan_net [port_net "scan_in\[$chain\]"]
  set previous ""
  set lockups 0
  foreach inst $flops {
    if { $previous ne "" && [clock_root [$previous findITerm CLK]] ne [clock_root [$inst findITerm CLK]] } {
      # Where the chain passes to another clock tree, a latch that is open
      # while the launching clock is low holds the bit for the second tree.
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $scan_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set scan_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $scan_net
      incr lockups
    }
    [$inst findITerm SCD] connect $scan_net
    set scan_net [pin_net $inst Q]
    set previous $inst
  }

  # scan_out: drop the RTL's tie cell and gate the last flop with test_mode
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if { [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]
             && [[$other getNet] getSigType] eq "SIGNAL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $tie
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $scan_net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out_net

  puts $report [format "chain %d flops %d lockups %d first %s last %s" $chain [llength $flops] \
    $lockups [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $report
puts "scan: $total flops in $chain_count chains"

# Supply pins on met5 at the outer edges of the L, none on the notch edges

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
lassign [notch_box] notch_x notch_y
set ::met4 [$tech findLayer met4]
set ::met5 [$tech findLayer met5]
set ::supply_via [$tech findVia M4M5_PR]
set ::met5_spacing [dbu 1.6]
set pin_depth [dbu 10]
# one stub for each net about every 270 um along the south and north edges
set stub_every 10

proc strap_boxes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc add_pin { bterm x1 y1 x2 y2 } {
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $::met5 $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
}

# A met5 stub over a met4 strap of its own net, from the die edge to just
# short of the nearest met5 strap, with vias where it lies over the met4.
# Each pin stays on its stub: one that reached the strap shorted the nets.
proc add_stub { net strap y1 y2 } {
  set swire [lindex [$net getSWires] 0]
  set x1 [$strap xMin]
  set x2 [$strap xMax]
  odb::dbSBox_create $swire $::met5 $x1 $y1 $x2 $y2 STRIPE
  set low [expr { max($y1, [$strap yMin]) + $::met5_spacing / 2 }]
  set high [expr { min($y2, [$strap yMax]) - $::met5_spacing / 2 }]
  for { set y $low } { $y <= $high } { incr y $::met5_spacing } {
    odb::dbSBox_create $swire $::supply_via [expr { ($x1 + $x2) / 2 }] $y STRIPE
  }
}

# lowest and highest met5 straps of both nets, the latter in the north arm
set lowest [$die yMax]
set highest [$die yMin]
foreach net_name {VPWR VGND} {
  foreach box [strap_boxes [$block findNet $net_name] $::met5] {
    set lowest [expr { min($lowest, [$box yMin]) }]
    if { [$box xMin] < $notch_x } {
      set highest [expr { max($highest, [$box yMax]) }]
    }
  }
}

foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }

  # west edge, and the east end of the east arm
  foreach box [strap_boxes $net $::met5] {
    if { [$box xMin] == [$die xMin] } {
      add_pin $bterm [$box xMin] [$box yMin] [expr { [$box xMin] + $pin_depth }] [$box yMax]
    }
    if { [$box xMax] == [$die xMax] && [$box yMax] < $notch_y } {
      add_pin $bterm [expr { [$box xMax] - $pin_depth }] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # south edge, and the north end of the north arm
  set south {}
  set north {}
  foreach box [strap_boxes $net $::met4] {
    if { [$box yMin] < $lowest - $::met5_spacing } {
      lappend south [list [$box xMin] $box]
    }
    if { [$box yMax] > $highest + $::met5_spacing && [$box xMax] < $notch_x } {
      lappend north [list [$box xMin] $box]
    }
  }
  set count 0
  foreach item [lsort -integer -index 0 $south] {
    if { [incr count] % $stub_every == $stub_every / 2 } {
      set strap [lindex $item 1]
      set stub_end [expr { $lowest - $::met5_spacing }]
      add_stub $net $strap [$die yMin] $stub_end
      add_pin $bterm [$strap xMin] [$die yMin] [$strap xMax] [expr { min([$die yMin] + $pin_depth, $stub_end) }]
    }
  }
  set count 0
  foreach item [lsort -integer -index 0 $north] {
    if { [incr count] % $stub_every == $stub_every / 2 } {
      set strap [lindex $item 1]
      set stub_start [expr { $highest + $::met5_spacing }]
      add_stub $net $strap $stub_start [$die yMax]
      add_pin $bterm [$strap xMin] [expr { max([$die yMax] - $pin_depth, $stub_start) }] [$strap xMax] [$die yMax]
    }
  }
  puts "$net_name: [llength [$bterm getBPins]] pins on met5"
}

# The mux's OR and test muxes back on rxdsp's loads

# The tree builder delays the north arm by buffers that it puts on the OR's
# own net, which changes the OR's load and so the width of clk_core's low
# pulse. The chain of buffers goes behind the north arm's buffer instead,
# where it delays the arm by about as much, and the OR again drives only
# the north arm's buffer and the buf_12 of flow/first_stage.tcl.
source $::env(FLOW_DIR)/clock_trees.tcl

set block [ord::get_db_block]
set core_net [[[$block findInst u_clock_mux.u_or] findITerm Y] getNet]
set north [$block findInst clk_core_north_buffer]
set root [$block findInst clk_core_root_buffer]

# the chain from the OR's net to the north arm's buffer
set chain {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm getIoType] ne "INPUT" || $inst eq $root || $inst eq $north } {
    continue
  }
  while { 1 } {
    if { [buffer_output $inst] ne "X" } {
      error "[$inst getName] on the OR's net is no buffer"
    }
    lappend chain $inst
    set loads {}
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if { [$load getIoType] eq "INPUT" } {
        lappend loads $load
      }
    }
    if { [llength $loads] != 1 } {
      error "[$inst getName] drives [llength $loads] pins, not the north arm's buffer alone"
    }
    set next [[lindex $loads 0] getInst]
    if { $next eq $north } {
      break
    }
    set inst $next
  }
}

if { [llength $chain] > 0 && [info exists ::env(CLOCK_NORTH_BALANCE)] && $::env(CLOCK_NORTH_BALANCE) eq "1" } {
  # OR -> north buffer -> the arm's tree, the chain taken out, since the
  # arm's delay is set on the global routes (flow/north_balance.tcl)
  set last_net [[[lindex $chain end] findITerm X] getNet]
  $north setDoNotTouch 0
  [$north findITerm A] disconnect
  [$north findITerm A] connect $core_net
  $north setDoNotTouch 1
  foreach inst $chain {
    set net [[$inst findITerm X] getNet]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    if { $net ne "NULL" && $net ne $last_net } {
      odb::dbNet_destroy $net
    }
    puts "clock root: $name taken out"
  }
  odb::dbNet_destroy $last_net
} elseif { [llength $chain] > 0 } {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set last_net [[$last findITerm X] getNet]
  set north_net [[$north findITerm X] getNet]

  # OR -> north buffer -> chain -> the arm's tree
  $north setDoNotTouch 0
  [$north findITerm A] disconnect
  [$north findITerm A] connect $core_net
  [$first findITerm A] disconnect
  foreach load [$north_net getITerms] {
    if { [$load getIoType] eq "INPUT" } {
      set inst [$load getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $load disconnect
      $load connect $last_net
      $inst setDoNotTouch $held
    }
  }
  [$first findITerm A] connect $north_net
  $north setDoNotTouch 1
  puts "OR load: [llength $chain] buffers moved behind clk_core_north_buffer, [join [lmap inst $chain { $inst getName }] { }]"
}

# With CLOCK_ROOT_DIRECT=1 the buf_12 drives the body arm's buffer itself.
# The tree builder treats the buf_12's net as a clock of its own and hangs
# a small tree of its own cells between it and the arm buffers, which in
# rxdsp-grid64 delayed the body arm, whose 6,945 sinks set the insertion
# delay, by 0.16 ns. On the body arm's way those cells are taken out, with
# their nets, where the inversions on the way cancel. The east arm keeps
# its way, since without it the east arm's SRAMs came 0.77 ns before the
# latest register.
if { [info exists ::env(CLOCK_ROOT_DIRECT)] && $::env(CLOCK_ROOT_DIRECT) eq "1" } {
  set root_net [[$root findITerm X] getNet]
  set removed {}
  foreach arm {body} {
    set buffer [$block findInst clk_core_${arm}_buffer]
    set net [[$buffer findITerm A] getNet]
    set inversions 0
    set path {}
    while { $net ne $root_net } {
      set driver ""
      foreach pin [$net getITerms] {
        if { [$pin getIoType] eq "OUTPUT" } {
          set driver [$pin getInst]
        }
      }
      if { $driver eq "" || [buffer_output $driver] eq "" || [llength $path] > 8 } {
        error "clk_core_${arm}_buffer is not behind clk_core_root_buffer through tree cells alone"
      }
      if { [buffer_output $driver] eq "Y" } {
        incr inversions
      }
      lappend path $driver
      set net [[$driver findITerm A] getNet]
    }
    if { $inversions % 2 } {
      error "clk_core_${arm}_buffer is behind an odd number of inverters"
    }
    if { [llength $path] > 0 } {
      $buffer setDoNotTouch 0
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $root_net
      $buffer setDoNotTouch 1
      lappend removed {*}$path
    }
  }

  # cells of that tree left without a load, from the leaves up; those on
  # the east arm's way stay
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [lsort -unique $removed] {
      set output [$inst findITerm [buffer_output $inst]]
      set net [$output getNet]
      set loaded 0
      if { $net ne "NULL" } {
        foreach pin [$net getITerms] {
          if { [$pin getIoType] eq "INPUT" } {
            set loaded 1
          }
        }
      }
      if { !$loaded } {
        set name [$inst getName]
        odb::dbInst_destroy $inst
        if { $net ne "NULL" } {
          odb::dbNet_destroy $net
        }
        set removed [lsearch -all -inline -not -exact $removed $inst]
        puts "clock root: $name taken out"
        set changed 1
        break
      }
    }
  }
}

set loads {}
foreach iterm [$core_net getITerms] {
  if { [$iterm getIoType] eq "INPUT" } {
    lappend loads [[$iterm getInst] getName]
  }
}
puts "OR load: [lsort $loads]"
if { [lsort $loads] ne [list clk_core_north_buffer clk_core_root_buffer] } {
  error "the OR drives [llength $loads] pins, not rxdsp's two"
}

# Each test mux's output also drives the first buffer of its own source's
# short tree (the mux's synchronizers), whose size and place set the side's
# pulse ahead of the OR. They take rxdsp's cells and places (offsets in um
# from the notch's inner corner). CLOCK_SIDE_A_BUFFER gives side A's as a
# master and an offset instead: its load on the net between the test mux
# and the gate moves clk_sa's pulse at the OR.
source $::env(FLOW_DIR)/geometry.tcl
lassign [notch_box] notch_x notch_y
set side_a {sky130_fd_sc_hd__bufbuf_8 -18.40 -2.72}
if { [info exists ::env(CLOCK_SIDE_A_BUFFER)] && $::env(CLOCK_SIDE_A_BUFFER) ne "" } {
  set side_a $::env(CLOCK_SIDE_A_BUFFER)
}
foreach {side master_name dx dy orient} [list a {*}$side_a MX b sky130_fd_sc_hd__clkbuf_4 12.88 -10.88 R0] {
  set mux_net [[[$block findInst u_clock_mux.u_test_mux_$side.u_output] findITerm Y] getNet]
  set buffers {}
  foreach iterm [$mux_net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] eq "INPUT" && [buffer_output $inst] eq "X" } {
      lappend buffers $inst
    }
  }
  if { [llength $buffers] != 1 } {
    error "[llength $buffers] tree buffers on test mux $side's output, not one"
  }
  set buffer [lindex $buffers 0]
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  $buffer setOrient $orient
  $buffer setLocation [expr { $notch_x + [dbu $dx] }] [expr { $notch_y + [dbu $dy] }]
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  lassign [$buffer getLocation] x y
  puts [format "test mux %s load: %s %s at %.3f %.3f" $side [$buffer getName] $master_name [um $x] [um $y]]
}

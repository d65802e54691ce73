# Metal-only ECO, first step: the change list applied to the routed base DEF

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BASE_DEF)
set block [ord::get_db_block]

# change list
set changes {}
set handle [open $::env(CHANGE_LIST)]
while { [gets $handle line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [llength $line] != 4 || [lindex $line 0] ne "connect" } {
    error "change list line not understood: $line"
  }
  lappend changes [lrange $line 1 3]
}
close $handle

# Each pin leaves its old net and joins the named one. Every net that gains
# or loses a pin is routed again, so its wires go.
set touched {}
foreach change $changes {
  lassign $change inst_name pin_name net_name

  # The database keeps the DEF's escaped brackets in instance and net names.
  set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
  if { $inst eq "NULL" } {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    error "no pin $pin_name on $inst_name"
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    if { [string map {\\ ""} [$old getName]] eq $net_name } {
      error "$inst_name/$pin_name is already on $net_name"
    }
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $net_name]]
  if { $net eq "NULL" } {
    if { ![string match eco1_* $net_name] } {
      error "no net $net_name in the base"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# The cells are kept exactly as placed: no instance may be added, removed or
# moved by what follows.
set wires 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr wires
  }
}

set handle [open $::env(CHANGED_NETS) w]
foreach net_name [lsort [dict keys $touched]] {
  puts $handle $net_name
}
close $handle
puts [format "eco connect: %d pins moved, %d nets to route again, %d of them had wires" \
  [llength $changes] [dict size $touched] $wires]

write_def $::env(PATCHED_DEF)

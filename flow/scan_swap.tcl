# Scan flops in place of plain flops, after the floorplan

source $::env(FLOW_DIR)/scan_map.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net, made if nothing in the RTL reads the port yet
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if { $scan_en eq "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Each flop is made anew on its twin master under the same name, since the
# twin has pins that the flop lacks. The scan input stays open until the
# chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin_name [scan_master_name [[$inst getMaster] getName]]
  if { $twin_name eq "" } {
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin eq "NULL" } {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  incr swapped
}

puts "scan swap: $swapped flops on scan masters"

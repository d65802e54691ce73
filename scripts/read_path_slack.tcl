# Setup slack of each SRAM's worst read path (its dout pins to the first
# register), in sign-off mode func_a at ss with sign-off's parasitics
# (design review, C2). Inputs: LIBS, DATABASE, SDC, SPEF.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set count 0
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  set paths [find_timing_paths -from [get_pins $name/dout*] -path_delay max]
  if { [llength $paths] == 0 } {
    puts "read_path_slack: FAIL, no timed read path from $name"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "read_path_slack: %-36s %7.3f ns to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  incr count
}
if { $count != 8 } {
  puts "read_path_slack: FAIL, $count SRAMs found, 8 expected"
  exit 1
}
puts "read_path_slack: $count SRAMs"

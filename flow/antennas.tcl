# Antenna repair on the global routes

if { [info exists ::env(CLOCK_NORTH_BALANCE)] && $::env(CLOCK_NORTH_BALANCE) eq "1" } {
  source $::env(FLOW_DIR)/north_balance.tcl
}

# ANTENNA_REROUTE=1 (rxdsp-grid64) routes the nets that the repair changed
# again inside an incremental global route, so that its repeaters' wires
# share the edges with the rest instead of going one track over (r99).
if { [info exists ::env(ANTENNA_REROUTE)] && $::env(ANTENNA_REROUTE) eq "1" } {
  global_route -start_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
} else {
  repair_antennas -iterations 5 -ratio_margin 30
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

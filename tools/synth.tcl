# Synthesis of rxdsp

set_thread_count $::env(NUM_CORES)

# libraries, slow corner first for the units, macros last
read_liberty $::env(STD_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Enable flops and scan flops stay out of the netlist. The scan swap after the
# floorplan turns every flop into a scan flop, and a scan flop with an enable
# costs more than twice the mux of a plain one at the slow corner.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf*}

# design
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions $::env(RTL_FILES)

# Registers keep the names and polarity of the RTL, and equal or constant ones
# stay, so that the equivalence and structure checks pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# The constraints may source the sign-off helpers.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT)

# results
report_results
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_netlist -flat -noattr $::env(SYNTH_NETLIST)

# SDF of the routed netlist at one corner, for the switchover simulation
set corner $::env(CORNER)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib_dir/sky130_fd_sc_hd__${corner}.lib
foreach macro_lib [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib] {
  read_liberty $macro_lib
}
read_verilog $::env(NETLIST)
link_design rxdsp

# delays with the routed parasitics
read_spef $::env(SPEF)
set rxdsp_mode func_a
source $::env(REPO)/constraints/rxdsp.sdc

# func_a closes side B's gate for timing, which would give its arc no delay.
# The switchover runs both sides, so both arcs keep their delays.
unset_disable_timing -from CLK -to GCLK [get_cells u_clock_mux.u_gate_b.u_cell]
write_sdf -divider . -digits 4 $::env(SDF)

-DFUNCTIONAL
-DUNIT_DELAY=#0
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/rxdsp_sync.sv
rtl/rxdsp_reset_sync.sv
rtl/rxdsp_clock_select.sv
rtl/rxdsp_clock_gate.sv
rtl/rxdsp_clock_mux.sv
tests/unit/rxdsp_clock_mux_tb.sv

-DFUNCTIONAL
-DUNIT_DELAY=#0
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/rxdsp_pkg.sv
rtl/rxdsp_sync.sv
rtl/rxdsp_reset_sync.sv
rtl/rxdsp_clock_select.sv
rtl/rxdsp_clock_gate.sv
rtl/rxdsp_clock_mux.sv
rtl/rxdsp_sram_512.sv
rtl/rxdsp_sram_256.sv
rtl/rxdsp_capture.sv
rtl/rxdsp_sequencer.sv
rtl/rxdsp_sine_rom.sv
rtl/rxdsp_lane.sv
rtl/rxdsp_dump_buffer.sv
rtl/rxdsp_table_port.sv
rtl/rxdsp_complex_multiplier.sv
rtl/rxdsp_error_stage.sv
rtl/rxdsp_cordic_angle.sv
rtl/rxdsp_cordic_vector.sv
rtl/rxdsp_cordic_rotor.sv
rtl/rxdsp_phase_stage.sv
rtl/rxdsp_core_regs.sv
rtl/rxdsp_host_port.sv
rtl/rxdsp_result_fifo.sv
rtl/rxdsp.sv

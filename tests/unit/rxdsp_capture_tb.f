rtl/rxdsp_pkg.sv
rtl/rxdsp_capture.sv
rtl/rxdsp_sram_512.sv
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
tests/unit/rxdsp_capture_tb.sv

rtl/rxdsp_pkg.sv
rtl/rxdsp_sram_512.sv
rtl/rxdsp_sram_256.sv
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/rxdsp_table_port.sv
tests/unit/rxdsp_table_port_tb.sv

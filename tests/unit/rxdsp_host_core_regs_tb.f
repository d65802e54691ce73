rtl/rxdsp_pkg.sv
rtl/rxdsp_sync.sv
rtl/rxdsp_reset_sync.sv
rtl/rxdsp_host_port.sv
rtl/rxdsp_core_regs.sv
tests/unit/rxdsp_host_core_regs_tb.sv

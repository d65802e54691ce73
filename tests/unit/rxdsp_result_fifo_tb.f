rtl/rxdsp_pkg.sv
rtl/rxdsp_sync.sv
rtl/rxdsp_reset_sync.sv
rtl/rxdsp_result_fifo.sv
tests/unit/rxdsp_result_fifo_tb.sv

rtl/rxdsp_sync.sv
rtl/rxdsp_reset_sync.sv
tests/unit/rxdsp_reset_sync_tb.sv

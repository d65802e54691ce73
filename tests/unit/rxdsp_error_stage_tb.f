rtl/rxdsp_pkg.sv
tests/unit/lane_cells.sv
rtl/rxdsp_clock_gate.sv
rtl/rxdsp_complex_multiplier.sv
rtl/rxdsp_error_stage.sv
tests/unit/rxdsp_error_stage_tb.sv

rtl/rxdsp_pkg.sv
tests/unit/lane_cells.sv
rtl/rxdsp_clock_gate.sv
rtl/rxdsp_complex_multiplier.sv
rtl/rxdsp_cordic_angle.sv
rtl/rxdsp_cordic_vector.sv
rtl/rxdsp_cordic_rotor.sv
rtl/rxdsp_phase_stage.sv
tests/unit/rxdsp_phase_stage_tb.sv

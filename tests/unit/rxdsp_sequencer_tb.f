rtl/rxdsp_pkg.sv
rtl/rxdsp_sequencer.sv
tests/unit/rxdsp_sequencer_tb.sv

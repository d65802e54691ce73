# rxdsp-100 sign-off mode func_a100, with clk_core on clk_sa at 100 MHz

set rxdsp_mode func_a
set sample_a_period 10.0
source [file join [file dirname [info script]] rxdsp.sdc]

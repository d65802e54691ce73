# rxdsp sign-off mode func_b, with clk_core on clk_sb

set rxdsp_mode func_b
source [file join [file dirname [info script]] rxdsp.sdc]

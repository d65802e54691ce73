# rxdsp sign-off mode func_a, with clk_core on clk_sa

set rxdsp_mode func_a
source [file join [file dirname [info script]] rxdsp.sdc]

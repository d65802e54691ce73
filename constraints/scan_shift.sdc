# rxdsp sign-off mode scan_shift, with clk_scan on every register

set rxdsp_mode scan_shift
source [file join [file dirname [info script]] rxdsp.sdc]

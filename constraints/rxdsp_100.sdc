# rxdsp-100 constraints for the implementation, with clk_sa at 100 MHz

set sample_a_period 10.0
source [file join [file dirname [info script]] rxdsp.sdc]

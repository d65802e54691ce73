name,figure,value
rxdsp,bench_point_cycles,4096
rxdsp,cell_area_um2,567145
rxdsp,core_area_um2,6.54424e+06
rxdsp,die_area_um2,7.92535e+06
rxdsp,excepted_endpoints,630
rxdsp,exceptions,34
rxdsp,hold_slack_ns,0.119497
rxdsp,max_delays_ns,11.111
rxdsp,period_ns,11.111
rxdsp,power_mw,154.672
rxdsp,setup_slack_ns,0.922001
rxdsp,synth_cells,45582
rxdsp,timed_endpoints,56943
rxdsp,wire_length_um,2.66968e+06

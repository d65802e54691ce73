name,figure,value
rxdsp,bench_point_cycles,4096
rxdsp,cell_area_um2,563504
rxdsp,core_area_um2,6.54424e+06
rxdsp,die_area_um2,7.92535e+06
rxdsp,excepted_endpoints,630
rxdsp,exceptions,34
rxdsp,hold_slack_ns,0.135943
rxdsp,max_delays_ns,11.111
rxdsp,period_ns,11.111
rxdsp,power_mw,155.375
rxdsp,setup_slack_ns,0.730314
rxdsp,synth_cells,45543
rxdsp,timed_endpoints,56943
rxdsp,wire_length_um,2.64094e+06

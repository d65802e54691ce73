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
rxdsp-100,bench_point_cycles,4096
rxdsp-100,cell_area_um2,557351
rxdsp-100,core_area_um2,6.54424e+06
rxdsp-100,die_area_um2,7.92535e+06
rxdsp-100,excepted_endpoints,952
rxdsp-100,exceptions,34
rxdsp-100,hold_slack_ns,0.125338
rxdsp-100,max_delays_ns,21.111
rxdsp-100,period_ns,10
rxdsp-100,power_mw,164.741
rxdsp-100,setup_slack_ns,0.358285
rxdsp-100,synth_cells,47210
rxdsp-100,timed_endpoints,73552
rxdsp-100,wire_length_um,2.60743e+06

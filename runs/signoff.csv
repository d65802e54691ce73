name,figure,value
rxdsp,bench_point_cycles,4096
rxdsp,cell_area_um2,573274
rxdsp,core_area_um2,6.54424e+06
rxdsp,die_area_um2,7.92535e+06
rxdsp,excepted_endpoints,642
rxdsp,exceptions,34
rxdsp,hold_slack_ns,0.120043
rxdsp,max_delays_ns,11.111
rxdsp,period_ns,11.111
rxdsp,power_mw,154.987
rxdsp,setup_slack_ns,1.2171
rxdsp,synth_cells,45579
rxdsp,timed_endpoints,57133
rxdsp,wire_length_um,2.70261e+06
rxdsp-100,bench_point_cycles,4096
rxdsp-100,cell_area_um2,588098
rxdsp-100,core_area_um2,6.54424e+06
rxdsp-100,die_area_um2,7.92535e+06
rxdsp-100,excepted_endpoints,970
rxdsp-100,exceptions,34
rxdsp-100,hold_slack_ns,0.122083
rxdsp-100,max_delays_ns,21.111
rxdsp-100,period_ns,10
rxdsp-100,power_mw,166.401
rxdsp-100,setup_slack_ns,1.04692
rxdsp-100,synth_cells,47101
rxdsp-100,timed_endpoints,73832
rxdsp-100,wire_length_um,2.60582e+06
rxdsp-compact,bench_point_cycles,4096
rxdsp-compact,cell_area_um2,536826
rxdsp-compact,cell_power_mw,50.4417
rxdsp-compact,core_area_um2,5.57028e+06
rxdsp-compact,die_area_um2,6.26201e+06
rxdsp-compact,excepted_endpoints,642
rxdsp-compact,exceptions,34
rxdsp-compact,hold_slack_ns,0.102203
rxdsp-compact,max_delays_ns,11.111
rxdsp-compact,period_ns,11.111
rxdsp-compact,power_mw,139.599
rxdsp-compact,setup_slack_ns,0.490175
rxdsp-compact,synth_cells,45882
rxdsp-compact,timed_endpoints,57170
rxdsp-compact,wire_length_um,2.69049e+06
rxdsp-eco1,bench_point_cycles,4096
rxdsp-eco1,cell_area_um2,573274
rxdsp-eco1,core_area_um2,6.54424e+06
rxdsp-eco1,die_area_um2,7.92535e+06
rxdsp-eco1,excepted_endpoints,642
rxdsp-eco1,exceptions,34
rxdsp-eco1,hold_slack_ns,0.120077
rxdsp-eco1,max_delays_ns,11.111
rxdsp-eco1,period_ns,11.111
rxdsp-eco1,power_mw,154.989
rxdsp-eco1,setup_slack_ns,1.2171
rxdsp-eco1,synth_cells,45431
rxdsp-eco1,timed_endpoints,57136
rxdsp-eco1,wire_length_um,2.70398e+06
rxdsp-grid64,bench_point_cycles,4096
rxdsp-grid64,cell_area_um2,553710
rxdsp-grid64,core_area_um2,6.71204e+06
rxdsp-grid64,die_area_um2,7.92535e+06
rxdsp-grid64,excepted_endpoints,646
rxdsp-grid64,exceptions,34
rxdsp-grid64,hold_slack_ns,0.113926
rxdsp-grid64,max_delays_ns,11.111
rxdsp-grid64,period_ns,11.111
rxdsp-grid64,setup_slack_ns,0.436077
rxdsp-grid64,synth_cells,45201
rxdsp-grid64,timed_endpoints,56468
rxdsp-grid64,wire_length_um,2.43581e+06
rxdsp-r2,bench_point_cycles,4096
rxdsp-r2,cell_area_um2,535143
rxdsp-r2,cell_power_mw,50.2434
rxdsp-r2,core_area_um2,6.54424e+06
rxdsp-r2,die_area_um2,7.92535e+06
rxdsp-r2,excepted_endpoints,646
rxdsp-r2,exceptions,34
rxdsp-r2,hold_slack_ns,0.104182
rxdsp-r2,max_delays_ns,11.111
rxdsp-r2,period_ns,11.111
rxdsp-r2,power_mw,139.449
rxdsp-r2,setup_slack_ns,0.452393
rxdsp-r2,synth_cells,45882
rxdsp-r2,timed_endpoints,57176
rxdsp-r2,wire_length_um,2.70961e+06

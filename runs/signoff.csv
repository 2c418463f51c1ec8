name,figure,value
trf_tile,bench_crossing_cycles,35
trf_tile,bench_latency_cycles,72
trf_tile,cell_area_um2,3538.26
trf_tile,core_area_um2,4463.35
trf_tile,die_area_um2,4762.76
trf_tile,excepted_endpoints,0
trf_tile,exceptions,2
trf_tile,hold_slack_ns,0.009722
trf_tile,period_ns,0.709
trf_tile,power_mw,5.40513
trf_tile,setup_slack_ns,0.026255
trf_tile,synth_cells,17203
trf_tile,timed_endpoints,21096
trf_tile,wire_length_um,89366.5
trf_top,bench_crossing_cycles,35
trf_top,bench_latency_cycles,72
trf_top,cell_area_um2,9121.64
trf_top,core_area_um2,31476
trf_top,die_area_um2,111644
trf_top,excepted_endpoints,98
trf_top,exceptions,4
trf_top,hold_slack_ns,0.010088
trf_top,period_ns,0.709
trf_top,power_mw,154.239
trf_top,setup_slack_ns,0.004712
trf_top,synth_cells,38127
trf_top,timed_endpoints,51782
trf_top,wire_length_um,1.18054e+06

name,figure,value
trf_tile,bench_crossing_cycles,35
trf_tile,bench_latency_cycles,72
trf_tile,cell_area_um2,3380.53
trf_tile,core_area_um2,4463.35
trf_tile,die_area_um2,4762.76
trf_tile,excepted_endpoints,0
trf_tile,exceptions,2
trf_tile,hold_slack_ns,0.002025
trf_tile,period_ns,0.709
trf_tile,power_mw,5.3915
trf_tile,setup_slack_ns,0.029135
trf_tile,synth_cells,17203
trf_tile,timed_endpoints,21096
trf_tile,wire_length_um,92117.2
trf_tile_1500,bench_crossing_cycles,35
trf_tile_1500,bench_latency_cycles,72
trf_tile_1500,cell_area_um2,3374.19
trf_tile_1500,core_area_um2,4463.35
trf_tile_1500,die_area_um2,4762.76
trf_tile_1500,excepted_endpoints,0
trf_tile_1500,exceptions,2
trf_tile_1500,hold_slack_ns,0.003755
trf_tile_1500,period_ns,0.666
trf_tile_1500,power_mw,5.42419
trf_tile_1500,setup_slack_ns,0.023554
trf_tile_1500,synth_cells,17297
trf_tile_1500,timed_endpoints,21096
trf_tile_1500,wire_length_um,87015.3
trf_top,bench_crossing_cycles,35
trf_top,bench_latency_cycles,72
trf_top,cell_area_um2,9132.78
trf_top,core_area_um2,31476
trf_top,die_area_um2,111644
trf_top,excepted_endpoints,98
trf_top,exceptions,4
trf_top,hold_slack_ns,0.011288
trf_top,period_ns,0.709
trf_top,power_mw,154.63
trf_top,setup_slack_ns,0.028555
trf_top,synth_cells,38162
trf_top,timed_endpoints,51782
trf_top,wire_length_um,1.21752e+06
trf_top_1500,bench_crossing_cycles,35
trf_top_1500,bench_latency_cycles,72
trf_top_1500,cell_area_um2,8781.46
trf_top_1500,core_area_um2,31476
trf_top_1500,die_area_um2,111644
trf_top_1500,excepted_endpoints,98
trf_top_1500,exceptions,4
trf_top_1500,hold_slack_ns,0.008828
trf_top_1500,period_ns,0.666
trf_top_1500,power_mw,156.903
trf_top_1500,setup_slack_ns,0.018946
trf_top_1500,synth_cells,37861
trf_top_1500,timed_endpoints,51818
trf_top_1500,wire_length_um,1.00063e+06
trf_top_1500_eco3,bench_crossing_cycles,35
trf_top_1500_eco3,bench_latency_cycles,72
trf_top_1500_eco3,cell_area_um2,8781.64
trf_top_1500_eco3,core_area_um2,31476
trf_top_1500_eco3,die_area_um2,111644
trf_top_1500_eco3,excepted_endpoints,98
trf_top_1500_eco3,exceptions,4
trf_top_1500_eco3,hold_slack_ns,0.008828
trf_top_1500_eco3,period_ns,0.666
trf_top_1500_eco3,power_mw,156.905
trf_top_1500_eco3,setup_slack_ns,0.018946
trf_top_1500_eco3,synth_cells,37815
trf_top_1500_eco3,timed_endpoints,51818
trf_top_1500_eco3,wire_length_um,1.00066e+06
trf_top_eco1,bench_crossing_cycles,35
trf_top_eco1,bench_latency_cycles,72
trf_top_eco1,cell_area_um2,9141.41
trf_top_eco1,core_area_um2,31476
trf_top_eco1,die_area_um2,111644
trf_top_eco1,excepted_endpoints,98
trf_top_eco1,exceptions,4
trf_top_eco1,hold_slack_ns,0.011269
trf_top_eco1,period_ns,0.709
trf_top_eco1,power_mw,154.654
trf_top_eco1,setup_slack_ns,0.026674
trf_top_eco1,synth_cells,37866
trf_top_eco1,timed_endpoints,51818
trf_top_eco1,wire_length_um,1.22077e+06
trf_top_eco2,bench_crossing_cycles,35
trf_top_eco2,bench_latency_cycles,72
trf_top_eco2,cell_area_um2,8859.68
trf_top_eco2,core_area_um2,31476
trf_top_eco2,die_area_um2,111644
trf_top_eco2,excepted_endpoints,98
trf_top_eco2,exceptions,4
trf_top_eco2,hold_slack_ns,0.010923
trf_top_eco2,period_ns,0.709
trf_top_eco2,power_mw,153.712
trf_top_eco2,setup_slack_ns,0.017692
trf_top_eco2,synth_cells,38130
trf_top_eco2,timed_endpoints,51818
trf_top_eco2,wire_length_um,1.00952e+06
trf_top_eco3,bench_crossing_cycles,35
trf_top_eco3,bench_latency_cycles,72
trf_top_eco3,cell_area_um2,8859.68
trf_top_eco3,core_area_um2,31476
trf_top_eco3,die_area_um2,111644
trf_top_eco3,excepted_endpoints,98
trf_top_eco3,exceptions,4
trf_top_eco3,hold_slack_ns,0.004016
trf_top_eco3,period_ns,0.709
trf_top_eco3,power_mw,153.715
trf_top_eco3,setup_slack_ns,0.017692
trf_top_eco3,synth_cells,38231
trf_top_eco3,timed_endpoints,51818
trf_top_eco3,wire_length_um,1.00959e+06
trf_top_spare,bench_crossing_cycles,35
trf_top_spare,bench_latency_cycles,72
trf_top_spare,cell_area_um2,8859.68
trf_top_spare,core_area_um2,31476
trf_top_spare,die_area_um2,111644
trf_top_spare,excepted_endpoints,98
trf_top_spare,exceptions,4
trf_top_spare,hold_slack_ns,0.010923
trf_top_spare,period_ns,0.709
trf_top_spare,power_mw,153.712
trf_top_spare,setup_slack_ns,0.017677
trf_top_spare,synth_cells,37866
trf_top_spare,timed_endpoints,51818
trf_top_spare,wire_length_um,1.00885e+06

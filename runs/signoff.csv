name,figure,value
vxu,bench_cycles,3848
vxu,bench_ops_per_1000_cycles,1000
vxu,bench_steady_end_ns,1560
vxu,bench_steady_start_ns,560
vxu,cell_area_um2,4852.47
vxu,core_area_um2,16803.2
vxu,die_area_um2,17379.4
vxu,excepted_endpoints,2132
vxu,exceptions,10
vxu,hold_slack_ns,0.006613
vxu,max_delays_ns,11
vxu,period_ns,1
vxu,power_mw,48.393
vxu,setup_slack_ns,0.097987
vxu,synth_cells,31911
vxu,timed_endpoints,24791
vxu,wire_length_um,364660
vxu_1g1,bench_cycles,3886
vxu_1g1,bench_ops_per_1000_cycles,1000
vxu_1g1,bench_steady_end_ns,1418
vxu_1g1,bench_steady_start_ns,509
vxu_1g1,cell_area_um2,4859.35
vxu_1g1,core_area_um2,16803.2
vxu_1g1,die_area_um2,17379.4
vxu_1g1,excepted_endpoints,2132
vxu_1g1,exceptions,10
vxu_1g1,hold_slack_ns,0.005423
vxu_1g1,max_delays_ns,10.909
vxu_1g1,period_ns,0.909
vxu_1g1,power_mw,53.0427
vxu_1g1,setup_slack_ns,0.071964
vxu_1g1,synth_cells,32045
vxu_1g1,timed_endpoints,24791
vxu_1g1,wire_length_um,374296
vxu_c,bench_cycles,3848
vxu_c,bench_ops_per_1000_cycles,1000
vxu_c,bench_steady_end_ns,1560
vxu_c,bench_steady_start_ns,560
vxu_c,cell_area_um2,4844.76
vxu_c,core_area_um2,14231.2
vxu_c,die_area_um2,14772.5
vxu_c,excepted_endpoints,2150
vxu_c,exceptions,10
vxu_c,hold_slack_ns,0.005368
vxu_c,max_delays_ns,11
vxu_c,period_ns,1
vxu_c,power_mw,48.3385
vxu_c,setup_slack_ns,0.111429
vxu_c,synth_cells,32284
vxu_c,timed_endpoints,24821
vxu_c,wire_length_um,358969
vxu_t4,bench_cycles,3888
vxu_t4,bench_ops_per_1000_cycles,1000
vxu_t4,bench_steady_end_ns,1560
vxu_t4,bench_steady_start_ns,560
vxu_t4,cell_area_um2,4868.03
vxu_t4,core_area_um2,16803.2
vxu_t4,die_area_um2,17379.4
vxu_t4,excepted_endpoints,2160
vxu_t4,exceptions,10
vxu_t4,hold_slack_ns,0.007191
vxu_t4,max_delays_ns,11
vxu_t4,period_ns,1
vxu_t4,power_mw,48.3082
vxu_t4,setup_slack_ns,0.143745
vxu_t4,synth_cells,31985
vxu_t4,timed_endpoints,24947
vxu_t4,wire_length_um,358001

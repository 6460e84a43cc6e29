name,figure,value
vxu,bench_cycles,3838
vxu,bench_ops_per_1000_cycles,1000
vxu,bench_steady_end_ns,1544
vxu,bench_steady_start_ns,544
vxu,cell_area_um2,4758.43
vxu,core_area_um2,16803.2
vxu,die_area_um2,17379.4
vxu,excepted_endpoints,1490
vxu,exceptions,10
vxu,hold_slack_ns,0.007873
vxu,max_delays_ns,11
vxu,period_ns,1
vxu,power_mw,48.2205
vxu,setup_slack_ns,0.102844
vxu,synth_cells,31952
vxu,timed_endpoints,24758
vxu,wire_length_um,368667

name,figure,value
bcu_tile,bench_residues_per_cycle,1
bcu_tile,cell_area_um2,3369.74
bcu_tile,core_area_um2,5453.94
bcu_tile,die_area_um2,5784.61
bcu_tile,excepted_endpoints,1152
bcu_tile,exceptions,4
bcu_tile,hold_slack_ns,0.008371
bcu_tile,max_delays_ns,2
bcu_tile,period_ns,1
bcu_tile,power_mw,4.87958
bcu_tile,setup_slack_ns,0.043027
bcu_tile,synth_cells,23181
bcu_tile,timed_endpoints,7814
bcu_tile,wire_length_um,96168
bcu_top,bench_residues_per_cycle,1
bcu_top,cell_area_um2,6425.38
bcu_top,core_area_um2,148891
bcu_top,die_area_um2,151108
bcu_top,excepted_endpoints,276
bcu_top,exceptions,14
bcu_top,hold_slack_ns,0.006519
bcu_top,max_delays_ns,3
bcu_top,period_ns,1
bcu_top,power_mw,131.465
bcu_top,setup_slack_ns,0.023661
bcu_top,synth_cells,28467
bcu_top,timed_endpoints,39132
bcu_top,wire_length_um,965960

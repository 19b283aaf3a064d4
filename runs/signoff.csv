name,figure,value
fde,bench_cycles,627030
fde,bench_frame_cycles,99781
fde,bench_latency_cycles,96000
fde,cell_area_um2,16355.8
fde,core_area_um2,81271.5
fde,die_area_um2,83830.1
fde,excepted_endpoints,1284
fde,exceptions,9
fde,hold_slack_ns,0.009348
fde,max_delays_ns,3.382
fde,period_ns,0.882
fde,power_mw,62.3955
fde,setup_slack_ns,0.03882
fde,synth_cells,91156
fde,timed_endpoints,100784
fde,wire_length_um,709390
fde_eco1,bench_cycles,627030
fde_eco1,bench_frame_cycles,99781
fde_eco1,bench_latency_cycles,96000
fde_eco1,cell_area_um2,16142.1
fde_eco1,core_area_um2,81271.5
fde_eco1,die_area_um2,83830.1
fde_eco1,excepted_endpoints,1284
fde_eco1,exceptions,9
fde_eco1,hold_slack_ns,0.009649
fde_eco1,max_delays_ns,3.382
fde_eco1,period_ns,0.882
fde_eco1,power_mw,99.3526
fde_eco1,setup_slack_ns,0.027113
fde_eco1,synth_cells,91327
fde_eco1,timed_endpoints,100681
fde_eco1,wire_length_um,710209

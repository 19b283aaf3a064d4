name,figure,value
fde,bench_cycles,627030
fde,bench_frame_cycles,99781
fde,bench_latency_cycles,96000
fde,cell_area_um2,17250
fde,core_area_um2,81271.5
fde,die_area_um2,83830.1
fde,excepted_endpoints,1284
fde,exceptions,9
fde,hold_slack_ns,0.012006
fde,max_delays_ns,3.382
fde,period_ns,0.882
fde,power_mw,63.1572
fde,setup_slack_ns,0.045462
fde,synth_cells,91339
fde,timed_endpoints,103294
fde,wire_length_um,730545

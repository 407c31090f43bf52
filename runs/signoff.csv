name,figure,value
kite_zs,bench_cycles,3445
kite_zs,bench_hit_latency_cycles,9
kite_zs,bench_hit_pixels_per_cycle,32
kite_zs,bench_random_pixels_per_cycle,20.92
kite_zs,cell_area_um2,5095.24
kite_zs,core_area_um2,14059.5
kite_zs,die_area_um2,14591.1
kite_zs,excepted_endpoints,6388
kite_zs,exceptions,4
kite_zs,hold_slack_ns,0.009992
kite_zs,period_ns,0.943
kite_zs,power_mw,112.542
kite_zs,setup_slack_ns,0.0208
kite_zs,synth_cells,25315
kite_zs,timed_endpoints,23360
kite_zs,wire_length_um,307947

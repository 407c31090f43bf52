name,figure,value
kite_fe,bench_cycles,3445
kite_fe,bench_hit_latency_cycles,9
kite_fe,bench_hit_pixels_per_cycle,32
kite_fe,bench_random_pixels_per_cycle,20.58
kite_fe,cell_area_um2,9415.08
kite_fe,core_area_um2,19713.6
kite_fe,die_area_um2,20366.5
kite_fe,excepted_endpoints,12717
kite_fe,exceptions,4
kite_fe,hold_slack_ns,-0.00368
kite_fe,period_ns,0.943
kite_fe,power_mw,20.9065
kite_fe,setup_slack_ns,-0.003685
kite_fe,synth_cells,40769
kite_fe,timed_endpoints,42541
kite_fe,wire_length_um,555814
kite_zc,bench_cycles,3445
kite_zc,bench_hit_latency_cycles,9
kite_zc,bench_hit_pixels_per_cycle,32
kite_zc,bench_random_pixels_per_cycle,20.58
kite_zc,cell_area_um2,5067.66
kite_zc,core_area_um2,120902
kite_zc,die_area_um2,122456
kite_zc,excepted_endpoints,4871
kite_zc,exceptions,17
kite_zc,hold_slack_ns,-0.005661
kite_zc,max_delays_ns,0.943
kite_zc,period_ns,0.943
kite_zc,power_mw,130.374
kite_zc,setup_slack_ns,-0.051848
kite_zc,synth_cells,23424
kite_zc,timed_endpoints,22139
kite_zc,wire_length_um,663276
kite_zs,bench_cycles,3445
kite_zs,bench_hit_latency_cycles,9
kite_zs,bench_hit_pixels_per_cycle,32
kite_zs,bench_random_pixels_per_cycle,20.58
kite_zs,cell_area_um2,5208.28
kite_zs,core_area_um2,15757.5
kite_zs,die_area_um2,16324.7
kite_zs,excepted_endpoints,6388
kite_zs,exceptions,4
kite_zs,hold_slack_ns,0.008085
kite_zs,period_ns,0.943
kite_zs,power_mw,25.3214
kite_zs,setup_slack_ns,0.015874
kite_zs,synth_cells,25424
kite_zs,timed_endpoints,23360
kite_zs,wire_length_um,327886
kite_zs_revb,bench_cycles,3445
kite_zs_revb,bench_hit_latency_cycles,9
kite_zs_revb,bench_hit_pixels_per_cycle,32
kite_zs_revb,bench_random_pixels_per_cycle,20.58
kite_zs_revb,cell_area_um2,5233.81
kite_zs_revb,core_area_um2,15757.5
kite_zs_revb,die_area_um2,16324.7
kite_zs_revb,excepted_endpoints,6388
kite_zs_revb,exceptions,4
kite_zs_revb,hold_slack_ns,-0.001671
kite_zs_revb,period_ns,0.943
kite_zs_revb,power_mw,25.32
kite_zs_revb,revb_changed_pct,0.906529
kite_zs_revb,revb_moved_pct,0.225968
kite_zs_revb,revb_setup_change_ns,0.001225
kite_zs_revb,setup_slack_ns,0.017125
kite_zs_revb,synth_cells,25424
kite_zs_revb,timed_endpoints,23360
kite_zs_revb,wire_length_um,324784

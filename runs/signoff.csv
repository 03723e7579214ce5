name,figure,value
ime,bench_crossing_latency_cycles,3
ime,bench_mb_cycles,4182
ime,bench_search_latency_cycles,10
ime,cell_area_um2,12579.2
ime,core_area_um2,41554
ime,die_area_um2,43382
ime,excepted_endpoints,16
ime,exceptions,8
ime,hold_slack_ns,0.007423
ime,max_delays_ns,0.888889
ime,period_ns,0.888889
ime,power_mw,120.174
ime,setup_slack_ns,0.017848
ime,synth_cells,75295
ime,timed_endpoints,46356
ime,wire_length_um,675749
ime_1250,bench_crossing_latency_cycles,3
ime_1250,bench_mb_cycles,4182
ime_1250,bench_search_latency_cycles,11
ime_1250,cell_area_um2,13022.4
ime_1250,core_area_um2,41554
ime_1250,die_area_um2,43382
ime_1250,excepted_endpoints,56
ime_1250,exceptions,8
ime_1250,hold_slack_ns,0.00731
ime_1250,max_delays_ns,0.8
ime_1250,period_ns,0.8
ime_1250,power_mw,134.761
ime_1250,setup_slack_ns,0.010802
ime_1250,synth_cells,79498
ime_1250,timed_endpoints,47442
ime_1250,wire_length_um,763241
ime_1250_eco1,bench_crossing_latency_cycles,3
ime_1250_eco1,bench_mb_cycles,4182
ime_1250_eco1,bench_search_latency_cycles,11
ime_1250_eco1,cell_area_um2,12844.8
ime_1250_eco1,core_area_um2,41554
ime_1250_eco1,die_area_um2,43382
ime_1250_eco1,excepted_endpoints,56
ime_1250_eco1,exceptions,8
ime_1250_eco1,hold_slack_ns,0.007366
ime_1250_eco1,max_delays_ns,0.8
ime_1250_eco1,period_ns,0.8
ime_1250_eco1,power_mw,133.573
ime_1250_eco1,setup_slack_ns,0.005823
ime_1250_eco1,synth_cells,80490
ime_1250_eco1,timed_endpoints,47430
ime_1250_eco1,wire_length_um,706927
ime_eco1,bench_crossing_latency_cycles,3
ime_eco1,bench_mb_cycles,4182
ime_eco1,bench_search_latency_cycles,10
ime_eco1,cell_area_um2,12581.8
ime_eco1,core_area_um2,41554
ime_eco1,die_area_um2,43382
ime_eco1,excepted_endpoints,16
ime_eco1,exceptions,8
ime_eco1,hold_slack_ns,0.007423
ime_eco1,max_delays_ns,0.888889
ime_eco1,net_cell_change,16
ime_eco1,period_ns,0.888889
ime_eco1,power_mw,120.176
ime_eco1,setup_slack_ns,0.017847
ime_eco1,synth_cells,75510
ime_eco1,timed_endpoints,46356
ime_eco1,wire_length_um,676549

name,figure,value
nhr_adjacency,bench_latency_cycles,45
nhr_adjacency,bench_lookups_per_cycle,2
nhr_adjacency,bench_window_end_ns,16503
nhr_adjacency,bench_window_start_ns,14725
nhr_adjacency,cell_area_um2,3049.6
nhr_adjacency,core_area_um2,16099.1
nhr_adjacency,die_area_um2,16297.9
nhr_adjacency,excepted_endpoints,0
nhr_adjacency,exceptions,4
nhr_adjacency,hold_slack_ns,0.003694
nhr_adjacency,period_ns,0.888889
nhr_adjacency,power_mw,30.9818
nhr_adjacency,setup_slack_ns,0.00794
nhr_adjacency,synth_cells,13336
nhr_adjacency,timed_endpoints,16738
nhr_adjacency,wire_length_um,325003
nhr_adjacency_b0,bench_latency_cycles,45
nhr_adjacency_b0,bench_lookups_per_cycle,2
nhr_adjacency_b0,bench_window_end_ns,16503
nhr_adjacency_b0,bench_window_start_ns,14725
nhr_adjacency_b0,cell_area_um2,3144.44
nhr_adjacency_b0,core_area_um2,16042.4
nhr_adjacency_b0,die_area_um2,16240.5
nhr_adjacency_b0,eco_changes_pct,3.00331
nhr_adjacency_b0,excepted_endpoints,0
nhr_adjacency_b0,exceptions,4
nhr_adjacency_b0,hold_slack_ns,0.003797
nhr_adjacency_b0,period_ns,0.888889
nhr_adjacency_b0,power_mw,30.9961
nhr_adjacency_b0,setup_slack_ns,0.010517
nhr_adjacency_b0,synth_cells,13336
nhr_adjacency_b0,timed_endpoints,16738
nhr_adjacency_b0,wire_length_um,330516
nhr_level,bench_latency_cycles,45
nhr_level,bench_lookups_per_cycle,2
nhr_level,bench_window_end_ns,16503
nhr_level,bench_window_start_ns,14725
nhr_level,cell_area_um2,3212.19
nhr_level,core_area_um2,23033.8
nhr_level,die_area_um2,23318.2
nhr_level,excepted_endpoints,0
nhr_level,exceptions,4
nhr_level,hold_slack_ns,0.009893
nhr_level,period_ns,0.888889
nhr_level,power_mw,52.0411
nhr_level,setup_slack_ns,0.011593
nhr_level,synth_cells,16662
nhr_level,timed_endpoints,16186
nhr_level,wire_length_um,257817
nhr_level_b0,bench_latency_cycles,45
nhr_level_b0,bench_lookups_per_cycle,2
nhr_level_b0,bench_window_end_ns,16503
nhr_level_b0,bench_window_start_ns,14725
nhr_level_b0,cell_area_um2,3224.8
nhr_level_b0,core_area_um2,23033.8
nhr_level_b0,die_area_um2,23318.2
nhr_level_b0,eco_changes_pct,1.33944
nhr_level_b0,excepted_endpoints,0
nhr_level_b0,exceptions,4
nhr_level_b0,hold_slack_ns,0.005035
nhr_level_b0,period_ns,0.888889
nhr_level_b0,power_mw,52.0427
nhr_level_b0,setup_slack_ns,0.007025
nhr_level_b0,synth_cells,16662
nhr_level_b0,timed_endpoints,16186
nhr_level_b0,wire_length_um,257980
wewak_nhr,bench_latency_cycles,45
wewak_nhr,bench_lookups_per_cycle,2
wewak_nhr,bench_window_end_ns,16503
wewak_nhr,bench_window_start_ns,14725
wewak_nhr,cell_area_um2,2298.36
wewak_nhr,core_area_um2,155579
wewak_nhr,die_area_um2,157329
wewak_nhr,excepted_endpoints,1152
wewak_nhr,exceptions,20
wewak_nhr,hold_slack_ns,0.009861
wewak_nhr,max_delays_ns,0.888889
wewak_nhr,period_ns,0.888889
wewak_nhr,power_mw,242.936
wewak_nhr,setup_slack_ns,0.023914
wewak_nhr,synth_cells,10161
wewak_nhr,timed_endpoints,10822
wewak_nhr,wire_length_um,236146
wewak_nhr_b0,bench_latency_cycles,45
wewak_nhr_b0,bench_lookups_per_cycle,2
wewak_nhr_b0,bench_window_end_ns,16503
wewak_nhr_b0,bench_window_start_ns,14725
wewak_nhr_b0,cell_area_um2,2306.07
wewak_nhr_b0,core_area_um2,155579
wewak_nhr_b0,die_area_um2,157329
wewak_nhr_b0,eco_changes_pct,3.60916
wewak_nhr_b0,excepted_endpoints,1152
wewak_nhr_b0,exceptions,20
wewak_nhr_b0,hold_slack_ns,0.005436
wewak_nhr_b0,max_delays_ns,0.888889
wewak_nhr_b0,period_ns,0.888889
wewak_nhr_b0,power_mw,243.133
wewak_nhr_b0,setup_slack_ns,0.033227
wewak_nhr_b0,synth_cells,10161
wewak_nhr_b0,timed_endpoints,10822
wewak_nhr_b0,wire_length_um,235762

name,figure,value
nhr_level,bench_latency_cycles,45
nhr_level,bench_lookups_per_cycle,2
nhr_level,bench_window_end_ns,16503
nhr_level,bench_window_start_ns,14725
nhr_level,cell_area_um2,3225.52
nhr_level,core_area_um2,22259.1
nhr_level,die_area_um2,22533.9
nhr_level,excepted_endpoints,0
nhr_level,exceptions,4
nhr_level,hold_slack_ns,0.002713
nhr_level,period_ns,0.888889
nhr_level,power_mw,51.8786
nhr_level,setup_slack_ns,0.008521
nhr_level,synth_cells,16066
nhr_level,timed_endpoints,16186
nhr_level,wire_length_um,261534

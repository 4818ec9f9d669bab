name,figure,value
tou-base,bench_cycles,16568
tou-base,bench_entries,24
tou-base,bench_l2_latency_cycles,350
tou-base,bench_rows_per_kcycle,1020
tou-base,bench_window_end_ns,17896
tou-base,bench_window_start_ns,4516
tou-base,bench_write_rows_per_kcycle,1000
tou-base,cell_area_um2,12188.9
tou-base,core_area_um2,48113.5
tou-base,die_area_um2,50332.5
tou-base,excepted_endpoints,8
tou-base,exceptions,6
tou-base,hidden_round_trip_at_24,350
tou-base,hold_slack_ns,-0.11168
tou-base,max_delays_ns,1.111
tou-base,period_ns,1.111
tou-base,power_mw,110.719
tou-base,setup_slack_ns,-0.128439
tou-base,synth_cells,69922
tou-base,timed_endpoints,61636
tou-base,wire_length_um,1.40336e+06
tou-fwd,bench_cycles,31608
tou-fwd,bench_entries,24
tou-fwd,bench_l2_latency_cycles,350
tou-fwd,bench_rows_per_kcycle,1020
tou-fwd,bench_rows_per_kcycle_forwarding,1020
tou-fwd,bench_window_end_forwarding_ns,34620
tou-fwd,bench_window_end_ns,17896
tou-fwd,bench_window_start_forwarding_ns,21241
tou-fwd,bench_window_start_ns,4516
tou-fwd,bench_write_rows_per_kcycle,1000
tou-fwd,cell_area_um2,13050.7
tou-fwd,core_area_um2,48113.5
tou-fwd,die_area_um2,50332.5
tou-fwd,excepted_endpoints,8
tou-fwd,exceptions,6
tou-fwd,hidden_round_trip_at_24,350
tou-fwd,hold_slack_ns,-0.108228
tou-fwd,max_delays_ns,1.111
tou-fwd,period_ns,1.111
tou-fwd,power_mw,111.83
tou-fwd,setup_slack_ns,-0.20774
tou-fwd,synth_cells,73989
tou-fwd,timed_endpoints,62398
tou-fwd,wire_length_um,1.55697e+06

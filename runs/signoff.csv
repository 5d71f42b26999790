name,figure,value
cpe_lane,bench_cycles,37784
cpe_lane,bench_idle_end_ns,47230
cpe_lane,bench_idle_start_ns,44670
cpe_lane,bench_in_phase_bytes_per_kcycle,1412
cpe_lane,bench_in_phase_half_page_held_cycles,424
cpe_lane,bench_incompressible_bytes_per_kcycle,953
cpe_lane,bench_lane_bytes_per_kcycle,1821
cpe_lane,bench_link_rx_bytes_per_kcycle,1998
cpe_lane,bench_load_end_ns,39420
cpe_lane,bench_load_start_ns,18940
cpe_lane,bench_matcher_bytes_per_kcycle,1844
cpe_lane,cell_area_um2,5109.42
cpe_lane,core_area_um2,13134.2
cpe_lane,die_area_um2,13720
cpe_lane,excepted_endpoints,80
cpe_lane,exceptions,12
cpe_lane,hold_slack_ns,-0.000303
cpe_lane,max_delays_ns,11.25
cpe_lane,period_ns,1.25
cpe_lane,power_mw,49.0856
cpe_lane,setup_slack_ns,0.004047
cpe_lane,synth_cells,33655
cpe_lane,timed_endpoints,24104
cpe_lane,wire_length_um,290114
cpe_top,bench_cycles,37976
cpe_top,bench_idle_end_ns,47470
cpe_top,bench_idle_start_ns,44910
cpe_top,bench_incompressible_bytes_per_kcycle,978
cpe_top,bench_lane_bytes_per_kcycle,1769
cpe_top,bench_link_rx_bytes_per_kcycle,1998
cpe_top,bench_load_end_ns,39420
cpe_top,bench_load_start_ns,18940
cpe_top,bench_matcher_bytes_per_kcycle,1811
cpe_top,cell_area_um2,9927.41
cpe_top,core_area_um2,153987
cpe_top,die_area_um2,155871
cpe_top,excepted_endpoints,10670
cpe_top,exceptions,16
cpe_top,hold_slack_ns,-0.04179
cpe_top,max_delays_ns,11.25
cpe_top,period_ns,1.25
cpe_top,power_mw,430.466
cpe_top,setup_slack_ns,-0.069207
cpe_top,synth_cells,50495
cpe_top,timed_endpoints,50306
cpe_top,wire_length_um,953462

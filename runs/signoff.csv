name,figure,value
harrier_tile,bench_crossing_cycles,26.5
harrier_tile,bench_latency_cycles,81
harrier_tile,bench_latency_spread_cycles,0
harrier_tile,bench_window_end_ns,2288.73
harrier_tile,bench_window_start_ns,1263.54
harrier_tile,cell_area_um2,4034.91
harrier_tile,core_area_um2,7088.91
harrier_tile,die_area_um2,7188.76
harrier_tile,excepted_endpoints,0
harrier_tile,exceptions,2
harrier_tile,hold_slack_ns,0.007567
harrier_tile,period_ns,0.9434
harrier_tile,power_mw,11.7184
harrier_tile,setup_slack_ns,0.003125
harrier_tile,synth_cells,21812
harrier_tile,timed_endpoints,15122
harrier_tile,wire_length_um,151147
harrier_top,bench_crossing_cycles,26.5
harrier_top,bench_latency_cycles,81
harrier_top,bench_latency_spread_cycles,0
harrier_top,bench_window_end_ns,2288.73
harrier_top,bench_window_start_ns,1263.54
harrier_top,cell_area_um2,6325.11
harrier_top,core_area_um2,161336
harrier_top,die_area_um2,161691
harrier_top,excepted_endpoints,0
harrier_top,exceptions,2
harrier_top,hold_slack_ns,0.006103
harrier_top,latency_runs_spread,0
harrier_top,period_ns,0.9434
harrier_top,power_mw,187.516
harrier_top,setup_slack_ns,0.012182
harrier_top,synth_cells,20063
harrier_top,timed_endpoints,34943
harrier_top,wire_length_um,1.34453e+06

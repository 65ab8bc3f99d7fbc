name,figure,value
tse_bank,cell_area_um2,5063.68
tse_bank,core_area_um2,20646.2
tse_bank,die_area_um2,21275.8
tse_bank,excepted_endpoints,0
tse_bank,exceptions,2
tse_bank,hold_slack_ns,0.002871
tse_bank,period_ns,0.941
tse_bank,power_mw,32.7296
tse_bank,setup_slack_ns,0.002983
tse_bank,synth_cells,21386
tse_bank,timed_endpoints,28252
tse_bank,wire_length_um,334632
tse_top,bench_cycles,41389
tse_top,bench_lookup_latency_max_cycles,7
tse_top,bench_lookup_latency_min_cycles,7
tse_top,bench_model_windows_beats_per_kcycle,430
tse_top,bench_workload_beats_per_kcycle,945
tse_top,bench_workload_stream_end_ns,38737
tse_top,bench_workload_stream_start_ns,25006
tse_top,cell_area_um2,11230.6
tse_top,core_area_um2,228250
tse_top,die_area_um2,230363
tse_top,excepted_endpoints,264
tse_top,exceptions,3
tse_top,hold_slack_ns,0.003283
tse_top,lookup_latency_spread_cycles,0
tse_top,period_ns,0.941
tse_top,power_mw,284.203
tse_top,setup_slack_ns,0.004056
tse_top,synth_cells,46885
tse_top,timed_endpoints,57524
tse_top,wire_length_um,1.26385e+06

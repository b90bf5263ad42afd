name,figure,value
dpm_part,bench_cycles_per_gate,64
dpm_part,bench_idle_end_ns,9307.7
dpm_part,bench_idle_start_ns,9075
dpm_part,bench_partition_cycles_per_gate,256
dpm_part,cell_area_um2,7352.08
dpm_part,core_area_um2,14187.9
dpm_part,die_area_um2,14532.3
dpm_part,excepted_endpoints,0
dpm_part,exceptions,4
dpm_part,hold_slack_ns,0.007919
dpm_part,period_ns,0.909
dpm_part,power_mw,17.2929
dpm_part,setup_slack_ns,0.016655
dpm_part,synth_cells,46492
dpm_part,timed_endpoints,32834
dpm_part,wire_length_um,181762
dpm_top,bench_cycles_per_gate,64
dpm_top,bench_idle_end_ns,9307.7
dpm_top,bench_idle_start_ns,9075
dpm_top,bench_partition_cycles_per_gate,256
dpm_top,cell_area_um2,3951.97
dpm_top,core_area_um2,83841.6
dpm_top,die_area_um2,86421.6
dpm_top,excepted_endpoints,1176
dpm_top,exceptions,17
dpm_top,hold_slack_ns,0.004038
dpm_top,max_delays_ns,0.909
dpm_top,period_ns,0.909
dpm_top,power_mw,85.8245
dpm_top,setup_slack_ns,0.006921
dpm_top,synth_cells,20651
dpm_top,timed_endpoints,20431
dpm_top,wire_length_um,328517

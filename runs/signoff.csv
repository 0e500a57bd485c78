name,figure,value
gpc_slice,bench_cycles,3416
gpc_slice,bench_hit_checks_per_kcycle,4000
gpc_slice,bench_hit_latency_cycles,4
gpc_slice,cell_area_um2,3348.81
gpc_slice,core_area_um2,9986.48
gpc_slice,die_area_um2,10608.5
gpc_slice,excepted_endpoints,0
gpc_slice,exceptions,2
gpc_slice,hold_slack_ns,0.006051
gpc_slice,period_ns,0.943
gpc_slice,power_mw,23.084
gpc_slice,setup_slack_ns,0.007411
gpc_slice,synth_cells,23588
gpc_slice,timed_endpoints,13732
gpc_slice,wire_length_um,208712
gpc_slice-b0,bench_cycles,3416
gpc_slice-b0,bench_hit_checks_per_kcycle,4000
gpc_slice-b0,bench_hit_latency_cycles,4
gpc_slice-b0,cell_area_um2,3348.81
gpc_slice-b0,core_area_um2,9986.48
gpc_slice-b0,die_area_um2,10608.5
gpc_slice-b0,eco_cells_changed,0
gpc_slice-b0,excepted_endpoints,0
gpc_slice-b0,exceptions,2
gpc_slice-b0,hold_slack_ns,0.006051
gpc_slice-b0,period_ns,0.943
gpc_slice-b0,power_mw,23.084
gpc_slice-b0,setup_slack_ns,0.007411
gpc_slice-b0,synth_cells,23588
gpc_slice-b0,timed_endpoints,13732
gpc_slice-b0,wire_length_um,208712
gpc_top,bench_cycles,3416
gpc_top,bench_hit_checks_per_kcycle,4000
gpc_top,bench_hit_latency_cycles,4
gpc_top,cell_area_um2,1297.1
gpc_top,core_area_um2,69115.8
gpc_top,die_area_um2,70311.6
gpc_top,excepted_endpoints,1490
gpc_top,exceptions,9
gpc_top,hold_slack_ns,0.007956
gpc_top,max_delays_ns,10.943
gpc_top,period_ns,0.943
gpc_top,power_mw,110.262
gpc_top,setup_slack_ns,0.017837
gpc_top,synth_cells,5342
gpc_top,timed_endpoints,9388
gpc_top,wire_length_um,158298
gpc_top-b0,bench_cycles,3416
gpc_top-b0,bench_hit_checks_per_kcycle,4000
gpc_top-b0,bench_hit_latency_cycles,4
gpc_top-b0,cell_area_um2,1326.27
gpc_top-b0,core_area_um2,69115.8
gpc_top-b0,die_area_um2,70311.6
gpc_top-b0,eco_cells_changed,0.0327209
gpc_top-b0,excepted_endpoints,1490
gpc_top-b0,exceptions,9
gpc_top-b0,hold_slack_ns,0.006128
gpc_top-b0,max_delays_ns,10.943
gpc_top-b0,period_ns,0.943
gpc_top-b0,power_mw,110.29
gpc_top-b0,setup_slack_ns,0.032534
gpc_top-b0,synth_cells,5342
gpc_top-b0,timed_endpoints,9388
gpc_top-b0,wire_length_um,201846
gpc_walker,bench_cycles,3416
gpc_walker,bench_hit_checks_per_kcycle,4000
gpc_walker,bench_hit_latency_cycles,4
gpc_walker,cell_area_um2,3016.62
gpc_walker,core_area_um2,6508.05
gpc_walker,die_area_um2,7014.38
gpc_walker,excepted_endpoints,0
gpc_walker,exceptions,2
gpc_walker,hold_slack_ns,0.005981
gpc_walker,period_ns,0.943
gpc_walker,power_mw,13.9011
gpc_walker,setup_slack_ns,0.005168
gpc_walker,synth_cells,18972
gpc_walker,timed_endpoints,14976
gpc_walker,wire_length_um,172418
gpc_walker-b0,bench_cycles,3416
gpc_walker-b0,bench_hit_checks_per_kcycle,4000
gpc_walker-b0,bench_hit_latency_cycles,4
gpc_walker-b0,cell_area_um2,3016.62
gpc_walker-b0,core_area_um2,6508.05
gpc_walker-b0,die_area_um2,7014.38
gpc_walker-b0,eco_cells_changed,0
gpc_walker-b0,excepted_endpoints,0
gpc_walker-b0,exceptions,2
gpc_walker-b0,hold_slack_ns,0.005981
gpc_walker-b0,period_ns,0.943
gpc_walker-b0,power_mw,13.9011
gpc_walker-b0,setup_slack_ns,0.005168
gpc_walker-b0,synth_cells,18972
gpc_walker-b0,timed_endpoints,14976
gpc_walker-b0,wire_length_um,172418

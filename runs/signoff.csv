name,figure,value
gmvc,bench_cycles,10363
gmvc,bench_distinct_bank_triangles_per_kcycle,1000
gmvc,bench_hit_latency_bank0_cycles,7
gmvc,bench_hit_latency_bank1_cycles,7
gmvc,bench_hit_latency_bank2_cycles,7
gmvc,bench_hit_latency_bank3_cycles,7
gmvc,cell_area_um2,7384.92
gmvc,core_area_um2,69170
gmvc,die_area_um2,73866.9
gmvc,excepted_endpoints,381
gmvc,exceptions,21
gmvc,hold_slack_ns,0.011812
gmvc,max_delays_ns,1.3
gmvc,period_ns,1
gmvc,power_mw,208.237
gmvc,setup_slack_ns,0.071324
gmvc,synth_cells,32343
gmvc,timed_endpoints,45608
gmvc,wire_length_um,559191
gmvc_bank,bench_cycles,10363
gmvc_bank,bench_distinct_bank_triangles_per_kcycle,1000
gmvc_bank,bench_hit_latency_bank0_cycles,7
gmvc_bank,bench_hit_latency_bank1_cycles,7
gmvc_bank,bench_hit_latency_bank2_cycles,7
gmvc_bank,bench_hit_latency_bank3_cycles,7
gmvc_bank,cell_area_um2,3899.35
gmvc_bank,core_area_um2,10322.8
gmvc_bank,die_area_um2,10814.3
gmvc_bank,excepted_endpoints,340
gmvc_bank,exceptions,12
gmvc_bank,hold_slack_ns,0.004811
gmvc_bank,max_delays_ns,1
gmvc_bank,period_ns,1
gmvc_bank,power_mw,31.6931
gmvc_bank,setup_slack_ns,0.036142
gmvc_bank,synth_cells,23777
gmvc_bank,timed_endpoints,17674
gmvc_bank,wire_length_um,176027

name,figure,value
gmvc,bench_cycles,10363
gmvc,bench_distinct_bank_triangles_per_kcycle,1000
gmvc,bench_hit_latency_bank0_cycles,7
gmvc,bench_hit_latency_bank1_cycles,7
gmvc,bench_hit_latency_bank2_cycles,7
gmvc,bench_hit_latency_bank3_cycles,7
gmvc,cell_area_um2,7568.43
gmvc,core_area_um2,65866.7
gmvc,die_area_um2,70454.4
gmvc,excepted_endpoints,381
gmvc,exceptions,21
gmvc,hold_slack_ns,0.011421
gmvc,max_delays_ns,1.3
gmvc,period_ns,1
gmvc,power_mw,159.557
gmvc,setup_slack_ns,0.084866
gmvc,synth_cells,31066
gmvc,timed_endpoints,46024
gmvc,wire_length_um,561537
gmvc_bank,bench_cycles,10363
gmvc_bank,bench_distinct_bank_triangles_per_kcycle,1000
gmvc_bank,bench_hit_latency_bank0_cycles,7
gmvc_bank,bench_hit_latency_bank1_cycles,7
gmvc_bank,bench_hit_latency_bank2_cycles,7
gmvc_bank,bench_hit_latency_bank3_cycles,7
gmvc_bank,cell_area_um2,3630.87
gmvc_bank,core_area_um2,9690.82
gmvc_bank,die_area_um2,10155.6
gmvc_bank,excepted_endpoints,340
gmvc_bank,exceptions,12
gmvc_bank,hold_slack_ns,0.006241
gmvc_bank,max_delays_ns,1
gmvc_bank,period_ns,1
gmvc_bank,power_mw,24.3716
gmvc_bank,setup_slack_ns,0.036794
gmvc_bank,synth_cells,19854
gmvc_bank,timed_endpoints,18114
gmvc_bank,wire_length_um,161755

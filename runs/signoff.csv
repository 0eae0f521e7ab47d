name,figure,value
gmvc,bench_cycles,10363
gmvc,bench_distinct_bank_triangles_per_kcycle,1000
gmvc,bench_hit_latency_bank0_cycles,7
gmvc,bench_hit_latency_bank1_cycles,7
gmvc,bench_hit_latency_bank2_cycles,7
gmvc,bench_hit_latency_bank3_cycles,7
gmvc,cell_area_um2,7648.6
gmvc,core_area_um2,66405.7
gmvc,die_area_um2,71012.1
gmvc,excepted_endpoints,381
gmvc,exceptions,21
gmvc,hold_slack_ns,0.010368
gmvc,max_delays_ns,1.3
gmvc,period_ns,1
gmvc,power_mw,160.027
gmvc,setup_slack_ns,0.070823
gmvc,synth_cells,31216
gmvc,timed_endpoints,46172
gmvc,wire_length_um,571856
gmvc_bank,bench_cycles,10363
gmvc_bank,bench_distinct_bank_triangles_per_kcycle,1000
gmvc_bank,bench_hit_latency_bank0_cycles,7
gmvc_bank,bench_hit_latency_bank1_cycles,7
gmvc_bank,bench_hit_latency_bank2_cycles,7
gmvc_bank,bench_hit_latency_bank3_cycles,7
gmvc_bank,cell_area_um2,3665.92
gmvc_bank,core_area_um2,9776.06
gmvc_bank,die_area_um2,10262.4
gmvc_bank,excepted_endpoints,340
gmvc_bank,exceptions,12
gmvc_bank,hold_slack_ns,0.008201
gmvc_bank,max_delays_ns,1
gmvc_bank,period_ns,1
gmvc_bank,power_mw,24.4545
gmvc_bank,setup_slack_ns,0.042037
gmvc_bank,synth_cells,20035
gmvc_bank,timed_endpoints,18170
gmvc_bank,wire_length_um,157443
gmvc_bank_eco,bench_cycles,10363
gmvc_bank_eco,bench_distinct_bank_triangles_per_kcycle,1000
gmvc_bank_eco,bench_hit_latency_bank0_cycles,7
gmvc_bank_eco,bench_hit_latency_bank1_cycles,7
gmvc_bank_eco,bench_hit_latency_bank2_cycles,7
gmvc_bank_eco,bench_hit_latency_bank3_cycles,7
gmvc_bank_eco,cell_area_um2,3665.92
gmvc_bank_eco,core_area_um2,9776.06
gmvc_bank_eco,die_area_um2,10262.4
gmvc_bank_eco,excepted_endpoints,340
gmvc_bank_eco,exceptions,12
gmvc_bank_eco,hold_slack_ns,0.008201
gmvc_bank_eco,max_delays_ns,1
gmvc_bank_eco,period_ns,1
gmvc_bank_eco,power_mw,24.4545
gmvc_bank_eco,setup_slack_ns,0.042037
gmvc_bank_eco,synth_cells,20128
gmvc_bank_eco,timed_endpoints,18170
gmvc_bank_eco,wire_length_um,157478
gmvc_eco,bench_cycles,10363
gmvc_eco,bench_distinct_bank_triangles_per_kcycle,1000
gmvc_eco,bench_hit_latency_bank0_cycles,7
gmvc_eco,bench_hit_latency_bank1_cycles,7
gmvc_eco,bench_hit_latency_bank2_cycles,7
gmvc_eco,bench_hit_latency_bank3_cycles,7
gmvc_eco,cell_area_um2,7648.6
gmvc_eco,core_area_um2,66405.7
gmvc_eco,die_area_um2,71012.1
gmvc_eco,excepted_endpoints,381
gmvc_eco,exceptions,21
gmvc_eco,hold_slack_ns,0.010368
gmvc_eco,max_delays_ns,1.3
gmvc_eco,period_ns,1
gmvc_eco,power_mw,160.027
gmvc_eco,setup_slack_ns,0.070823
gmvc_eco,synth_cells,31216
gmvc_eco,timed_endpoints,46172
gmvc_eco,wire_length_um,571856

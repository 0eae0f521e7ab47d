name,figure,value
gmvc,bench_cycles,10410
gmvc,bench_distinct_bank_triangles_per_kcycle,1000
gmvc,bench_hit_latency_bank0_cycles,7
gmvc,bench_hit_latency_bank1_cycles,7
gmvc,bench_hit_latency_bank2_cycles,7
gmvc,bench_hit_latency_bank3_cycles,7
gmvc,cell_area_um2,7618.21
gmvc,core_area_um2,66405.7
gmvc,die_area_um2,71012.1
gmvc,excepted_endpoints,534
gmvc,exceptions,23
gmvc,hold_slack_ns,0.010155
gmvc,max_delays_ns,10.909
gmvc,period_ns,0.909
gmvc,power_mw,178.125
gmvc,setup_slack_ns,0.030718
gmvc,synth_cells,31465
gmvc,timed_endpoints,46166
gmvc,wire_length_um,575038
gmvc_bank,bench_cycles,10410
gmvc_bank,bench_distinct_bank_triangles_per_kcycle,1000
gmvc_bank,bench_hit_latency_bank0_cycles,7
gmvc_bank,bench_hit_latency_bank1_cycles,7
gmvc_bank,bench_hit_latency_bank2_cycles,7
gmvc_bank,bench_hit_latency_bank3_cycles,7
gmvc_bank,cell_area_um2,3761.48
gmvc_bank,core_area_um2,9776.06
gmvc_bank,die_area_um2,10262.4
gmvc_bank,excepted_endpoints,340
gmvc_bank,exceptions,12
gmvc_bank,hold_slack_ns,0.008606
gmvc_bank,max_delays_ns,0.909
gmvc_bank,period_ns,0.909
gmvc_bank,power_mw,27.3562
gmvc_bank,setup_slack_ns,0.035354
gmvc_bank,synth_cells,20442
gmvc_bank,timed_endpoints,18170
gmvc_bank,wire_length_um,159536
gmvc_bank_tall,bench_cycles,10410
gmvc_bank_tall,bench_distinct_bank_triangles_per_kcycle,1000
gmvc_bank_tall,bench_hit_latency_bank0_cycles,7
gmvc_bank_tall,bench_hit_latency_bank1_cycles,7
gmvc_bank_tall,bench_hit_latency_bank2_cycles,7
gmvc_bank_tall,bench_hit_latency_bank3_cycles,7
gmvc_bank_tall,cell_area_um2,3730.54
gmvc_bank_tall,core_area_um2,9776.06
gmvc_bank_tall,die_area_um2,10262.4
gmvc_bank_tall,excepted_endpoints,340
gmvc_bank_tall,exceptions,12
gmvc_bank_tall,hold_slack_ns,0.007155
gmvc_bank_tall,max_delays_ns,0.909
gmvc_bank_tall,period_ns,0.909
gmvc_bank_tall,power_mw,27.3159
gmvc_bank_tall,setup_slack_ns,0.037167
gmvc_bank_tall,synth_cells,20442
gmvc_bank_tall,timed_endpoints,18170
gmvc_bank_tall,wire_length_um,158128
gmvc_tall,bench_cycles,10410
gmvc_tall,bench_distinct_bank_triangles_per_kcycle,1000
gmvc_tall,bench_hit_latency_bank0_cycles,7
gmvc_tall,bench_hit_latency_bank1_cycles,7
gmvc_tall,bench_hit_latency_bank2_cycles,7
gmvc_tall,bench_hit_latency_bank3_cycles,7
gmvc_tall,cell_area_um2,7674.91
gmvc_tall,core_area_um2,66484.2
gmvc_tall,die_area_um2,71099
gmvc_tall,excepted_endpoints,534
gmvc_tall,exceptions,23
gmvc_tall,hold_slack_ns,0.010458
gmvc_tall,max_delays_ns,10.909
gmvc_tall,period_ns,0.909
gmvc_tall,power_mw,179.327
gmvc_tall,setup_slack_ns,0.008646
gmvc_tall,synth_cells,31465
gmvc_tall,timed_endpoints,46164
gmvc_tall,wire_length_um,677333

name,figure,value
acp,bench_cycles,7210
acp,bench_events_per_kcycle,1000
acp,bench_virus_credits_per_kcycle,985
acp,bench_virus_end_ns,8263
acp,bench_virus_phase1_credits_per_kcycle,484
acp,bench_virus_phase1_end_ns,6263
acp,bench_virus_phase1_records_per_kcycle,410
acp,bench_virus_phase1_start_ns,5922
acp,bench_virus_phase2_credits_per_kcycle,985
acp,bench_virus_phase2_end_ns,8263
acp,bench_virus_phase2_records_per_kcycle,985
acp,bench_virus_phase2_start_ns,7263
acp,bench_virus_records_per_kcycle,985
acp,bench_virus_start_ns,7263
acp,cell_area_um2,7321.74
acp,core_area_um2,109443
acp,die_area_um2,110018
acp,excepted_endpoints,2284
acp,exceptions,22
acp,hold_slack_ns,0.001277
acp,max_delays_ns,11.25
acp,period_ns,1.25
acp,power_mw,152.278
acp,setup_slack_ns,0.009449
acp,synth_cells,30991
acp,timed_endpoints,73608
acp,wire_length_um,508528
acp_slice,bench_cycles,7210
acp_slice,bench_events_per_kcycle,1000
acp_slice,bench_virus_credits_per_kcycle,985
acp_slice,bench_virus_end_ns,8263
acp_slice,bench_virus_phase1_credits_per_kcycle,484
acp_slice,bench_virus_phase1_end_ns,6263
acp_slice,bench_virus_phase1_records_per_kcycle,410
acp_slice,bench_virus_phase1_start_ns,5922
acp_slice,bench_virus_phase2_credits_per_kcycle,985
acp_slice,bench_virus_phase2_end_ns,8263
acp_slice,bench_virus_phase2_records_per_kcycle,985
acp_slice,bench_virus_phase2_start_ns,7263
acp_slice,bench_virus_records_per_kcycle,985
acp_slice,bench_virus_start_ns,7263
acp_slice,cell_area_um2,4481.82
acp_slice,core_area_um2,19648.2
acp_slice,die_area_um2,20000
acp_slice,excepted_endpoints,16
acp_slice,exceptions,7
acp_slice,hold_slack_ns,0.012595
acp_slice,period_ns,1.25
acp_slice,power_mw,31.4975
acp_slice,setup_slack_ns,0.03493
acp_slice,synth_cells,28409
acp_slice,timed_endpoints,32332
acp_slice,wire_length_um,252194

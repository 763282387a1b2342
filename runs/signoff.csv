name,figure,value
haiphong_mpt,bench_cycles,4853
haiphong_mpt,bench_lookup_latency_cycles,6
haiphong_mpt,bench_lookup_rate_pct,50
haiphong_mpt,bench_lookup_stalls,0
haiphong_mpt,bench_update_rate_pct,25
haiphong_mpt,bench_virus_end_ns,4498
haiphong_mpt,bench_virus_start_ns,402
haiphong_mpt,cell_area_um2,8337.53
haiphong_mpt,core_area_um2,44747.8
haiphong_mpt,die_area_um2,46707.3
haiphong_mpt,excepted_endpoints,4290
haiphong_mpt,exceptions,15
haiphong_mpt,hold_slack_ns,0.014803
haiphong_mpt,max_delays_ns,11
haiphong_mpt,period_ns,1
haiphong_mpt,power_mw,54.8614
haiphong_mpt,setup_slack_ns,0.05152
haiphong_mpt,synth_cells,42618
haiphong_mpt,timed_endpoints,70729
haiphong_mpt,wire_length_um,751083
haiphong_mpt_compact,bench_cycles,4853
haiphong_mpt_compact,bench_lookup_latency_cycles,6
haiphong_mpt_compact,bench_lookup_rate_pct,50
haiphong_mpt_compact,bench_lookup_stalls,0
haiphong_mpt_compact,bench_update_rate_pct,25
haiphong_mpt_compact,bench_virus_end_ns,4498
haiphong_mpt_compact,bench_virus_start_ns,402
haiphong_mpt_compact,cell_area_um2,7383.22
haiphong_mpt_compact,core_area_um2,42802.2
haiphong_mpt_compact,die_area_um2,44733.8
haiphong_mpt_compact,excepted_endpoints,4258
haiphong_mpt_compact,exceptions,15
haiphong_mpt_compact,hold_slack_ns,0.008352
haiphong_mpt_compact,max_delays_ns,11
haiphong_mpt_compact,period_ns,1
haiphong_mpt_compact,power_mw,54.4424
haiphong_mpt_compact,setup_slack_ns,0.070112
haiphong_mpt_compact,synth_cells,38551
haiphong_mpt_compact,timed_endpoints,63673
haiphong_mpt_compact,wire_length_um,710492
haiphong_mpt_compact_eco,bench_cycles,4853
haiphong_mpt_compact_eco,bench_lookup_latency_cycles,6
haiphong_mpt_compact_eco,bench_lookup_rate_pct,50
haiphong_mpt_compact_eco,bench_lookup_stalls,0
haiphong_mpt_compact_eco,bench_update_rate_pct,25
haiphong_mpt_compact_eco,bench_virus_end_ns,4498
haiphong_mpt_compact_eco,bench_virus_start_ns,402
haiphong_mpt_compact_eco,cell_area_um2,7390.02
haiphong_mpt_compact_eco,core_area_um2,42802.2
haiphong_mpt_compact_eco,die_area_um2,44733.8
haiphong_mpt_compact_eco,excepted_endpoints,4258
haiphong_mpt_compact_eco,exceptions,15
haiphong_mpt_compact_eco,hold_slack_ns,0.008464
haiphong_mpt_compact_eco,max_delays_ns,11
haiphong_mpt_compact_eco,period_ns,1
haiphong_mpt_compact_eco,power_mw,54.467
haiphong_mpt_compact_eco,setup_slack_ns,0.053675
haiphong_mpt_compact_eco,synth_cells,38512
haiphong_mpt_compact_eco,timed_endpoints,63673
haiphong_mpt_compact_eco,wire_length_um,711315
haiphong_mpt_fast,bench_cycles,4890
haiphong_mpt_fast,bench_lookup_latency_cycles,6
haiphong_mpt_fast,bench_lookup_rate_pct,50
haiphong_mpt_fast,bench_lookup_stalls,0
haiphong_mpt_fast,bench_update_rate_pct,25
haiphong_mpt_fast,bench_virus_end_ns,3778
haiphong_mpt_fast,bench_virus_start_ns,366
haiphong_mpt_fast,cell_area_um2,8368.13
haiphong_mpt_fast,core_area_um2,44747.8
haiphong_mpt_fast,die_area_um2,46707.3
haiphong_mpt_fast,excepted_endpoints,4294
haiphong_mpt_fast,exceptions,15
haiphong_mpt_fast,hold_slack_ns,0.020343
haiphong_mpt_fast,max_delays_ns,10.833
haiphong_mpt_fast,period_ns,0.833
haiphong_mpt_fast,power_mw,65.2447
haiphong_mpt_fast,setup_slack_ns,0.016971
haiphong_mpt_fast,synth_cells,43425
haiphong_mpt_fast,timed_endpoints,70733
haiphong_mpt_fast,wire_length_um,750495

name,figure,value
dmem,bench_bank_pair_accesses_per_cycle,2
dmem,bench_bank_pair_load_latency_cycles,7
dmem,bench_load_latency_cycles,7
dmem,bench_stream_accesses_per_cycle,2
dmem,cell_area_um2,12149.1
dmem,core_area_um2,44259.7
dmem,core_aspect_ratio,1.0124
dmem,die_area_um2,46096.1
dmem,die_aspect_ratio,1.01215
dmem,excepted_endpoints,3148
dmem,exceptions,11
dmem,hold_slack_ns,0.004121
dmem,max_delays_ns,11.156
dmem,period_ns,1.156
dmem,power_mw,100.751
dmem,setup_slack_ns,0.022755
dmem,synth_cells,76130
dmem,timed_endpoints,60688
dmem,wire_length_um,845137
dmem_eco,bench_bank_pair_accesses_per_cycle,2
dmem_eco,bench_bank_pair_load_latency_cycles,7
dmem_eco,bench_load_latency_cycles,7
dmem_eco,bench_stream_accesses_per_cycle,2
dmem_eco,cell_area_um2,12149.1
dmem_eco,core_area_um2,44259.7
dmem_eco,core_aspect_ratio,1.0124
dmem_eco,die_area_um2,46096.1
dmem_eco,die_aspect_ratio,1.01215
dmem_eco,eco_touched_cells_pct,0.0315963
dmem_eco,excepted_endpoints,3148
dmem_eco,exceptions,11
dmem_eco,hold_slack_ns,0.004121
dmem_eco,max_delays_ns,11.111
dmem_eco,period_ns,1.111
dmem_eco,power_mw,103.011
dmem_eco,setup_slack_ns,0.004925
dmem_eco,synth_cells,76130
dmem_eco,timed_endpoints,60688
dmem_eco,wire_length_um,845137

name,figure,value
dmem,bench_bank_pair_accesses_per_cycle,2
dmem,bench_bank_pair_load_latency_cycles,7
dmem,bench_load_latency_cycles,7
dmem,bench_stream_accesses_per_cycle,2
dmem,cell_area_um2,12094.3
dmem,core_area_um2,44259.7
dmem,core_aspect_ratio,1.0124
dmem,die_area_um2,46096.1
dmem,die_aspect_ratio,1.01215
dmem,excepted_endpoints,3146
dmem,exceptions,11
dmem,hold_slack_ns,0.006117
dmem,max_delays_ns,11.156
dmem,period_ns,1.156
dmem,power_mw,100.611
dmem,setup_slack_ns,0.031494
dmem,synth_cells,76390
dmem,timed_endpoints,60684
dmem,wire_length_um,852334
dmem_eco,bench_bank_pair_accesses_per_cycle,2
dmem_eco,bench_bank_pair_load_latency_cycles,7
dmem_eco,bench_load_latency_cycles,7
dmem_eco,bench_stream_accesses_per_cycle,2
dmem_eco,cell_area_um2,12094.3
dmem_eco,core_area_um2,44259.7
dmem_eco,core_aspect_ratio,1.0124
dmem_eco,die_area_um2,46096.1
dmem_eco,die_aspect_ratio,1.01215
dmem_eco,eco_touched_cells_pct,0.0413007
dmem_eco,excepted_endpoints,3146
dmem_eco,exceptions,11
dmem_eco,hold_slack_ns,0.006117
dmem_eco,max_delays_ns,11.111
dmem_eco,period_ns,1.111
dmem_eco,power_mw,102.868
dmem_eco,setup_slack_ns,0.008309
dmem_eco,synth_cells,76390
dmem_eco,timed_endpoints,60684
dmem_eco,wire_length_um,852334

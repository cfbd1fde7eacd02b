name,figure,value
dmem,bench_bank_pair_accesses_per_cycle,2
dmem,bench_bank_pair_load_latency_cycles,7
dmem,bench_load_latency_cycles,7
dmem,bench_stream_accesses_per_cycle,2
dmem,cell_area_um2,12173.6
dmem,core_area_um2,44259.7
dmem,core_aspect_ratio,1.0124
dmem,die_area_um2,46096.1
dmem,die_aspect_ratio,1.01215
dmem,excepted_endpoints,3146
dmem,exceptions,11
dmem,hold_slack_ns,-0.000499
dmem,max_delays_ns,11.156
dmem,period_ns,1.156
dmem,power_mw,103.543
dmem,setup_slack_ns,0.035115
dmem,synth_cells,76390
dmem,timed_endpoints,60684
dmem,wire_length_um,852665

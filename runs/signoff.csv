name,figure,value
prml-base,bench_latency_cycles,333
prml-base,bench_track_bits_per_kcycle,941
prml-base,cell_area_um2,487649
prml-base,core_area_um2,2.54205e+06
prml-base,die_area_um2,2.61288e+06
prml-base,excepted_endpoints,2918
prml-base,exceptions,10
prml-base,hold_slack_ns,0.059149
prml-base,max_delays_ns,11.764
prml-base,period_ns,11.764
prml-base,power_mw,114.922
prml-base,setup_slack_ns,0.331105
prml-base,synth_cells,31495
prml-base,timed_endpoints,33609
prml-base,wire_length_um,1.82602e+06

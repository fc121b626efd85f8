name,figure,value
prml-base,bench_latency_cycles,333
prml-base,bench_track_bits_per_kcycle,941
prml-base,cell_area_um2,477129
prml-base,core_area_um2,2.51323e+06
prml-base,die_area_um2,2.58378e+06
prml-base,excepted_endpoints,3076
prml-base,exceptions,10
prml-base,hold_slack_ns,0.128696
prml-base,max_delays_ns,11.764
prml-base,period_ns,11.764
prml-base,power_mw,114.794
prml-base,setup_slack_ns,0.103717
prml-base,synth_cells,31820
prml-base,timed_endpoints,36298
prml-base,wire_length_um,1.78446e+06
prml-eco1,bench_latency_cycles,333
prml-eco1,bench_track_bits_per_kcycle,941
prml-eco1,cell_area_um2,478444
prml-eco1,cells_added_or_moved,246
prml-eco1,core_area_um2,2.51323e+06
prml-eco1,die_area_um2,2.58378e+06
prml-eco1,excepted_endpoints,2984
prml-eco1,exceptions,10
prml-eco1,hold_slack_ns,0.114147
prml-eco1,max_delays_ns,11.764
prml-eco1,period_ns,11.764
prml-eco1,power_mw,116.302
prml-eco1,setup_slack_ns,0.086857
prml-eco1,synth_cells,31661
prml-eco1,timed_endpoints,35924
prml-eco1,wire_length_um,1.83129e+06

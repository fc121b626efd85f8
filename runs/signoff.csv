name,figure,value
prml-base,bench_latency_cycles,333
prml-base,bench_track_bits_per_kcycle,941
prml-base,cell_area_um2,474222
prml-base,core_area_um2,2.51323e+06
prml-base,die_area_um2,2.58378e+06
prml-base,excepted_endpoints,2932
prml-base,exceptions,10
prml-base,hold_slack_ns,0.121564
prml-base,max_delays_ns,11.764
prml-base,period_ns,11.764
prml-base,power_mw,116.159
prml-base,setup_slack_ns,0.106033
prml-base,synth_cells,31495
prml-base,timed_endpoints,35729
prml-base,wire_length_um,1.76911e+06

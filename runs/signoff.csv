name,figure,value
mrc_part,bench_carrier_re_per_kcycle,125
mrc_part,bench_max_latency_cycles,13
mrc_part,cell_area_um2,451245
mrc_part,core_area_um2,1.38379e+06
mrc_part,die_area_um2,1.39762e+06
mrc_part,excepted_endpoints,0
mrc_part,exceptions,2
mrc_part,hold_slack_ns,0.055049
mrc_part,period_ns,6.5104
mrc_part,power_mw,23.536
mrc_part,setup_slack_ns,0.202375
mrc_part,synth_cells,22017
mrc_part,timed_endpoints,19939
mrc_part,wire_length_um,1.48131e+06
mrc_top,bench_carrier_re_per_kcycle,125
mrc_top,bench_max_latency_cycles,13
mrc_top,cell_area_um2,324712
mrc_top,core_area_um2,6.60918e+06
mrc_top,die_area_um2,6.61787e+06
mrc_top,excepted_endpoints,0
mrc_top,exceptions,3
mrc_top,hold_slack_ns,0.10263
mrc_top,period_ns,6.5104
mrc_top,power_mw,114.671
mrc_top,setup_slack_ns,0
mrc_top,synth_cells,14988
mrc_top,timed_endpoints,12249
mrc_top,wire_length_um,2.43919e+06

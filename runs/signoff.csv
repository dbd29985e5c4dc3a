name,figure,value
mrc_part,bench_carrier_re_per_kcycle,125
mrc_part,bench_max_latency_cycles,13
mrc_part,cell_area_um2,447132
mrc_part,core_area_um2,1.38379e+06
mrc_part,die_area_um2,1.39762e+06
mrc_part,excepted_endpoints,0
mrc_part,exceptions,2
mrc_part,hold_slack_ns,0.053035
mrc_part,period_ns,6.5104
mrc_part,power_mw,23.2532
mrc_part,setup_slack_ns,0.157951
mrc_part,synth_cells,21959
mrc_part,timed_endpoints,19785
mrc_part,wire_length_um,1.51157e+06
mrc_top,bench_carrier_re_per_kcycle,125
mrc_top,bench_max_latency_cycles,13
mrc_top,cell_area_um2,305287
mrc_top,core_area_um2,6.60918e+06
mrc_top,die_area_um2,6.61787e+06
mrc_top,excepted_endpoints,0
mrc_top,exceptions,3
mrc_top,hold_slack_ns,0.100516
mrc_top,period_ns,6.5104
mrc_top,power_mw,112.812
mrc_top,setup_slack_ns,0
mrc_top,synth_cells,14087
mrc_top,timed_endpoints,11758
mrc_top,wire_length_um,2.3045e+06

name,figure,value
mrc_part,bench_carrier_re_per_kcycle,125
mrc_part,bench_max_latency_cycles,13
mrc_part,cell_area_um2,440707
mrc_part,core_area_um2,1.38379e+06
mrc_part,die_area_um2,1.39762e+06
mrc_part,excepted_endpoints,0
mrc_part,exceptions,3
mrc_part,hold_slack_ns,0.04539
mrc_part,period_ns,6.5104
mrc_part,power_mw,36.4171
mrc_part,setup_slack_ns,0.057249
mrc_part,synth_cells,21473
mrc_part,timed_endpoints,16244
mrc_part,wire_length_um,1.3979e+06
mrc_part_eco1,bench_carrier_re_per_kcycle,125
mrc_part_eco1,bench_max_latency_cycles,13
mrc_part_eco1,cell_area_um2,440750
mrc_part_eco1,core_area_um2,1.38379e+06
mrc_part_eco1,die_area_um2,1.39762e+06
mrc_part_eco1,excepted_endpoints,0
mrc_part_eco1,exceptions,3
mrc_part_eco1,hold_slack_ns,0.045401
mrc_part_eco1,period_ns,6.5104
mrc_part_eco1,power_mw,36.4176
mrc_part_eco1,setup_slack_ns,0.057249
mrc_part_eco1,synth_cells,21457
mrc_part_eco1,timed_endpoints,16244
mrc_part_eco1,wire_length_um,1.3992e+06
mrc_part_eco2,bench_carrier_re_per_kcycle,125
mrc_part_eco2,bench_max_latency_cycles,13
mrc_part_eco2,cell_area_um2,444798
mrc_part_eco2,core_area_um2,1.38379e+06
mrc_part_eco2,die_area_um2,1.39762e+06
mrc_part_eco2,excepted_endpoints,0
mrc_part_eco2,exceptions,3
mrc_part_eco2,hold_slack_ns,0.044719
mrc_part_eco2,period_ns,6.5104
mrc_part_eco2,power_mw,36.715
mrc_part_eco2,setup_slack_ns,0.057056
mrc_part_eco2,synth_cells,21650
mrc_part_eco2,timed_endpoints,16382
mrc_part_eco2,wire_length_um,1.42976e+06
mrc_part_eco3,bench_carrier_re_per_kcycle,125
mrc_part_eco3,bench_max_latency_cycles,13
mrc_part_eco3,cell_area_um2,445054
mrc_part_eco3,core_area_um2,1.38379e+06
mrc_part_eco3,die_area_um2,1.39762e+06
mrc_part_eco3,excepted_endpoints,0
mrc_part_eco3,exceptions,3
mrc_part_eco3,hold_slack_ns,0.044703
mrc_part_eco3,period_ns,6.5104
mrc_part_eco3,power_mw,36.7168
mrc_part_eco3,setup_slack_ns,0.054857
mrc_part_eco3,synth_cells,21744
mrc_part_eco3,timed_endpoints,16382
mrc_part_eco3,wire_length_um,1.43276e+06
mrc_top,bench_carrier_re_per_kcycle,125
mrc_top,bench_max_latency_cycles,13
mrc_top,cell_area_um2,336020
mrc_top,core_area_um2,6.60918e+06
mrc_top,die_area_um2,6.61787e+06
mrc_top,excepted_endpoints,0
mrc_top,exceptions,4
mrc_top,hold_slack_ns,0.096994
mrc_top,period_ns,6.5104
mrc_top,power_mw,171.634
mrc_top,setup_slack_ns,0
mrc_top,synth_cells,15937
mrc_top,timed_endpoints,9914
mrc_top,wire_length_um,2.34594e+06
mrc_top_eco1,bench_carrier_re_per_kcycle,125
mrc_top_eco1,bench_max_latency_cycles,13
mrc_top_eco1,cell_area_um2,336020
mrc_top_eco1,core_area_um2,6.60918e+06
mrc_top_eco1,die_area_um2,6.61787e+06
mrc_top_eco1,excepted_endpoints,0
mrc_top_eco1,exceptions,4
mrc_top_eco1,hold_slack_ns,0.096994
mrc_top_eco1,period_ns,6.5104
mrc_top_eco1,power_mw,171.637
mrc_top_eco1,setup_slack_ns,0
mrc_top_eco1,synth_cells,15937
mrc_top_eco1,timed_endpoints,9914
mrc_top_eco1,wire_length_um,2.34594e+06
mrc_top_eco2,bench_carrier_re_per_kcycle,125
mrc_top_eco2,bench_max_latency_cycles,13
mrc_top_eco2,cell_area_um2,336568
mrc_top_eco2,core_area_um2,6.60918e+06
mrc_top_eco2,die_area_um2,6.61787e+06
mrc_top_eco2,excepted_endpoints,0
mrc_top_eco2,exceptions,4
mrc_top_eco2,hold_slack_ns,0.096979
mrc_top_eco2,period_ns,6.5104
mrc_top_eco2,power_mw,172.838
mrc_top_eco2,setup_slack_ns,0
mrc_top_eco2,synth_cells,15561
mrc_top_eco2,timed_endpoints,9914
mrc_top_eco2,wire_length_um,2.35319e+06
mrc_top_eco3,bench_carrier_re_per_kcycle,125
mrc_top_eco3,bench_max_latency_cycles,13
mrc_top_eco3,cell_area_um2,336729
mrc_top_eco3,core_area_um2,6.60918e+06
mrc_top_eco3,die_area_um2,6.61787e+06
mrc_top_eco3,excepted_endpoints,0
mrc_top_eco3,exceptions,4
mrc_top_eco3,hold_slack_ns,0.096983
mrc_top_eco3,period_ns,6.5104
mrc_top_eco3,power_mw,172.846
mrc_top_eco3,setup_slack_ns,0
mrc_top_eco3,synth_cells,15293
mrc_top_eco3,timed_endpoints,9914
mrc_top_eco3,wire_length_um,2.35371e+06

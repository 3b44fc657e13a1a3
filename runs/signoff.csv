name,figure,value
nce_lane,bench_dual_lines_per_kcycle,500
nce_lane,bench_single_lines_per_kcycle,1000
nce_lane,bench_unaligned_lines_per_kcycle,1000
nce_lane,cell_area_um2,3644.42
nce_lane,core_area_um2,15844.5
nce_lane,die_area_um2,16955.1
nce_lane,excepted_endpoints,0
nce_lane,exceptions,1
nce_lane,hold_slack_ns,0.00792
nce_lane,period_ns,0.889
nce_lane,power_mw,30.5112
nce_lane,setup_slack_ns,0.040566
nce_lane,synth_cells,18927
nce_lane,timed_endpoints,22570
nce_lane,wire_length_um,400054
nce_lane_1250,bench_dual_lines_per_kcycle,500
nce_lane_1250,bench_single_lines_per_kcycle,1000
nce_lane_1250,bench_unaligned_lines_per_kcycle,1000
nce_lane_1250,cell_area_um2,3482.35
nce_lane_1250,core_area_um2,15844.5
nce_lane_1250,die_area_um2,16955.1
nce_lane_1250,excepted_endpoints,0
nce_lane_1250,exceptions,1
nce_lane_1250,hold_slack_ns,0.007619
nce_lane_1250,period_ns,0.8
nce_lane_1250,power_mw,33.3822
nce_lane_1250,setup_slack_ns,0.042575
nce_lane_1250,synth_cells,18884
nce_lane_1250,timed_endpoints,22570
nce_lane_1250,wire_length_um,394530
nce_lane_1250lp,bench_dual_lines_per_kcycle,500
nce_lane_1250lp,bench_single_lines_per_kcycle,1000
nce_lane_1250lp,bench_unaligned_lines_per_kcycle,1000
nce_lane_1250lp,cell_area_um2,3499.19
nce_lane_1250lp,core_area_um2,15844.5
nce_lane_1250lp,die_area_um2,16955.1
nce_lane_1250lp,excepted_endpoints,0
nce_lane_1250lp,exceptions,1
nce_lane_1250lp,hold_slack_ns,0.007473
nce_lane_1250lp,period_ns,0.8
nce_lane_1250lp,power_mw,27.01
nce_lane_1250lp,setup_slack_ns,0.031081
nce_lane_1250lp,synth_cells,19086
nce_lane_1250lp,timed_endpoints,22576
nce_lane_1250lp,wire_length_um,393062
nce_lane_3to1,bench_dual_lines_per_kcycle,500
nce_lane_3to1,bench_single_lines_per_kcycle,1000
nce_lane_3to1,bench_unaligned_lines_per_kcycle,1000
nce_lane_3to1,cell_area_um2,3494.23
nce_lane_3to1,core_area_um2,15607.3
nce_lane_3to1,die_area_um2,16753
nce_lane_3to1,excepted_endpoints,0
nce_lane_3to1,exceptions,1
nce_lane_3to1,hold_slack_ns,0.007923
nce_lane_3to1,period_ns,0.8
nce_lane_3to1,power_mw,25.9767
nce_lane_3to1,setup_slack_ns,0.050881
nce_lane_3to1,synth_cells,19086
nce_lane_3to1,timed_endpoints,22576
nce_lane_3to1,wire_length_um,287922
nce_top,bench_dual_lines_per_kcycle,500
nce_top,bench_single_lines_per_kcycle,1000
nce_top,bench_unaligned_lines_per_kcycle,1000
nce_top,cell_area_um2,10311.2
nce_top,core_area_um2,98218
nce_top,die_area_um2,98218
nce_top,excepted_endpoints,0
nce_top,exceptions,1
nce_top,hold_slack_ns,0.007971
nce_top,period_ns,0.889
nce_top,power_mw,187.439
nce_top,setup_slack_ns,0.035117
nce_top,synth_cells,44568
nce_top,timed_endpoints,69634
nce_top,wire_length_um,739886
nce_top_1250,bench_dual_lines_per_kcycle,500
nce_top_1250,bench_single_lines_per_kcycle,1000
nce_top_1250,bench_unaligned_lines_per_kcycle,1000
nce_top_1250,cell_area_um2,10176.7
nce_top_1250,core_area_um2,98218
nce_top_1250,die_area_um2,98218
nce_top_1250,excepted_endpoints,0
nce_top_1250,exceptions,1
nce_top_1250,hold_slack_ns,0.007198
nce_top_1250,period_ns,0.8
nce_top_1250,power_mw,207.209
nce_top_1250,setup_slack_ns,0.002437
nce_top_1250,synth_cells,45023
nce_top_1250,timed_endpoints,69910
nce_top_1250,wire_length_um,776115
nce_top_1250lp,bench_dual_lines_per_kcycle,500
nce_top_1250lp,bench_single_lines_per_kcycle,1000
nce_top_1250lp,bench_unaligned_lines_per_kcycle,1000
nce_top_1250lp,cell_area_um2,10123.5
nce_top_1250lp,core_area_um2,98218
nce_top_1250lp,die_area_um2,98218
nce_top_1250lp,excepted_endpoints,0
nce_top_1250lp,exceptions,1
nce_top_1250lp,hold_slack_ns,0.007209
nce_top_1250lp,period_ns,0.8
nce_top_1250lp,power_mw,158.015
nce_top_1250lp,setup_slack_ns,0.004891
nce_top_1250lp,synth_cells,44946
nce_top_1250lp,timed_endpoints,69924
nce_top_1250lp,wire_length_um,771695
nce_top_3to1,bench_dual_lines_per_kcycle,500
nce_top_3to1,bench_single_lines_per_kcycle,1000
nce_top_3to1,bench_unaligned_lines_per_kcycle,1000
nce_top_3to1,cell_area_um2,10350.1
nce_top_3to1,core_area_um2,98233
nce_top_3to1,die_area_um2,98233
nce_top_3to1,excepted_endpoints,0
nce_top_3to1,exceptions,1
nce_top_3to1,hold_slack_ns,0.006765
nce_top_3to1,period_ns,0.8
nce_top_3to1,power_mw,157.294
nce_top_3to1,setup_slack_ns,0.004399
nce_top_3to1,synth_cells,44946
nce_top_3to1,timed_endpoints,69924
nce_top_3to1,wire_length_um,844194
nce_top_eco,bench_dual_lines_per_kcycle,500
nce_top_eco,bench_single_lines_per_kcycle,1000
nce_top_eco,bench_unaligned_lines_per_kcycle,1000
nce_top_eco,cell_area_um2,10403.3
nce_top_eco,core_area_um2,98218
nce_top_eco,die_area_um2,98218
nce_top_eco,excepted_endpoints,0
nce_top_eco,exceptions,1
nce_top_eco,hold_slack_ns,0.008077
nce_top_eco,period_ns,0.889
nce_top_eco,power_mw,187.764
nce_top_eco,setup_slack_ns,0.029362
nce_top_eco,synth_cells,44893
nce_top_eco,timed_endpoints,69910
nce_top_eco,wire_length_um,750925

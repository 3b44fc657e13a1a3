name,figure,value
nce_lane,bench_dual_lines_per_kcycle,500
nce_lane,bench_single_lines_per_kcycle,1000
nce_lane,cell_area_um2,3651.59
nce_lane,core_area_um2,15857.9
nce_lane,die_area_um2,16989.3
nce_lane,excepted_endpoints,0
nce_lane,exceptions,1
nce_lane,hold_slack_ns,0.009708
nce_lane,period_ns,0.889
nce_lane,power_mw,30.9809
nce_lane,setup_slack_ns,0.049953
nce_lane,synth_cells,18935
nce_lane,timed_endpoints,22570
nce_lane,wire_length_um,429043

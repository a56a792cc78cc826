name,figure,value
slc,bench_cycles,103770
slc,bench_hit16_mbps,936
slc,bench_hit1_mbps,707
slc,bench_hit2_mbps,936
slc,bench_hit2_split_mbps,704
slc,bench_hit4_mbps,936
slc,bench_hit8_mbps,936
slc,bench_hit_mbps,936
slc,bench_locked_read_cycles_max,6
slc,bench_locked_read_cycles_min,6
slc,bench_normal_hit_cycles_max,7
slc,cell_area_um2,588065
slc,core_area_um2,3.31976e+06
slc,die_area_um2,3.31976e+06
slc,excepted_endpoints,838
slc,exceptions,14
slc,hold_slack_ns,0.079993
slc,max_delays_ns,8.55
slc,period_ns,8.55
slc,power_mw,15.5189
slc,setup_slack_ns,0.55421
slc,synth_cells,21601
slc,timed_endpoints,26911
slc,wire_length_um,2.58261e+06
slc_eco,bench_cycles,103770
slc_eco,bench_hit16_mbps,936
slc_eco,bench_hit1_mbps,707
slc_eco,bench_hit2_mbps,936
slc_eco,bench_hit2_split_mbps,704
slc_eco,bench_hit4_mbps,936
slc_eco,bench_hit8_mbps,936
slc_eco,bench_hit_mbps,936
slc_eco,bench_locked_read_cycles_max,6
slc_eco,bench_locked_read_cycles_min,6
slc_eco,bench_normal_hit_cycles_max,7
slc_eco,cell_area_um2,592008
slc_eco,core_area_um2,3.31976e+06
slc_eco,die_area_um2,3.31976e+06
slc_eco,excepted_endpoints,838
slc_eco,exceptions,14
slc_eco,hold_slack_ns,0.087504
slc_eco,max_delays_ns,8.55
slc_eco,period_ns,8.55
slc_eco,power_mw,15.7446
slc_eco,setup_slack_ns,0.258093
slc_eco,synth_cells,21601
slc_eco,timed_endpoints,26911
slc_eco,wire_length_um,2.58917e+06
slc_rev_b,bench_cycles,103770
slc_rev_b,bench_hit16_mbps,936
slc_rev_b,bench_hit1_mbps,707
slc_rev_b,bench_hit2_mbps,936
slc_rev_b,bench_hit2_split_mbps,704
slc_rev_b,bench_hit4_mbps,936
slc_rev_b,bench_hit8_mbps,936
slc_rev_b,bench_hit_mbps,936
slc_rev_b,bench_locked_read_cycles_max,6
slc_rev_b,bench_locked_read_cycles_min,6
slc_rev_b,bench_normal_hit_cycles_max,7
slc_rev_b,cell_area_um2,569745
slc_rev_b,core_area_um2,3.31976e+06
slc_rev_b,die_area_um2,3.31976e+06
slc_rev_b,excepted_endpoints,838
slc_rev_b,exceptions,14
slc_rev_b,hold_slack_ns,0.050152
slc_rev_b,max_delays_ns,8.55
slc_rev_b,period_ns,8.55
slc_rev_b,power_mw,7.905
slc_rev_b,setup_slack_ns,0.767704
slc_rev_b,synth_cells,19097
slc_rev_b,timed_endpoints,26961
slc_rev_b,wire_length_um,2.29613e+06
slc_rev_c,bench_cycles,111681
slc_rev_c,bench_hit16_mbps,1080
slc_rev_c,bench_hit1_mbps,816
slc_rev_c,bench_hit2_mbps,1080
slc_rev_c,bench_hit2_split_mbps,813
slc_rev_c,bench_hit4_mbps,1080
slc_rev_c,bench_hit8_mbps,1080
slc_rev_c,bench_hit_mbps,1080
slc_rev_c,bench_locked_read_cycles_max,6
slc_rev_c,bench_locked_read_cycles_min,6
slc_rev_c,bench_normal_hit_cycles_max,7
slc_rev_c,cell_area_um2,583709
slc_rev_c,core_area_um2,3.31976e+06
slc_rev_c,die_area_um2,3.31976e+06
slc_rev_c,excepted_endpoints,838
slc_rev_c,exceptions,14
slc_rev_c,hold_slack_ns,0.042386
slc_rev_c,max_delays_ns,7.407
slc_rev_c,period_ns,7.407
slc_rev_c,power_mw,8.64468
slc_rev_c,setup_slack_ns,0.485345
slc_rev_c,synth_cells,19198
slc_rev_c,timed_endpoints,26961
slc_rev_c,wire_length_um,2.41007e+06
slc_rev_d,bench_cycles,103770
slc_rev_d,bench_hit16_mbps,936
slc_rev_d,bench_hit1_mbps,707
slc_rev_d,bench_hit2_mbps,936
slc_rev_d,bench_hit2_split_mbps,704
slc_rev_d,bench_hit4_mbps,936
slc_rev_d,bench_hit8_mbps,936
slc_rev_d,bench_hit_mbps,936
slc_rev_d,bench_locked_read_cycles_max,6
slc_rev_d,bench_locked_read_cycles_min,6
slc_rev_d,bench_normal_hit_cycles_max,7
slc_rev_d,cell_area_um2,569809
slc_rev_d,core_area_um2,2.81636e+06
slc_rev_d,die_area_um2,2.81636e+06
slc_rev_d,excepted_endpoints,838
slc_rev_d,exceptions,14
slc_rev_d,hold_slack_ns,0.075615
slc_rev_d,max_delays_ns,8.55
slc_rev_d,period_ns,8.55
slc_rev_d,power_mw,7.43036
slc_rev_d,setup_slack_ns,0.247633
slc_rev_d,synth_cells,19097
slc_rev_d,timed_endpoints,26961
slc_rev_d,wire_length_um,2.39555e+06
slc_rev_e,bench_cycles,103770
slc_rev_e,bench_hit16_mbps,936
slc_rev_e,bench_hit1_mbps,707
slc_rev_e,bench_hit2_mbps,936
slc_rev_e,bench_hit2_split_mbps,704
slc_rev_e,bench_hit4_mbps,936
slc_rev_e,bench_hit8_mbps,936
slc_rev_e,bench_hit_mbps,936
slc_rev_e,bench_locked_read_cycles_max,6
slc_rev_e,bench_locked_read_cycles_min,6
slc_rev_e,bench_normal_hit_cycles_max,7
slc_rev_e,cell_area_um2,570836
slc_rev_e,core_area_um2,2.79886e+06
slc_rev_e,die_area_um2,2.81636e+06
slc_rev_e,excepted_endpoints,838
slc_rev_e,exceptions,14
slc_rev_e,hold_slack_ns,0.085102
slc_rev_e,max_delays_ns,8.55
slc_rev_e,period_ns,8.55
slc_rev_e,power_mw,7.2787
slc_rev_e,setup_slack_ns,0.178911
slc_rev_e,synth_cells,19097
slc_rev_e,timed_endpoints,26961
slc_rev_e,wire_length_um,2.42181e+06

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
slc,cell_area_um2,583324
slc,core_area_um2,3.31976e+06
slc,die_area_um2,3.31976e+06
slc,excepted_endpoints,838
slc,exceptions,14
slc,hold_slack_ns,0.081515
slc,max_delays_ns,8.55
slc,period_ns,8.55
slc,power_mw,15.3161
slc,setup_slack_ns,0.512349
slc,synth_cells,21607
slc,timed_endpoints,26911
slc,wire_length_um,2.49302e+06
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
slc_eco,cell_area_um2,586989
slc_eco,core_area_um2,3.31976e+06
slc_eco,die_area_um2,3.31976e+06
slc_eco,excepted_endpoints,838
slc_eco,exceptions,14
slc_eco,hold_slack_ns,0.081364
slc_eco,max_delays_ns,8.55
slc_eco,period_ns,8.55
slc_eco,power_mw,15.5321
slc_eco,setup_slack_ns,0.391659
slc_eco,synth_cells,21607
slc_eco,timed_endpoints,26911
slc_eco,wire_length_um,2.49807e+06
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
slc_rev_b,cell_area_um2,573196
slc_rev_b,core_area_um2,3.31976e+06
slc_rev_b,die_area_um2,3.31976e+06
slc_rev_b,excepted_endpoints,838
slc_rev_b,exceptions,14
slc_rev_b,hold_slack_ns,0.056149
slc_rev_b,max_delays_ns,8.55
slc_rev_b,period_ns,8.55
slc_rev_b,power_mw,7.47413
slc_rev_b,setup_slack_ns,0.783712
slc_rev_b,synth_cells,19051
slc_rev_b,timed_endpoints,26961
slc_rev_b,wire_length_um,2.374e+06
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
slc_rev_c,cell_area_um2,584999
slc_rev_c,core_area_um2,3.31976e+06
slc_rev_c,die_area_um2,3.31976e+06
slc_rev_c,excepted_endpoints,838
slc_rev_c,exceptions,14
slc_rev_c,hold_slack_ns,0.069435
slc_rev_c,max_delays_ns,7.407
slc_rev_c,period_ns,7.407
slc_rev_c,power_mw,8.82904
slc_rev_c,setup_slack_ns,0.071634
slc_rev_c,synth_cells,19197
slc_rev_c,timed_endpoints,26961
slc_rev_c,wire_length_um,2.4193e+06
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
slc_rev_d,cell_area_um2,576575
slc_rev_d,core_area_um2,2.81636e+06
slc_rev_d,die_area_um2,2.81636e+06
slc_rev_d,excepted_endpoints,838
slc_rev_d,exceptions,14
slc_rev_d,hold_slack_ns,0.056762
slc_rev_d,max_delays_ns,8.55
slc_rev_d,period_ns,8.55
slc_rev_d,power_mw,7.35229
slc_rev_d,setup_slack_ns,0.106573
slc_rev_d,synth_cells,19051
slc_rev_d,timed_endpoints,26961
slc_rev_d,wire_length_um,2.49499e+06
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
slc_rev_e,cell_area_um2,578572
slc_rev_e,core_area_um2,2.79886e+06
slc_rev_e,die_area_um2,2.81636e+06
slc_rev_e,excepted_endpoints,838
slc_rev_e,exceptions,14
slc_rev_e,hold_slack_ns,0.069819
slc_rev_e,max_delays_ns,8.55
slc_rev_e,period_ns,8.55
slc_rev_e,power_mw,7.35066
slc_rev_e,setup_slack_ns,0.100034
slc_rev_e,synth_cells,19051
slc_rev_e,timed_endpoints,26961
slc_rev_e,wire_length_um,2.52651e+06

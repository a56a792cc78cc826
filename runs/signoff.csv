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
slc,cell_area_um2,584649
slc,core_area_um2,3.31976e+06
slc,die_area_um2,3.31976e+06
slc,excepted_endpoints,836
slc,exceptions,14
slc,hold_slack_ns,0.080709
slc,max_delays_ns,8.55
slc,period_ns,8.55
slc,power_mw,15.5459
slc,setup_slack_ns,0.770872
slc,synth_cells,21552
slc,timed_endpoints,26907
slc,wire_length_um,2.49964e+06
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
slc_eco,cell_area_um2,592242
slc_eco,core_area_um2,3.31976e+06
slc_eco,die_area_um2,3.31976e+06
slc_eco,excepted_endpoints,836
slc_eco,exceptions,14
slc_eco,hold_slack_ns,0.083328
slc_eco,max_delays_ns,8.55
slc_eco,period_ns,8.55
slc_eco,power_mw,15.7767
slc_eco,setup_slack_ns,0.352452
slc_eco,synth_cells,21552
slc_eco,timed_endpoints,26907
slc_eco,wire_length_um,2.50764e+06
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
slc_rev_b,cell_area_um2,574927
slc_rev_b,core_area_um2,3.31976e+06
slc_rev_b,die_area_um2,3.31976e+06
slc_rev_b,excepted_endpoints,836
slc_rev_b,exceptions,14
slc_rev_b,hold_slack_ns,0.054982
slc_rev_b,max_delays_ns,8.55
slc_rev_b,period_ns,8.55
slc_rev_b,power_mw,8.14596
slc_rev_b,setup_slack_ns,0.968424
slc_rev_b,synth_cells,19022
slc_rev_b,timed_endpoints,26957
slc_rev_b,wire_length_um,2.26872e+06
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
slc_rev_c,cell_area_um2,576976
slc_rev_c,core_area_um2,3.31976e+06
slc_rev_c,die_area_um2,3.31976e+06
slc_rev_c,excepted_endpoints,836
slc_rev_c,exceptions,14
slc_rev_c,hold_slack_ns,0.049341
slc_rev_c,max_delays_ns,7.407
slc_rev_c,period_ns,7.407
slc_rev_c,power_mw,8.936
slc_rev_c,setup_slack_ns,0.020126
slc_rev_c,synth_cells,19194
slc_rev_c,timed_endpoints,26957
slc_rev_c,wire_length_um,2.395e+06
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
slc_rev_d,cell_area_um2,573178
slc_rev_d,core_area_um2,2.81636e+06
slc_rev_d,die_area_um2,2.81636e+06
slc_rev_d,excepted_endpoints,836
slc_rev_d,exceptions,14
slc_rev_d,hold_slack_ns,0.078345
slc_rev_d,max_delays_ns,8.55
slc_rev_d,period_ns,8.55
slc_rev_d,power_mw,7.32906
slc_rev_d,setup_slack_ns,0.304613
slc_rev_d,synth_cells,19022
slc_rev_d,timed_endpoints,26957
slc_rev_d,wire_length_um,2.42888e+06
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
slc_rev_e,cell_area_um2,566619
slc_rev_e,core_area_um2,2.79886e+06
slc_rev_e,die_area_um2,2.81636e+06
slc_rev_e,excepted_endpoints,836
slc_rev_e,exceptions,14
slc_rev_e,hold_slack_ns,0.072996
slc_rev_e,max_delays_ns,8.55
slc_rev_e,period_ns,8.55
slc_rev_e,power_mw,7.06774
slc_rev_e,setup_slack_ns,0.085851
slc_rev_e,synth_cells,19022
slc_rev_e,timed_endpoints,26957
slc_rev_e,wire_length_um,2.36675e+06

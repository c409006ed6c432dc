name,figure,value
dlmap,bench_handoff_cycles,8
dlmap,bench_lanes,8
dlmap,bench_zone_cycles,420
dlmap,bench_zone_total_cycles,447
dlmap,cell_area_um2,1.1232e+06
dlmap,core_area_um2,3.48685e+06
dlmap,die_area_um2,3.57061e+06
dlmap,die_aspect,1.58554
dlmap,excepted_endpoints,5098
dlmap,exceptions,15
dlmap,hold_slack_ns,0.054249
dlmap,max_delays_ns,47.692
dlmap,period_ns,7.692
dlmap,power_mw,18.4098
dlmap,setup_slack_ns,0.408315
dlmap,synth_cells,47000
dlmap,timed_endpoints,36737
dlmap,wire_length_um,4.56093e+06
dlmap,zone_lane_cycles,3360
dlmap,zone_total_cycles,447
dlmap_a1,bench_handoff_cycles,8
dlmap_a1,bench_lanes,8
dlmap_a1,bench_zone_cycles,420
dlmap_a1,bench_zone_total_cycles,448
dlmap_a1,cell_area_um2,1.1232e+06
dlmap_a1,core_area_um2,3.48685e+06
dlmap_a1,die_area_um2,3.57061e+06
dlmap_a1,die_aspect,1.58554
dlmap_a1,excepted_endpoints,5102
dlmap_a1,exceptions,15
dlmap_a1,hold_slack_ns,0.054256
dlmap_a1,max_delays_ns,47.692
dlmap_a1,period_ns,7.692
dlmap_a1,power_mw,18.4152
dlmap_a1,setup_slack_ns,0.408162
dlmap_a1,synth_cells,46980
dlmap_a1,timed_endpoints,36739
dlmap_a1,wire_length_um,4.56362e+06
dlmap_a1,zone_lane_cycles,3360
dlmap_a1,zone_total_cycles,448
dlmap_b0,bench_handoff_cycles,8
dlmap_b0,bench_lanes,8
dlmap_b0,bench_zone_cycles,420
dlmap_b0,bench_zone_total_cycles,448
dlmap_b0,cell_area_um2,1.14068e+06
dlmap_b0,core_area_um2,3.13365e+06
dlmap_b0,die_area_um2,3.21331e+06
dlmap_b0,die_aspect,1.61641
dlmap_b0,excepted_endpoints,5392
dlmap_b0,exceptions,15
dlmap_b0,hold_slack_ns,0.098731
dlmap_b0,max_delays_ns,47.692
dlmap_b0,period_ns,7.692
dlmap_b0,power_mw,9.73561
dlmap_b0,setup_slack_ns,0.099196
dlmap_b0,synth_cells,46565
dlmap_b0,timed_endpoints,37089
dlmap_b0,wire_length_um,4.63612e+06
dlmap_b0,zone_lane_cycles,3360
dlmap_b0,zone_total_cycles,448
dlmap_b0_eco1,bench_handoff_cycles,8
dlmap_b0_eco1,bench_lanes,8
dlmap_b0_eco1,bench_zone_cycles,420
dlmap_b0_eco1,bench_zone_total_cycles,448
dlmap_b0_eco1,cell_area_um2,1.14556e+06
dlmap_b0_eco1,core_area_um2,3.13365e+06
dlmap_b0_eco1,die_area_um2,3.21331e+06
dlmap_b0_eco1,die_aspect,1.61641
dlmap_b0_eco1,excepted_endpoints,5558
dlmap_b0_eco1,exceptions,15
dlmap_b0_eco1,hold_slack_ns,0.056511
dlmap_b0_eco1,max_delays_ns,47.692
dlmap_b0_eco1,period_ns,7.692
dlmap_b0_eco1,power_mw,9.81581
dlmap_b0_eco1,setup_slack_ns,0.099091
dlmap_b0_eco1,synth_cells,46070
dlmap_b0_eco1,timed_endpoints,37311
dlmap_b0_eco1,wire_length_um,4.66232e+06
dlmap_b0_eco1,zone_lane_cycles,3360
dlmap_b0_eco1,zone_total_cycles,448

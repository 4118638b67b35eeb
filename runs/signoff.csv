name,figure,value
lta_quad,bench_cycles,4096
lta_quad,bench_drain_records_per_cycle,1
lta_quad,bench_lane_words_per_cycle,16
lta_quad,cell_area_um2,2412.36
lta_quad,core_area_um2,11127.5
lta_quad,die_area_um2,11597.5
lta_quad,excepted_endpoints,0
lta_quad,exceptions,2
lta_quad,hold_slack_ns,0.015729
lta_quad,period_ns,0.8889
lta_quad,power_mw,29.7661
lta_quad,setup_slack_ns,0.039698
lta_quad,synth_cells,12802
lta_quad,timed_endpoints,14336
lta_quad,wire_length_um,96250.8
lta_quad_eco1,bench_cycles,4096
lta_quad_eco1,bench_drain_records_per_cycle,1
lta_quad_eco1,bench_lane_words_per_cycle,16
lta_quad_eco1,cell_area_um2,2412.41
lta_quad_eco1,core_area_um2,11127.5
lta_quad_eco1,die_area_um2,11597.5
lta_quad_eco1,eco_cells_added_or_moved,12
lta_quad_eco1,excepted_endpoints,0
lta_quad_eco1,exceptions,2
lta_quad_eco1,hold_slack_ns,0.015729
lta_quad_eco1,period_ns,0.8889
lta_quad_eco1,power_mw,29.7649
lta_quad_eco1,setup_slack_ns,0.039698
lta_quad_eco1,synth_cells,12784
lta_quad_eco1,timed_endpoints,14336
lta_quad_eco1,wire_length_um,96256.6
lta_quad_eco2,bench_cycles,4096
lta_quad_eco2,bench_drain_records_per_cycle,1
lta_quad_eco2,bench_lane_words_per_cycle,16
lta_quad_eco2,cell_area_um2,2420.47
lta_quad_eco2,core_area_um2,11127.5
lta_quad_eco2,die_area_um2,11597.5
lta_quad_eco2,eco_cells_added_or_moved,61
lta_quad_eco2,excepted_endpoints,0
lta_quad_eco2,exceptions,2
lta_quad_eco2,hold_slack_ns,0.015816
lta_quad_eco2,period_ns,0.8889
lta_quad_eco2,power_mw,29.7738
lta_quad_eco2,setup_slack_ns,0.039681
lta_quad_eco2,synth_cells,12586
lta_quad_eco2,timed_endpoints,14352
lta_quad_eco2,wire_length_um,97090.4
lta_quad_eco3,bench_cycles,4096
lta_quad_eco3,bench_drain_records_per_cycle,1
lta_quad_eco3,bench_lane_words_per_cycle,16
lta_quad_eco3,cell_area_um2,2412.36
lta_quad_eco3,core_area_um2,11127.5
lta_quad_eco3,die_area_um2,11597.5
lta_quad_eco3,eco_cells_added_or_moved,0
lta_quad_eco3,excepted_endpoints,0
lta_quad_eco3,exceptions,2
lta_quad_eco3,hold_slack_ns,0.015729
lta_quad_eco3,period_ns,0.8889
lta_quad_eco3,power_mw,29.7664
lta_quad_eco3,setup_slack_ns,0.039078
lta_quad_eco3,synth_cells,12627
lta_quad_eco3,timed_endpoints,14352
lta_quad_eco3,wire_length_um,96811.1
lta_quad_g1250,bench_cycles,4096
lta_quad_g1250,bench_drain_records_per_cycle,1
lta_quad_g1250,bench_lane_words_per_cycle,16
lta_quad_g1250,cell_area_um2,2422.42
lta_quad_g1250,core_area_um2,11127.5
lta_quad_g1250,die_area_um2,11597.5
lta_quad_g1250,excepted_endpoints,0
lta_quad_g1250,exceptions,2
lta_quad_g1250,hold_slack_ns,0.011811
lta_quad_g1250,period_ns,0.8
lta_quad_g1250,power_mw,31.5431
lta_quad_g1250,setup_slack_ns,0.032285
lta_quad_g1250,synth_cells,12659
lta_quad_g1250,timed_endpoints,14352
lta_quad_g1250,wire_length_um,98258.1
lta_quad_lp,bench_cycles,4096
lta_quad_lp,bench_drain_records_per_cycle,1
lta_quad_lp,bench_lane_words_per_cycle,16
lta_quad_lp,cell_area_um2,2385.38
lta_quad_lp,core_area_um2,11127.5
lta_quad_lp,die_area_um2,11597.5
lta_quad_lp,excepted_endpoints,0
lta_quad_lp,exceptions,2
lta_quad_lp,hold_slack_ns,0.014523
lta_quad_lp,period_ns,0.8889
lta_quad_lp,power_mw,17.6662
lta_quad_lp,setup_slack_ns,0.060253
lta_quad_lp,synth_cells,12627
lta_quad_lp,timed_endpoints,14344
lta_quad_lp,wire_length_um,94839.3
lta_top,bench_cycles,4096
lta_top,bench_drain_records_per_cycle,1
lta_top,bench_lane_words_per_cycle,16
lta_top,cell_area_um2,6161.35
lta_top,core_area_um2,75193.5
lta_top,die_area_um2,76386.4
lta_top,excepted_endpoints,376
lta_top,exceptions,18
lta_top,hold_slack_ns,0.00963
lta_top,max_delays_ns,10.8889
lta_top,period_ns,0.8889
lta_top,power_mw,150.997
lta_top,setup_slack_ns,0.035833
lta_top,synth_cells,16878
lta_top,timed_endpoints,40064
lta_top,wire_length_um,456295
lta_top_eco1,bench_cycles,4096
lta_top_eco1,bench_drain_records_per_cycle,1
lta_top_eco1,bench_lane_words_per_cycle,16
lta_top_eco1,cell_area_um2,6161.35
lta_top_eco1,core_area_um2,75193.5
lta_top_eco1,die_area_um2,76386.4
lta_top_eco1,excepted_endpoints,376
lta_top_eco1,exceptions,18
lta_top_eco1,hold_slack_ns,0.00963
lta_top_eco1,max_delays_ns,10.8889
lta_top_eco1,period_ns,0.8889
lta_top_eco1,power_mw,150.991
lta_top_eco1,setup_slack_ns,0.035833
lta_top_eco1,synth_cells,16878
lta_top_eco1,timed_endpoints,40064
lta_top_eco1,wire_length_um,456295
lta_top_eco2,bench_cycles,4096
lta_top_eco2,bench_drain_records_per_cycle,1
lta_top_eco2,bench_lane_words_per_cycle,16
lta_top_eco2,cell_area_um2,6161.35
lta_top_eco2,core_area_um2,75193.5
lta_top_eco2,die_area_um2,76386.4
lta_top_eco2,excepted_endpoints,376
lta_top_eco2,exceptions,18
lta_top_eco2,hold_slack_ns,0.00963
lta_top_eco2,max_delays_ns,10.8889
lta_top_eco2,period_ns,0.8889
lta_top_eco2,power_mw,151.028
lta_top_eco2,setup_slack_ns,0.035833
lta_top_eco2,synth_cells,16878
lta_top_eco2,timed_endpoints,40064
lta_top_eco2,wire_length_um,456295
lta_top_eco3,bench_cycles,4096
lta_top_eco3,bench_drain_records_per_cycle,1
lta_top_eco3,bench_lane_words_per_cycle,16
lta_top_eco3,cell_area_um2,6161.35
lta_top_eco3,core_area_um2,75193.5
lta_top_eco3,die_area_um2,76386.4
lta_top_eco3,excepted_endpoints,408
lta_top_eco3,exceptions,20
lta_top_eco3,hold_slack_ns,0.00963
lta_top_eco3,max_delays_ns,10.8889
lta_top_eco3,multicycles,3
lta_top_eco3,period_ns,0.8889
lta_top_eco3,power_mw,150.999
lta_top_eco3,setup_slack_ns,0.035833
lta_top_eco3,synth_cells,16878
lta_top_eco3,timed_endpoints,40096
lta_top_eco3,wire_length_um,456295
lta_top_g1250,bench_cycles,4096
lta_top_g1250,bench_drain_records_per_cycle,1
lta_top_g1250,bench_lane_words_per_cycle,16
lta_top_g1250,cell_area_um2,6413.28
lta_top_g1250,core_area_um2,75193.5
lta_top_g1250,die_area_um2,76386.4
lta_top_g1250,excepted_endpoints,376
lta_top_g1250,exceptions,18
lta_top_g1250,hold_slack_ns,0.008326
lta_top_g1250,max_delays_ns,10.8
lta_top_g1250,period_ns,0.8
lta_top_g1250,power_mw,160.859
lta_top_g1250,setup_slack_ns,0.064929
lta_top_g1250,synth_cells,17076
lta_top_g1250,timed_endpoints,40474
lta_top_g1250,wire_length_um,497098
lta_top_kr4,bench_cycles,4096
lta_top_kr4,bench_drain_records_per_cycle,1
lta_top_kr4,bench_lane_words_per_cycle,8
lta_top_kr4,cell_area_um2,3267.67
lta_top_kr4,core_area_um2,46141.3
lta_top_kr4,die_area_um2,47123.1
lta_top_kr4,excepted_endpoints,392
lta_top_kr4,exceptions,19
lta_top_kr4,hold_slack_ns,0.005552
lta_top_kr4,max_delays_ns,11.3189
lta_top_kr4,period_ns,0.8889
lta_top_kr4,power_mw,82.6895
lta_top_kr4,setup_slack_ns,0.112497
lta_top_kr4,synth_cells,9821
lta_top_kr4,timed_endpoints,22408
lta_top_kr4,wire_length_um,221018
lta_top_lp,bench_cycles,4096
lta_top_lp,bench_drain_records_per_cycle,1
lta_top_lp,bench_lane_words_per_cycle,16
lta_top_lp,cell_area_um2,6029.73
lta_top_lp,core_area_um2,75193.5
lta_top_lp,die_area_um2,76386.4
lta_top_lp,excepted_endpoints,376
lta_top_lp,exceptions,18
lta_top_lp,hold_slack_ns,0.005167
lta_top_lp,max_delays_ns,10.8889
lta_top_lp,period_ns,0.8889
lta_top_lp,power_mw,97.6191
lta_top_lp,setup_slack_ns,0.038812
lta_top_lp,synth_cells,16873
lta_top_lp,timed_endpoints,40068
lta_top_lp,wire_length_um,460161

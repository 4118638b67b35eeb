name,figure,value
lta_quad,bench_cycles,4096
lta_quad,bench_drain_records_per_cycle,1
lta_quad,bench_lane_words_per_cycle,16
lta_quad,cell_area_um2,2385.14
lta_quad,core_area_um2,11127.5
lta_quad,die_area_um2,11597.5
lta_quad,excepted_endpoints,0
lta_quad,exceptions,2
lta_quad,hold_slack_ns,0.010082
lta_quad,period_ns,0.8889
lta_quad,power_mw,29.6842
lta_quad,setup_slack_ns,0.066176
lta_quad,synth_cells,12802
lta_quad,timed_endpoints,14288
lta_quad,wire_length_um,95143.7
lta_quad_eco1,bench_cycles,4096
lta_quad_eco1,bench_drain_records_per_cycle,1
lta_quad_eco1,bench_lane_words_per_cycle,16
lta_quad_eco1,cell_area_um2,2385.1
lta_quad_eco1,core_area_um2,11127.5
lta_quad_eco1,die_area_um2,11597.5
lta_quad_eco1,eco_cells_added_or_moved,12
lta_quad_eco1,excepted_endpoints,0
lta_quad_eco1,exceptions,2
lta_quad_eco1,hold_slack_ns,0.010082
lta_quad_eco1,period_ns,0.8889
lta_quad_eco1,power_mw,29.683
lta_quad_eco1,setup_slack_ns,0.066379
lta_quad_eco1,synth_cells,12784
lta_quad_eco1,timed_endpoints,14288
lta_quad_eco1,wire_length_um,95151
lta_quad_eco2,bench_cycles,4096
lta_quad_eco2,bench_drain_records_per_cycle,1
lta_quad_eco2,bench_lane_words_per_cycle,16
lta_quad_eco2,cell_area_um2,2393.25
lta_quad_eco2,core_area_um2,11127.5
lta_quad_eco2,die_area_um2,11597.5
lta_quad_eco2,eco_cells_added_or_moved,61
lta_quad_eco2,excepted_endpoints,0
lta_quad_eco2,exceptions,2
lta_quad_eco2,hold_slack_ns,0.010077
lta_quad_eco2,period_ns,0.8889
lta_quad_eco2,power_mw,29.6917
lta_quad_eco2,setup_slack_ns,0.040597
lta_quad_eco2,synth_cells,12586
lta_quad_eco2,timed_endpoints,14304
lta_quad_eco2,wire_length_um,95937.5
lta_top,bench_cycles,4096
lta_top,bench_drain_records_per_cycle,1
lta_top,bench_lane_words_per_cycle,16
lta_top,cell_area_um2,6184.97
lta_top,core_area_um2,75193.5
lta_top,die_area_um2,76386.4
lta_top,excepted_endpoints,356
lta_top,exceptions,18
lta_top,hold_slack_ns,0.010596
lta_top,max_delays_ns,10.8889
lta_top,period_ns,0.8889
lta_top,power_mw,150.309
lta_top,setup_slack_ns,0.005351
lta_top,synth_cells,16867
lta_top,timed_endpoints,39992
lta_top,wire_length_um,460911
lta_top_eco1,bench_cycles,4096
lta_top_eco1,bench_drain_records_per_cycle,1
lta_top_eco1,bench_lane_words_per_cycle,16
lta_top_eco1,cell_area_um2,6184.97
lta_top_eco1,core_area_um2,75193.5
lta_top_eco1,die_area_um2,76386.4
lta_top_eco1,excepted_endpoints,356
lta_top_eco1,exceptions,18
lta_top_eco1,hold_slack_ns,0.010596
lta_top_eco1,max_delays_ns,10.8889
lta_top_eco1,period_ns,0.8889
lta_top_eco1,power_mw,150.302
lta_top_eco1,setup_slack_ns,0.005351
lta_top_eco1,synth_cells,16867
lta_top_eco1,timed_endpoints,39992
lta_top_eco1,wire_length_um,460911
lta_top_eco2,bench_cycles,4096
lta_top_eco2,bench_drain_records_per_cycle,1
lta_top_eco2,bench_lane_words_per_cycle,16
lta_top_eco2,cell_area_um2,6184.97
lta_top_eco2,core_area_um2,75193.5
lta_top_eco2,die_area_um2,76386.4
lta_top_eco2,excepted_endpoints,356
lta_top_eco2,exceptions,18
lta_top_eco2,hold_slack_ns,0.010596
lta_top_eco2,max_delays_ns,10.8889
lta_top_eco2,period_ns,0.8889
lta_top_eco2,power_mw,150.339
lta_top_eco2,setup_slack_ns,0.005351
lta_top_eco2,synth_cells,16867
lta_top_eco2,timed_endpoints,39992
lta_top_eco2,wire_length_um,460911

name,figure,value
lta_quad,bench_cycles,4096
lta_quad,bench_drain_records_per_cycle,1
lta_quad,bench_lane_words_per_cycle,16
lta_quad,cell_area_um2,2351.48
lta_quad,core_area_um2,12762.5
lta_quad,die_area_um2,13265.6
lta_quad,excepted_endpoints,0
lta_quad,exceptions,2
lta_quad,hold_slack_ns,0.012136
lta_quad,period_ns,0.8889
lta_quad,power_mw,29.6915
lta_quad,setup_slack_ns,0.103904
lta_quad,synth_cells,12524
lta_quad,timed_endpoints,14288
lta_quad,wire_length_um,97897.3
lta_quad_eco1,bench_cycles,4096
lta_quad_eco1,bench_drain_records_per_cycle,1
lta_quad_eco1,bench_lane_words_per_cycle,16
lta_quad_eco1,cell_area_um2,2351.35
lta_quad_eco1,core_area_um2,12762.5
lta_quad_eco1,die_area_um2,13265.6
lta_quad_eco1,eco_cells_added_or_moved,12
lta_quad_eco1,excepted_endpoints,0
lta_quad_eco1,exceptions,2
lta_quad_eco1,hold_slack_ns,0.011485
lta_quad_eco1,period_ns,0.8889
lta_quad_eco1,power_mw,29.6903
lta_quad_eco1,setup_slack_ns,0.105401
lta_quad_eco1,synth_cells,12560
lta_quad_eco1,timed_endpoints,14288
lta_quad_eco1,wire_length_um,97902
lta_quad_eco2,bench_cycles,4096
lta_quad_eco2,bench_drain_records_per_cycle,1
lta_quad_eco2,bench_lane_words_per_cycle,16
lta_quad_eco2,cell_area_um2,2359.58
lta_quad_eco2,core_area_um2,12762.5
lta_quad_eco2,die_area_um2,13265.6
lta_quad_eco2,eco_cells_added_or_moved,61
lta_quad_eco2,excepted_endpoints,0
lta_quad_eco2,exceptions,2
lta_quad_eco2,hold_slack_ns,0.011986
lta_quad_eco2,period_ns,0.8889
lta_quad_eco2,power_mw,29.6989
lta_quad_eco2,setup_slack_ns,0.103625
lta_quad_eco2,synth_cells,12714
lta_quad_eco2,timed_endpoints,14304
lta_quad_eco2,wire_length_um,98680.4
lta_top,bench_cycles,4096
lta_top,bench_drain_records_per_cycle,1
lta_top,bench_lane_words_per_cycle,16
lta_top,cell_area_um2,6314.34
lta_top,core_area_um2,81788.3
lta_top,die_area_um2,83034.2
lta_top,excepted_endpoints,356
lta_top,exceptions,18
lta_top,hold_slack_ns,0.009725
lta_top,max_delays_ns,10.8889
lta_top,period_ns,0.8889
lta_top,power_mw,151.033
lta_top,setup_slack_ns,0.024681
lta_top,synth_cells,17391
lta_top,timed_endpoints,40472
lta_top,wire_length_um,492019
lta_top_eco1,bench_cycles,4096
lta_top_eco1,bench_drain_records_per_cycle,1
lta_top_eco1,bench_lane_words_per_cycle,16
lta_top_eco1,cell_area_um2,6314.34
lta_top_eco1,core_area_um2,81788.3
lta_top_eco1,die_area_um2,83034.2
lta_top_eco1,excepted_endpoints,356
lta_top_eco1,exceptions,18
lta_top_eco1,hold_slack_ns,0.009725
lta_top_eco1,max_delays_ns,10.8889
lta_top_eco1,period_ns,0.8889
lta_top_eco1,power_mw,151.027
lta_top_eco1,setup_slack_ns,0.024681
lta_top_eco1,synth_cells,17391
lta_top_eco1,timed_endpoints,40472
lta_top_eco1,wire_length_um,492019
lta_top_eco2,bench_cycles,4096
lta_top_eco2,bench_drain_records_per_cycle,1
lta_top_eco2,bench_lane_words_per_cycle,16
lta_top_eco2,cell_area_um2,6314.34
lta_top_eco2,core_area_um2,81788.3
lta_top_eco2,die_area_um2,83034.2
lta_top_eco2,excepted_endpoints,356
lta_top_eco2,exceptions,18
lta_top_eco2,hold_slack_ns,0.009725
lta_top_eco2,max_delays_ns,10.8889
lta_top_eco2,period_ns,0.8889
lta_top_eco2,power_mw,151.063
lta_top_eco2,setup_slack_ns,0.025701
lta_top_eco2,synth_cells,17391
lta_top_eco2,timed_endpoints,40472
lta_top_eco2,wire_length_um,492019

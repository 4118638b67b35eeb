name,figure,value
lta_quad,bench_cycles,4096
lta_quad,bench_drain_records_per_cycle,1
lta_quad,bench_lane_words_per_cycle,16
lta_quad,cell_area_um2,2366.35
lta_quad,core_area_um2,12762.5
lta_quad,die_area_um2,13265.6
lta_quad,excepted_endpoints,0
lta_quad,exceptions,2
lta_quad,hold_slack_ns,0.008232
lta_quad,period_ns,0.8889
lta_quad,power_mw,29.7144
lta_quad,setup_slack_ns,0.069887
lta_quad,synth_cells,12524
lta_quad,timed_endpoints,14288
lta_quad,wire_length_um,97902.4

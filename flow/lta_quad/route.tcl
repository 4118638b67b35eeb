# lta_quad routing

source flow/$::env(BLOCK)/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints func

# Route globally, with a quarter of each layer kept for the detailed router
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
puts [format "report: global route, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair on the global routes and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_route_congestion_repaired.rpt
estimate_parasitics -global_routing
puts [format "report: repaired on global routes, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Route in detail
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1

# Repair again on extracted wires, where the clock tree's real skew shows
source tools/hooks/route.tcl

# Repair hold at both corners on extracted wires, and route what changed
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "report: routed, setup WNS %.1f ps, hold WNS %.1f ps at slow and %.1f ps at fast" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "report: hold repaired, setup WNS %.1f ps, hold WNS %.1f ps at slow and %.1f ps at fast" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
check_placement
save_stage 5_route

# lta_quad clock tree

source flow/$::env(BLOCK)/setup.tcl
read_db $build/3_place.odb
read_constraints func
estimate_parasitics -placement

# Take the SRAM clock pins off the net until the tree stands
source flow/common/clock.tcl
set ram_clocks [detach_sram_clocks clk_core]

# Build the tree from the south-west pin, with the clock wires priced as on M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 20 -max_skew $clock_skew

# Hang the SRAMs on the tree
attach_sram_clocks clk_core $ram_clocks

# Read the constraints again behind the tree, so that port budgets count from the
# mean clock arrival
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $build/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 > $build/4_cts_hold.rpt
puts [format "report: clock tree, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_design_area
save_stage 4_cts

# lta_top clock tree

source flow/$::env(BLOCK)/setup.tcl
read_db $build/3_place.odb
read_constraints func
estimate_parasitics -placement

# Take the SRAM clock pins off the net until the tree stands
source flow/common/clock.tcl
set ram_clocks [detach_sram_clocks clk_core]

# Give the capture FIFO head's clock gate the SLVT flavour before the tree is built. Its
# enable comes from evt_ready, whose budget leaves the gate little time, and the SLVT
# gate needs about 20 ps less setup on its enable at the slow corner. The registered-ready
# FIFO of the faster grade has no such gate.
set head_gate [[ord::get_db_block] findInst u_fifo.u_head_gate.u_cell]
if {$head_gate ne "NULL"} {
    $head_gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
}

# Build the trees of both clocks, with the clock wires priced as on M5. BUFx4 stays out
# of the tree: its stages of 60 ps or more made the merge queues' gated branches the
# latest sinks, 7 ps past the insertion limit.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_size 16 -sink_clustering_max_diameter 12 -max_skew $clock_skew -max_slew $clock_slew

# Hang the SRAMs on the tree, and bring late gated branches forward
attach_sram_clocks clk_core $ram_clocks
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
advance_late_gates clk_core $gate_lateness

# Read the constraints again behind the tree, so that port budgets count from the
# mean clock arrival
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup only: the top's clock wires are long, and their estimate before routing
# is too far off for hold, which is repaired on the global routes
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $build/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 > $build/4_cts_hold.rpt
puts [format "report: clock tree, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_design_area
save_stage 4_cts

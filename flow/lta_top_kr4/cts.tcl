# lta_top_kr4 clock tree

source flow/$::env(BLOCK)/setup.tcl
read_db $build/3_place.odb
read_constraints func
estimate_parasitics -placement

# Take the SRAM clock pins and the partitions' clock pins off the net until the tree
# stands. The partitions hang on branches of their own from the trunk.
source flow/common/clock.tcl
source flow/common/trunk.tcl
set ram_clocks [detach_sram_clocks clk_core]
set block_db [ord::get_db_block]
set quad_clocks {}
foreach quad {u_quad0 u_quad1} {
    set term [[$block_db findInst $quad] findITerm clk_core]
    $term disconnect
    lappend quad_clocks $term
}

# Take the lane stages' flops in the west channel off the net too. They hang on a branch
# of their own up the west channel, so that the spine's tree spans the spine alone.
set clock_net [[$block_db findBTerm clk_core] getNet]
set west_clocks {}
foreach term [$clock_net getITerms] {
    lassign [trunk_pin_location $term] x y
    if {$x < $channel} {
        $term disconnect
        lappend west_clocks $term
    }
}
puts "report: [llength $west_clocks] flops of the west channel on a branch of their own"

# Root the spine's tree at the spine's middle and the west channel's tree at that channel's
# middle, each on a buffer of its own, so that each tree spans its own strip
set quad_master [[ord::get_db] findMaster lta_quad]
set quad_width [ord::dbu_to_microns [$quad_master getWidth]]
set die_height [ord::dbu_to_microns [[$block_db getDieArea] yMax]]
set west_lane [expr {$core_margin + ($channel - $core_margin) / 2}]
set south_lane $west_lane
set quad_east [expr {[ord::dbu_to_microns [lindex [[$block_db findInst u_quad0] getLocation] 0]] + $quad_width}]
set middle_lane [expr {$quad_east + $channel / 2}]
set middle [expr {$die_height / 2}]
set spine_middle [expr {$quad_east + $channel + $spine / 2}]
set spine_loads [lsearch -all -inline -not -exact [lmap term [$clock_net getITerms] { expr {[$term isInputSignal] ? $term : ""} }] ""]
set spine_root [trunk_make_buffer clock_spine $trunk_buffer $spine_middle $middle]
set west_root [trunk_make_buffer clock_west $trunk_buffer $west_lane $middle]
foreach root [list $spine_root $west_root] loads [list $spine_loads $west_clocks] {
    foreach term $loads {
        $term disconnect
        $term connect [[$root findITerm Y] getNet]
    }
    [$root findITerm A] connect $clock_net
    $root setDoNotTouch 1
}
global_connect

# Give the capture FIFO head's clock gate the SLVT flavour before the tree is built. Its
# enable comes from evt_ready, whose budget leaves the gate little time, and the SLVT
# gate needs about 20 ps less setup on its enable at the slow corner. The registered-ready
# FIFO of the faster grade has no such gate.
set head_gate [[ord::get_db_block] findInst u_fifo.u_head_gate.u_cell]
if {$head_gate ne "NULL"} {
    $head_gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
}

# Build the trees of both clocks below the trunk, with the clock wires priced as on M5. BUFx4 stays out
# of the tree: its stages of 60 ps or more made the merge queues' gated branches the
# latest sinks, 7 ps past the insertion limit.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_size 16 -sink_clustering_max_diameter 12 -max_skew $clock_skew -max_slew $clock_slew

# Hang the SRAMs on the spine's tree
attach_sram_clocks clk_core $ram_clocks

# Replace the tree builder's buffers between the clock pin and the two roots with the
# trunk: from the clock pin at the south-west corner along the south channel and up the
# middle channel to the spine's root. The partitions' branches and the west channel's
# branch leave the trunk's first buffer, those of u_quad1 and of the west channel
# running up the west channel.
foreach root [list $spine_root $west_root] {
    $root setDoNotTouch 0
    trunk_strip [$root findITerm A] $clock_net
}
set trunk_first [trunk_chain clock_trunk $clock_net [list [$spine_root findITerm A]] \
    [list [list $west_lane $south_lane] [list $middle_lane $south_lane] [list $middle_lane $middle] [list [expr {$spine_middle - 3}] $middle]] $trunk_spacing]
set trunk_root [[$trunk_first findITerm Y] getNet]
set quad0_pin [trunk_pin_location [lindex $quad_clocks 0]]
set quad1_pin [trunk_pin_location [lindex $quad_clocks 1]]
trunk_branch quad0 $trunk_root [lindex $quad_clocks 0] [list [list [lindex $quad0_pin 0] $south_lane]] $trunk_spacing
trunk_branch quad1 $trunk_root [lindex $quad_clocks 1] [list [list $west_lane $south_lane] [list $west_lane [expr {[lindex $quad1_pin 1] - 1.5}]]] $trunk_spacing
set west_first [trunk_chain clock_west_branch $trunk_root [list [$west_root findITerm A]] [list [list $west_lane $south_lane] [list $west_lane [expr {$middle - 3}]]] $trunk_spacing]
global_connect
detailed_placement

# Delay each partition's branch until its pin leads the mean arrival of the top's own flops
# by the partition's insertion delay, read from its slow view, so that the flops on both
# sides of every partition port see the same edge
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set quad_insertion [trunk_view_insertion [macro_view lta_quad lib slow]]
foreach term $quad_clocks {
    trunk_align $term $quad_insertion $trunk_tolerance
}
set west_pins [lmap term $west_clocks { expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"} }]
trunk_align [$west_root findITerm A] 0.0 $trunk_tolerance $west_pins
detailed_placement

# Bring late gated branches forward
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

# Keep repair from moving, sizing or cloning the trunk's and branches' buffers
foreach inst [$block_db getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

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

# lta_quad settings

set block lta_quad
set macro_masters {fakeram_256x64}

# Outline: 1.5 times as tall as wide, rows on a whole number of rail pairs
set die_width 88.02
set core_margin 1.08
set site_width 0.054
set rail_pitch 0.54

# History SRAM plan (specification, Partition floorplan): a west band of 43.74 um free of
# macros for the lane logic, and 4.32 um free before each pin edge for the pins' escape
set macro_keepout 43.74
set macro_aisle 4.32
set macro_halo 1.08

# Placement density and repair margins
set place_density 0.55
set setup_margin 10
set hold_margin 15
set routed_hold_margin 8

# Repair setup at placement to a tenth of the period and a little more. The lock
# path must keep that room for the late lock-rule change, and the placement's own
# repair otherwise stops at the small margin above (52.5 ps on the lock path).
set place_setup_margin 95

# Clock skew within the partition
set clock_skew 40

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Scan: four chains on the core clock, on scan ports 0 to 3
set scan_chains {clk_core 4}
set scan_first_port 0
set scan_skip {}

# Spare sets (specification, Spare cells): one among each lane's lock, field decoder and
# pair-checker direction, and four along the register slice from south to north
set spare_sets {
    lane0 {g_lane[0].u_lane.u_lock.* g_lane[0].u_lane.u_decoder.* g_pair[0].u_pair.g_direction[0].*} 1
    lane1 {g_lane[1].u_lane.u_lock.* g_lane[1].u_lane.u_decoder.* g_pair[0].u_pair.g_direction[1].*} 1
    lane2 {g_lane[2].u_lane.u_lock.* g_lane[2].u_lane.u_decoder.* g_pair[2].u_pair.g_direction[0].*} 1
    lane3 {g_lane[3].u_lane.u_lock.* g_lane[3].u_lane.u_decoder.* g_pair[2].u_pair.g_direction[1].*} 1
    slice {u_reg_slice.*} 4
}

source flow/common/setup.tcl

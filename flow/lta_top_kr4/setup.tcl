# lta_top_kr4 settings

set block lta_top_kr4
set macro_masters {fakeram_256x128 lta_quad}

# Outline: one column of two partitions, channels round them, and the spine on their
# east against the die's east edge
set channel 11.88
set spine 46.0
set core_margin 1.08
set site_width 0.054
set rail_pitch 0.54

# Capture SRAMs: upright against the east edge of the spine, pins toward its logic
set macro_halo 1.08

# Placement density and repair margins, and the region of each lane's queue beside its
# event pins
set place_density 0.5
set lane_region_width 22.0
set lane_region_height 22.0
set setup_margin 10
set routed_hold_margin 8

# Clock skew across the hierarchy, and the slew at the slow corner that keeps clock pins
# under 60 ps at the typical one
set clock_skew 70
set clock_slew 25

# Trunk buffers' spacing, and how far a partition's pin may lie from its aim, the mean
# arrival of the top's flops less the partition's insertion delay
set trunk_spacing 45.0
set trunk_tolerance 10.0

# Gated branches later than the mean by more than this are hung one buffer higher, to
# keep port registers within 5% of the period of the mean
set gate_lateness 25

# Port registers later than the mean on extracted wires by more than this are hung one buffer
# higher, or their clock gate is, to keep them well within 5% of the period of the mean
set port_lateness 20

# Setup margin of the last repair on extracted wires, for the hand-off SDC's output
# paths, which can't carry the router's clock credit
set handoff_margin 40

# Routing layers: M7 runs over the partitions, M8 and M9 carry power
set signal_layers M2-M7
set clock_layers M4-M7

# Scan: three chains on the core clock and one on the register-port clock, on scan
# ports 8 to 11; synchronizers' first stages stay out of the chains
set scan_chains {clk_core 3 clk_reg 1}
set scan_first_port 8
set scan_skip {*.meta$*}

# Spare sets (specification, Spare cells): three along the register decode and five
# along the event merge and its queues, from south to north, each on the emptiest spot
# of the spine within 15 um of its band's centre
set spare_sets {
    decode {u_decode.read_data_q* u_decode.state* u_decode.ready* u_decode.write_q* u_decode.event_enable_q* u_decode.overflow_clear_q* u_decode.time_high_q* u_decode.address_q*} 3
    merge {u_merge.*} 5
}
set spare_bin 2.16
set spare_radius 15.0

source flow/common/setup.tcl

# lta_top settings

set block lta_top
set macro_masters {fakeram_256x128 lta_quad}

# Outline: two columns of partitions beside a central spine, channels round them. The
# spine takes 6 um of the width that the die-area goal leaves in hand: at 50 um the merge
# queues crowded the middle channel's mouth, and one queue's gated branch, routed round a
# partition's corner, came out 15 ps past the insertion limit.
set channel 11.88
set spine 56.0
set core_margin 1.08
set site_width 0.054
set rail_pitch 0.54

# Capture SRAMs: upright against the west side of the spine, pins toward its logic
set macro_halo 1.08

# Placement density and repair margins, the length of the east middle channel's mouth
# from the spine, and the reach and density of the cap where the east channel joins it
set place_density 0.5
set mouth_reach 22
set east_reach_south 13
set east_reach_north 12
set east_density 40
set setup_margin 10
set routed_hold_margin 8

# Clock skew across the hierarchy, and the slew at the slow corner that keeps clock pins
# under 60 ps at the typical one
set clock_skew 70
set clock_slew 25

# Gated branches later than the mean by more than this are hung one buffer higher, to
# keep port registers within 5% of the period of the mean
set gate_lateness 25

# Port registers later than the mean on extracted wires by more than this are hung one buffer
# higher, or their clock gate is, to keep them well within 5% of the period of the mean
set port_lateness 20

# Setup margin of the last repair on extracted wires, for the hand-off SDC's output
# paths, which can't carry the router's clock credit (up to 35 ps)
set handoff_margin 40

# Routing layers: M7 runs over the partitions, M8 and M9 carry power
set signal_layers M2-M7
set clock_layers M4-M7

# Scan: three chains on the core clock and one on the register-port clock, on scan
# ports 16 to 19; synchronizers' first stages stay out of the chains
set scan_chains {clk_core 3 clk_reg 1}
set scan_first_port 16
set scan_skip {*.meta$*}

# Spare sets (specification, Spare cells): three along the register decode and five
# along the event merge and its queues, from south to north, each on the emptiest spot
# of the spine's middle within 15 um of its band's centre
set spare_sets {
    decode {u_decode.read_data_q* u_decode.state* u_decode.ready* u_decode.write_q* u_decode.event_enable_q* u_decode.overflow_clear_q* u_decode.time_high_q* u_decode.address_q*} 3
    merge {u_merge.*} 5
}
set spare_bin 2.16
set spare_radius 15.0

source flow/common/setup.tcl

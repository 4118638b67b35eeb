# lta_top settings, 1.25 GHz grade

# Read the partition's views from the grade's own build folder
set macro_folders {lta_quad lta_quad_g1250}

source flow/lta_top/setup.tcl

# Cap the density over the whole east middle channel, not its mouth alone. Timed at
# 800 ps, placement filled the channel with merge-queue entries and the FIFO's output
# stage, and the router left 19,091 violations there (run P2).
set mouth_reach 88.02

# Cap the east channel at 20% for 60 um south and north of the middle channel. Timed at
# 800 ps, the merge's registers of the east column's event ports went there, near the
# partitions' pins, and took the data bits of their lanes' queue entries with them. Each
# entry's gated flops then lay half in the spine and half in this strip, 100 um apart,
# and the stage between the halves brought one entry to 693.8 ps against the 595 ps
# insertion limit (run P4).
set east_reach_south 60
set east_reach_north 60
set east_density 20

# Keep 60 ps in the last repair on extracted wires. The hand-off SDC takes up to 49.4 ps
# from the grade's output paths (run P4), and with 40 ps the flat check read -4.1 ps at
# evt_data[15], from the output stage's read pointer (run P8).
set handoff_margin 60

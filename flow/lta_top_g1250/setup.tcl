# lta_top settings, 1.25 GHz grade

# Read the partition's views from the grade's own build folder
set macro_folders {lta_quad lta_quad_g1250}

source flow/lta_top/setup.tcl

# Cap the density over the whole east middle channel, not its mouth alone. Timed at
# 800 ps, placement filled the channel with merge-queue entries and the FIFO's output
# stage, and the router left 19,091 violations there (run P2).
set mouth_reach 88.02

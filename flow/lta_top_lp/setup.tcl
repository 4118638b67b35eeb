# lta_top settings, power-recovered build

# Read the partition's views from the build's own folder
set macro_folders {lta_quad lta_quad_lp}

# Place the merge-queue entries and their clock gates as in the 1.125 GHz top. Pulling an
# entry's registers to their median stacked the entries in the spine and the east middle
# channel, where global routing failed, and moving each gate to its registers lengthened
# the gates' enables and the reset from the spine by up to 88 ps (runs L2 to L7).
source flow/lta_top/setup.tcl

# Cap the east middle channel at 30% over its whole length, and the east channel at 20% for
# 60 um south and north of it, as the 1.25 GHz top does. With the lane word gates the
# placement put 30 of the 79 registers of lane 9's first queue entry in the east channel
# beside the partition's event pins and 49 in the spine, and that entry's clock reached
# 678.9 ps against the 595 ps insertion limit (run L10).
set mouth_reach 88.02
set east_reach_south 60
set east_reach_north 60
set east_density 20


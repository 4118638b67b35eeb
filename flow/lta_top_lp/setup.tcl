# lta_top settings, power-recovered build

# Read the partition's views from the build's own folder
set macro_folders {lta_quad lta_quad_lp}

# Place the merge-queue entries and their clock gates as in the 1.125 GHz top. Pulling an
# entry's registers to their median stacked the entries in the spine and the east middle
# channel, where global routing failed, and moving each gate to its registers lengthened
# the gates' enables and the reset from the spine by up to 88 ps (runs L2 to L7).
source flow/lta_top/setup.tcl

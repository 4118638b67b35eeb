# lta_top settings, power-recovered build

# Read the partition's views from the build's own folder
set macro_folders {lta_quad lta_quad_lp}

source flow/lta_top/setup.tcl

# Place each merge-queue entry's registers round their clock gate. Timing-driven placement
# otherwise spreads an entry from the partition's event pins to the spine (147 um across
# in the 1.125 GHz top), which lengthens its gated branch and makes the top's insertion
# depend on where placement happens to put the entry.
set gate_groups {u_merge.g_queue*.u_queue.g_entry*.u_gate.u_cell}
set group_radius 10

# lta_top settings, power-recovered build

# Read the partition's views from the build's own folder
set macro_folders {lta_quad lta_quad_lp}

source flow/lta_top/setup.tcl

# Put each merge-queue entry's clock gate at the median of its registers. Placement puts
# the gate near its enable logic, in the 1.125 GHz top up to 92 um from its registers'
# median, so the gated branch reaches across the entry from one side.
set gate_groups {u_merge.g_queue*.u_queue.g_entry*.u_gate.u_cell}

# lta_quad, C stepping: the routed base changed by the lock-acquired ECO, by metal only
include = "signoff/lta_quad.limits.toml"
design = "designs/lta_quad_eco3.json"

[vars]
base = "build/lta_quad"

[files]
synth = "build/eco3/lta_quad/1_synth.v"
def = "build/lta_quad_eco3/6_final.def"
gds = "build/lta_quad_eco3/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# The bench is the top's, so the capture SRAMs need their model too
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/lta_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lta_quad.shift.sdc"]

# Port budgets of constraints/lta_quad.*.sdc, derived from the top's paths between its
# staging registers and the partition's port registers. The scan ports shift at 100 MHz.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "constant_output"
names = ["evt_data[30]", "evt_data[31]", "evt_data[62]", "evt_data[63]", "evt_data[94]", "evt_data[95]", "evt_data[126]", "evt_data[127]"]
reason = "bits 31:30 of each lane's event record are 0 by the specification"

[[allow]]
what = "unread_input"
names = ["rs_wdata[28]", "rs_wdata[29]", "rs_wdata[30]", "rs_wdata[31]"]
reason = "bits 31:28 of every partition register are read-only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The change rewires spare cells of the routed base and keeps every base layer (the
# same cells in the same places, fill too), its outline, pins, ports and clock tree, and
# M5, M6 and the vias V4 and V5 that reach them. The spare flops keep their clock leaves.
[frozen]
start = "$base/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "base_layers"]
layers = ["M5", "M6", "V4", "V5"]
reason = "the lock-acquired change is a metal-only revision on M1 to M4 and the vias V1 to V3"

# A metal-only change adds and moves no cell
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 0

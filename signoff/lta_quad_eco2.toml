# lta_quad, B stepping: the routed base changed by the premature request ECO
include = "signoff/lta_quad.limits.toml"
design = "designs/lta_quad_eco2.json"

[vars]
base = "build/lta_quad"

[files]
synth = "build/eco2/lta_quad/1_synth.v"
def = "build/lta_quad_eco2/6_final.def"
gds = "build/lta_quad_eco2/6_final.gds"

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
names = ["rs_wdata[24]", "rs_wdata[25]", "rs_wdata[26]", "rs_wdata[27]", "rs_wdata[28]", "rs_wdata[29]", "rs_wdata[30]", "rs_wdata[31]"]
reason = "bits 31:24 of every partition register are read-only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The change starts from the routed base and keeps its outline, pins, ports, clock tree
# and placement. The four premature flags are new sinks on existing leaves of the tree.
[frozen]
start = "$base/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = ["u_reg_slice.premature_sticky*"]
reason = "the premature request ECO adds one sticky flop a lane on the nearest free-running clock leaf, with no new clock buffer"

# At most 400 cells may be added or moved by a late change
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

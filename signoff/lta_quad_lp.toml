# lta_quad, power-recovered build of the 1.125 GHz grade, signed off alone before its top
include = "signoff/lta_quad_lp.limits.toml"
design = "designs/lta_quad_lp.json"

[files]
synth = "build/lta_quad_lp/1_synth.v"
def = "build/lta_quad_lp/6_final.def"
gds = "build/lta_quad_lp/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# The bench is the top's, so the capture SRAMs need their model too
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/lta_quad_lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lta_quad_lp.shift.sdc"]

# Port budgets of constraints/lta_quad_lp.*.sdc, derived from the top's paths between its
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

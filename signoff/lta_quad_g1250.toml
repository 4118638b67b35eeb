# lta_quad at the 1.25 GHz grade, signed off alone before the grade's top
include = "signoff/lta_quad_g1250.limits.toml"
design = "designs/lta_quad_g1250.json"

[files]
synth = "build/lta_quad_g1250/1_synth.v"
def = "build/lta_quad_g1250/6_final.def"
gds = "build/lta_quad_g1250/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# The bench is the top's, so the capture SRAMs need their model too
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/lta_quad_g1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lta_quad_g1250.shift.sdc"]

# Port budgets of constraints/lta_quad_g1250.*.sdc, derived from the top's paths between
# its staging registers and the partition's port registers at 800 ps. The scan ports shift
# at 100 MHz.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The top takes 520 ps on every input but the slice request
[[timing.port]]
name = "lane_*"
input_ns = [0.0, 0.520]

[[timing.port]]
name = "ts_value*"
input_ns = [0.0, 0.520]

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.520]

[[timing.port]]
name = "rs_we"
input_ns = [0.0, 0.520]

[[timing.port]]
name = "rs_addr*"
input_ns = [0.0, 0.520]

[[timing.port]]
name = "rs_wdata*"
input_ns = [0.0, 0.520]

[[allow]]
what = "constant_output"
names = ["evt_data[30]", "evt_data[31]", "evt_data[62]", "evt_data[63]", "evt_data[94]", "evt_data[95]", "evt_data[126]", "evt_data[127]"]
reason = "bits 31:30 of each lane's event record are 0 by the specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

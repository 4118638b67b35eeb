# lta_top, lock rule revision: the unchanged top with the partition of the lock rule ECO
include = "signoff/lta_top.limits.toml"
design = "designs/lta_top_eco1.json"
patience = 2

# The top's synthesis and layout are the base's, unchanged, so the revision needs no
# frozen table here. Its GDS is merged again with the revised partition's.
[files]
synth = "build/lta_top/1_synth.v"
def = "build/lta_top/6_final.def"
gds = "build/lta_top_eco1/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lta_quad"
lef = "build/lta_quad_eco1/views/lta_quad.lef"
gds = "build/lta_quad_eco1/6_final.gds"
lib = { slow = "build/lta_quad_eco1/views/lta_quad_slow.lib", typical = "build/lta_quad_eco1/views/lta_quad_typical.lib", fast = "build/lta_quad_eco1/views/lta_quad_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lta_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lta_top.shift.sdc"]

# Scan ports are held in func mode and shift at 100 MHz; the functional ports keep
# their budgets in shift mode, since the shift clock is slower.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
modes = ["func"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["shift"]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "constant_output"
names = ["evt_data[30]", "evt_data[31]", "evt_data[37]", "evt_data[38]", "evt_data[39]", "evt_data[40]", "evt_data[41]", "evt_data[42]", "evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]", "evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]", "evt_data[55]", "evt_data[56]", "evt_data[57]", "evt_data[58]", "evt_data[59]", "evt_data[60]", "evt_data[61]", "evt_data[62]", "evt_data[63]", "evt_data[112]", "evt_data[113]", "evt_data[114]", "evt_data[115]", "evt_data[116]", "evt_data[117]", "evt_data[118]", "evt_data[119]", "evt_data[120]", "evt_data[121]", "evt_data[122]", "evt_data[123]", "evt_data[124]", "evt_data[125]", "evt_data[126]", "evt_data[127]"]
reason = "bits 31:30, 63:37 and 127:112 of the event record are 0 by the specification"

# Reset pins: asserted asynchronously, released through the synchronizers of each domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.meta_n", "u_core_reset.sync_n"]
reason = "the core reset pin clears the core synchronizer, which releases it on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.meta_n", "u_reg_reset.sync_n"]
reason = "the register-port reset pin clears the register synchronizer, which releases it on clk_reg"

# Register-port handshake: request into clk_core, acknowledge flag back into clk_reg
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_q", "u_crossing.served_flag"]
reason = "four-phase handshake: each level is held until the other side answers"

# Each domain learns the other's reset through a synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.out_n", "u_reg_reset.out_n"]
reason = "a synchronized reset of one domain, seen as a level in the other"

# Request fields and read data are held while the synchronized handshake level selects them
[[crossing]]
scheme = "qualified"
from = ["u_crossing.write_q", "u_crossing.address_q", "u_crossing.write_data_q"]
reason = "the requester holds the fields while reg_req is high, and the core captures them once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.read_data_q"]
reason = "the read data is held from before the acknowledge flag is set until the request falls, and clk_reg takes it once the synchronized flag is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Bump sites on M9, 50 um apart for each rail
[power]
sources.VDD = [["M9", 8.680, 25.0], ["M9", 8.680, 75.0], ["M9", 8.680, 125.0], ["M9", 8.680, 175.0], ["M9", 8.680, 225.0], ["M9", 8.680, 275.0], ["M9", 58.680, 25.0], ["M9", 58.680, 75.0], ["M9", 58.680, 125.0], ["M9", 58.680, 175.0], ["M9", 58.680, 225.0], ["M9", 58.680, 275.0], ["M9", 108.680, 25.0], ["M9", 108.680, 75.0], ["M9", 108.680, 125.0], ["M9", 108.680, 175.0], ["M9", 108.680, 225.0], ["M9", 108.680, 275.0], ["M9", 158.680, 25.0], ["M9", 158.680, 75.0], ["M9", 158.680, 125.0], ["M9", 158.680, 175.0], ["M9", 158.680, 225.0], ["M9", 158.680, 275.0], ["M9", 208.680, 25.0], ["M9", 208.680, 75.0], ["M9", 208.680, 125.0], ["M9", 208.680, 175.0], ["M9", 208.680, 225.0], ["M9", 208.680, 275.0], ["M9", 258.680, 25.0], ["M9", 258.680, 75.0], ["M9", 258.680, 125.0], ["M9", 258.680, 175.0], ["M9", 258.680, 225.0], ["M9", 258.680, 275.0]]
sources.VSS = [["M9", 6.080, 50.0], ["M9", 6.080, 100.0], ["M9", 6.080, 150.0], ["M9", 6.080, 200.0], ["M9", 6.080, 250.0], ["M9", 6.080, 300.0], ["M9", 56.080, 50.0], ["M9", 56.080, 100.0], ["M9", 56.080, 150.0], ["M9", 56.080, 200.0], ["M9", 56.080, 250.0], ["M9", 56.080, 300.0], ["M9", 106.080, 50.0], ["M9", 106.080, 100.0], ["M9", 106.080, 150.0], ["M9", 106.080, 200.0], ["M9", 106.080, 250.0], ["M9", 106.080, 300.0], ["M9", 156.080, 50.0], ["M9", 156.080, 100.0], ["M9", 156.080, 150.0], ["M9", 156.080, 200.0], ["M9", 156.080, 250.0], ["M9", 156.080, 300.0], ["M9", 206.080, 50.0], ["M9", 206.080, 100.0], ["M9", 206.080, 150.0], ["M9", 206.080, 200.0], ["M9", 206.080, 250.0], ["M9", 206.080, 300.0], ["M9", 256.080, 50.0], ["M9", 256.080, 100.0], ["M9", 256.080, 150.0], ["M9", 256.080, 200.0], ["M9", 256.080, 250.0], ["M9", 256.080, 300.0]]

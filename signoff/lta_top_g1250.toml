# lta_top at the 1.25 GHz grade, with the four partitions of that grade as hardened blocks
include = "signoff/lta_top_g1250.limits.toml"
design = "designs/lta_top_g1250.json"
patience = 2

[files]
synth = "build/lta_top_g1250/1_synth.v"
def = "build/lta_top_g1250/6_final.def"
gds = "build/lta_top_g1250/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lta_quad"
lef = "build/lta_quad_g1250/views/lta_quad.lef"
gds = "build/lta_quad_g1250/6_final.gds"
lib = { slow = "build/lta_quad_g1250/views/lta_quad_slow.lib", typical = "build/lta_quad_g1250/views/lta_quad_typical.lib", fast = "build/lta_quad_g1250/views/lta_quad_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lta_top_g1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lta_top_g1250.shift.sdc"]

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
input_ns = [0.0, 0.360]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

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
from = ["rst_core_n"]
to = ["u_crossing.u_core_reset_flag.meta_n", "u_crossing.u_core_reset_flag.sync_n"]
reason = "the core reset pin clears the register side's flag synchronizer, which holds off reg_ack from the pin's fall and releases on clk_reg"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.meta_n", "u_reg_reset.sync_n"]
reason = "the register-port reset pin clears the register synchronizer, which releases it on clk_reg"

# Register-port handshake: request into clk_core, acknowledge flag back into clk_reg
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_q", "u_crossing.served_flag", "u_crossing.busy_q"]
reason = "four-phase handshake: each level is held until the other side answers, and the busy flag is read only after a withdrawn request has had time to clear it"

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

# Feed points of the bump plan, written by scripts/bump_sources.py
[power]
sources.VDD = [["M9", 28.5, 5.0], ["M9", 28.5, 7.0], ["M9", 28.5, 9.0], ["M9", 28.5, 11.0], ["M9", 28.5, 13.0], ["M9", 28.5, 15.0], ["M9", 28.5, 17.0], ["M9", 28.5, 19.0], ["M9", 28.5, 55.0], ["M9", 28.5, 57.0], ["M9", 28.5, 59.0], ["M9", 28.5, 61.0], ["M9", 28.5, 63.0], ["M9", 28.5, 65.0], ["M9", 28.5, 67.0], ["M9", 28.5, 69.0], ["M9", 28.5, 105.0], ["M9", 28.5, 107.0], ["M9", 28.5, 109.0], ["M9", 28.5, 111.0], ["M9", 28.5, 113.0], ["M9", 28.5, 115.0], ["M9", 28.5, 117.0], ["M9", 28.5, 119.0], ["M9", 28.5, 155.0], ["M9", 28.5, 157.0], ["M9", 28.5, 159.0], ["M9", 28.5, 161.0], ["M9", 28.5, 163.0], ["M9", 28.5, 165.0], ["M9", 28.5, 167.0], ["M9", 28.5, 169.0], ["M9", 28.5, 205.0], ["M9", 28.5, 207.0], ["M9", 28.5, 209.0], ["M9", 28.5, 211.0], ["M9", 28.5, 213.0], ["M9", 28.5, 215.0], ["M9", 28.5, 217.0], ["M9", 28.5, 219.0], ["M9", 28.5, 255.0], ["M9", 28.5, 257.0], ["M9", 28.5, 259.0], ["M9", 28.5, 261.0], ["M9", 28.5, 263.0], ["M9", 28.5, 265.0], ["M9", 28.5, 267.0], ["M9", 28.5, 269.0], ["M9", 78.5, 5.0], ["M9", 78.5, 7.0], ["M9", 78.5, 9.0], ["M9", 78.5, 11.0], ["M9", 78.5, 13.0], ["M9", 78.5, 15.0], ["M9", 78.5, 17.0], ["M9", 78.5, 19.0], ["M9", 78.5, 55.0], ["M9", 78.5, 57.0], ["M9", 78.5, 59.0], ["M9", 78.5, 61.0], ["M9", 78.5, 63.0], ["M9", 78.5, 65.0], ["M9", 78.5, 67.0], ["M9", 78.5, 69.0], ["M9", 78.5, 105.0], ["M9", 78.5, 107.0], ["M9", 78.5, 109.0], ["M9", 78.5, 111.0], ["M9", 78.5, 113.0], ["M9", 78.5, 115.0], ["M9", 78.5, 117.0], ["M9", 78.5, 119.0], ["M9", 78.5, 155.0], ["M9", 78.5, 157.0], ["M9", 78.5, 159.0], ["M9", 78.5, 161.0], ["M9", 78.5, 163.0], ["M9", 78.5, 165.0], ["M9", 78.5, 167.0], ["M9", 78.5, 169.0], ["M9", 78.5, 205.0], ["M9", 78.5, 207.0], ["M9", 78.5, 209.0], ["M9", 78.5, 211.0], ["M9", 78.5, 213.0], ["M9", 78.5, 215.0], ["M9", 78.5, 217.0], ["M9", 78.5, 219.0], ["M9", 78.5, 255.0], ["M9", 78.5, 257.0], ["M9", 78.5, 259.0], ["M9", 78.5, 261.0], ["M9", 78.5, 263.0], ["M9", 78.5, 265.0], ["M9", 78.5, 267.0], ["M9", 78.5, 269.0], ["M9", 128.5, 5.0], ["M9", 128.5, 7.0], ["M9", 128.5, 9.0], ["M9", 128.5, 11.0], ["M9", 128.5, 13.0], ["M9", 128.5, 15.0], ["M9", 128.5, 17.0], ["M9", 128.5, 19.0], ["M9", 128.5, 55.0], ["M9", 128.5, 57.0], ["M9", 128.5, 59.0], ["M9", 128.5, 61.0], ["M9", 128.5, 63.0], ["M9", 128.5, 65.0], ["M9", 128.5, 67.0], ["M9", 128.5, 69.0], ["M9", 128.5, 105.0], ["M9", 128.5, 107.0], ["M9", 128.5, 109.0], ["M9", 128.5, 111.0], ["M9", 128.5, 113.0], ["M9", 128.5, 115.0], ["M9", 128.5, 117.0], ["M9", 128.5, 119.0], ["M9", 128.5, 155.0], ["M9", 128.5, 157.0], ["M9", 128.5, 159.0], ["M9", 128.5, 161.0], ["M9", 128.5, 163.0], ["M9", 128.5, 165.0], ["M9", 128.5, 167.0], ["M9", 128.5, 169.0], ["M9", 128.5, 205.0], ["M9", 128.5, 207.0], ["M9", 128.5, 209.0], ["M9", 128.5, 211.0], ["M9", 128.5, 213.0], ["M9", 128.5, 215.0], ["M9", 128.5, 217.0], ["M9", 128.5, 219.0], ["M9", 128.5, 255.0], ["M9", 128.5, 257.0], ["M9", 128.5, 259.0], ["M9", 128.5, 261.0], ["M9", 128.5, 263.0], ["M9", 128.5, 265.0], ["M9", 128.5, 267.0], ["M9", 128.5, 269.0], ["M9", 178.5, 5.0], ["M9", 178.5, 7.0], ["M9", 178.5, 9.0], ["M9", 178.5, 11.0], ["M9", 178.5, 13.0], ["M9", 178.5, 15.0], ["M9", 178.5, 17.0], ["M9", 178.5, 19.0], ["M9", 178.5, 55.0], ["M9", 178.5, 57.0], ["M9", 178.5, 59.0], ["M9", 178.5, 61.0], ["M9", 178.5, 63.0], ["M9", 178.5, 65.0], ["M9", 178.5, 67.0], ["M9", 178.5, 69.0], ["M9", 178.5, 105.0], ["M9", 178.5, 107.0], ["M9", 178.5, 109.0], ["M9", 178.5, 111.0], ["M9", 178.5, 113.0], ["M9", 178.5, 115.0], ["M9", 178.5, 117.0], ["M9", 178.5, 119.0], ["M9", 178.5, 155.0], ["M9", 178.5, 157.0], ["M9", 178.5, 159.0], ["M9", 178.5, 161.0], ["M9", 178.5, 163.0], ["M9", 178.5, 165.0], ["M9", 178.5, 167.0], ["M9", 178.5, 169.0], ["M9", 178.5, 205.0], ["M9", 178.5, 207.0], ["M9", 178.5, 209.0], ["M9", 178.5, 211.0], ["M9", 178.5, 213.0], ["M9", 178.5, 215.0], ["M9", 178.5, 217.0], ["M9", 178.5, 219.0], ["M9", 178.5, 255.0], ["M9", 178.5, 257.0], ["M9", 178.5, 259.0], ["M9", 178.5, 261.0], ["M9", 178.5, 263.0], ["M9", 178.5, 265.0], ["M9", 178.5, 267.0], ["M9", 178.5, 269.0], ["M9", 228.5, 5.0], ["M9", 228.5, 7.0], ["M9", 228.5, 9.0], ["M9", 228.5, 11.0], ["M9", 228.5, 13.0], ["M9", 228.5, 15.0], ["M9", 228.5, 17.0], ["M9", 228.5, 19.0], ["M9", 228.5, 55.0], ["M9", 228.5, 57.0], ["M9", 228.5, 59.0], ["M9", 228.5, 61.0], ["M9", 228.5, 63.0], ["M9", 228.5, 65.0], ["M9", 228.5, 67.0], ["M9", 228.5, 69.0], ["M9", 228.5, 105.0], ["M9", 228.5, 107.0], ["M9", 228.5, 109.0], ["M9", 228.5, 111.0], ["M9", 228.5, 113.0], ["M9", 228.5, 115.0], ["M9", 228.5, 117.0], ["M9", 228.5, 119.0], ["M9", 228.5, 155.0], ["M9", 228.5, 157.0], ["M9", 228.5, 159.0], ["M9", 228.5, 161.0], ["M9", 228.5, 163.0], ["M9", 228.5, 165.0], ["M9", 228.5, 167.0], ["M9", 228.5, 169.0], ["M9", 228.5, 205.0], ["M9", 228.5, 207.0], ["M9", 228.5, 209.0], ["M9", 228.5, 211.0], ["M9", 228.5, 213.0], ["M9", 228.5, 215.0], ["M9", 228.5, 217.0], ["M9", 228.5, 219.0], ["M9", 228.5, 255.0], ["M9", 228.5, 257.0], ["M9", 228.5, 259.0], ["M9", 228.5, 261.0], ["M9", 228.5, 263.0], ["M9", 228.5, 265.0], ["M9", 228.5, 267.0], ["M9", 228.5, 269.0]]
sources.VSS = [["M9", 33.5, 30.0], ["M9", 33.5, 32.0], ["M9", 33.5, 34.0], ["M9", 33.5, 36.0], ["M9", 33.5, 38.0], ["M9", 33.5, 40.0], ["M9", 33.5, 42.0], ["M9", 33.5, 44.0], ["M9", 33.5, 80.0], ["M9", 33.5, 82.0], ["M9", 33.5, 84.0], ["M9", 33.5, 86.0], ["M9", 33.5, 88.0], ["M9", 33.5, 90.0], ["M9", 33.5, 92.0], ["M9", 33.5, 94.0], ["M9", 33.5, 130.0], ["M9", 33.5, 132.0], ["M9", 33.5, 134.0], ["M9", 33.5, 136.0], ["M9", 33.5, 138.0], ["M9", 33.5, 140.0], ["M9", 33.5, 142.0], ["M9", 33.5, 144.0], ["M9", 33.5, 180.0], ["M9", 33.5, 182.0], ["M9", 33.5, 184.0], ["M9", 33.5, 186.0], ["M9", 33.5, 188.0], ["M9", 33.5, 190.0], ["M9", 33.5, 192.0], ["M9", 33.5, 194.0], ["M9", 33.5, 230.0], ["M9", 33.5, 232.0], ["M9", 33.5, 234.0], ["M9", 33.5, 236.0], ["M9", 33.5, 238.0], ["M9", 33.5, 240.0], ["M9", 33.5, 242.0], ["M9", 33.5, 244.0], ["M9", 33.5, 280.0], ["M9", 33.5, 282.0], ["M9", 33.5, 284.0], ["M9", 33.5, 286.0], ["M9", 33.5, 288.0], ["M9", 33.5, 290.0], ["M9", 33.5, 292.0], ["M9", 33.5, 294.0], ["M9", 83.5, 30.0], ["M9", 83.5, 32.0], ["M9", 83.5, 34.0], ["M9", 83.5, 36.0], ["M9", 83.5, 38.0], ["M9", 83.5, 40.0], ["M9", 83.5, 42.0], ["M9", 83.5, 44.0], ["M9", 83.5, 80.0], ["M9", 83.5, 82.0], ["M9", 83.5, 84.0], ["M9", 83.5, 86.0], ["M9", 83.5, 88.0], ["M9", 83.5, 90.0], ["M9", 83.5, 92.0], ["M9", 83.5, 94.0], ["M9", 83.5, 130.0], ["M9", 83.5, 132.0], ["M9", 83.5, 134.0], ["M9", 83.5, 136.0], ["M9", 83.5, 138.0], ["M9", 83.5, 140.0], ["M9", 83.5, 142.0], ["M9", 83.5, 144.0], ["M9", 83.5, 180.0], ["M9", 83.5, 182.0], ["M9", 83.5, 184.0], ["M9", 83.5, 186.0], ["M9", 83.5, 188.0], ["M9", 83.5, 190.0], ["M9", 83.5, 192.0], ["M9", 83.5, 194.0], ["M9", 83.5, 230.0], ["M9", 83.5, 232.0], ["M9", 83.5, 234.0], ["M9", 83.5, 236.0], ["M9", 83.5, 238.0], ["M9", 83.5, 240.0], ["M9", 83.5, 242.0], ["M9", 83.5, 244.0], ["M9", 83.5, 280.0], ["M9", 83.5, 282.0], ["M9", 83.5, 284.0], ["M9", 83.5, 286.0], ["M9", 83.5, 288.0], ["M9", 83.5, 290.0], ["M9", 83.5, 292.0], ["M9", 83.5, 294.0], ["M9", 133.5, 30.0], ["M9", 133.5, 32.0], ["M9", 133.5, 34.0], ["M9", 133.5, 36.0], ["M9", 133.5, 38.0], ["M9", 133.5, 40.0], ["M9", 133.5, 42.0], ["M9", 133.5, 44.0], ["M9", 133.5, 80.0], ["M9", 133.5, 82.0], ["M9", 133.5, 84.0], ["M9", 133.5, 86.0], ["M9", 133.5, 88.0], ["M9", 133.5, 90.0], ["M9", 133.5, 92.0], ["M9", 133.5, 94.0], ["M9", 133.5, 130.0], ["M9", 133.5, 132.0], ["M9", 133.5, 134.0], ["M9", 133.5, 136.0], ["M9", 133.5, 138.0], ["M9", 133.5, 140.0], ["M9", 133.5, 142.0], ["M9", 133.5, 144.0], ["M9", 133.5, 180.0], ["M9", 133.5, 182.0], ["M9", 133.5, 184.0], ["M9", 133.5, 186.0], ["M9", 133.5, 188.0], ["M9", 133.5, 190.0], ["M9", 133.5, 192.0], ["M9", 133.5, 194.0], ["M9", 133.5, 230.0], ["M9", 133.5, 232.0], ["M9", 133.5, 234.0], ["M9", 133.5, 236.0], ["M9", 133.5, 238.0], ["M9", 133.5, 240.0], ["M9", 133.5, 242.0], ["M9", 133.5, 244.0], ["M9", 133.5, 280.0], ["M9", 133.5, 282.0], ["M9", 133.5, 284.0], ["M9", 133.5, 286.0], ["M9", 133.5, 288.0], ["M9", 133.5, 290.0], ["M9", 133.5, 292.0], ["M9", 133.5, 294.0], ["M9", 183.5, 30.0], ["M9", 183.5, 32.0], ["M9", 183.5, 34.0], ["M9", 183.5, 36.0], ["M9", 183.5, 38.0], ["M9", 183.5, 40.0], ["M9", 183.5, 42.0], ["M9", 183.5, 44.0], ["M9", 183.5, 80.0], ["M9", 183.5, 82.0], ["M9", 183.5, 84.0], ["M9", 183.5, 86.0], ["M9", 183.5, 88.0], ["M9", 183.5, 90.0], ["M9", 183.5, 92.0], ["M9", 183.5, 94.0], ["M9", 183.5, 130.0], ["M9", 183.5, 132.0], ["M9", 183.5, 134.0], ["M9", 183.5, 136.0], ["M9", 183.5, 138.0], ["M9", 183.5, 140.0], ["M9", 183.5, 142.0], ["M9", 183.5, 144.0], ["M9", 183.5, 180.0], ["M9", 183.5, 182.0], ["M9", 183.5, 184.0], ["M9", 183.5, 186.0], ["M9", 183.5, 188.0], ["M9", 183.5, 190.0], ["M9", 183.5, 192.0], ["M9", 183.5, 194.0], ["M9", 183.5, 230.0], ["M9", 183.5, 232.0], ["M9", 183.5, 234.0], ["M9", 183.5, 236.0], ["M9", 183.5, 238.0], ["M9", 183.5, 240.0], ["M9", 183.5, 242.0], ["M9", 183.5, 244.0], ["M9", 183.5, 280.0], ["M9", 183.5, 282.0], ["M9", 183.5, 284.0], ["M9", 183.5, 286.0], ["M9", 183.5, 288.0], ["M9", 183.5, 290.0], ["M9", 183.5, 292.0], ["M9", 183.5, 294.0], ["M9", 233.5, 30.0], ["M9", 233.5, 32.0], ["M9", 233.5, 34.0], ["M9", 233.5, 36.0], ["M9", 233.5, 38.0], ["M9", 233.5, 40.0], ["M9", 233.5, 42.0], ["M9", 233.5, 44.0], ["M9", 233.5, 80.0], ["M9", 233.5, 82.0], ["M9", 233.5, 84.0], ["M9", 233.5, 86.0], ["M9", 233.5, 88.0], ["M9", 233.5, 90.0], ["M9", 233.5, 92.0], ["M9", 233.5, 94.0], ["M9", 233.5, 130.0], ["M9", 233.5, 132.0], ["M9", 233.5, 134.0], ["M9", 233.5, 136.0], ["M9", 233.5, 138.0], ["M9", 233.5, 140.0], ["M9", 233.5, 142.0], ["M9", 233.5, 144.0], ["M9", 233.5, 180.0], ["M9", 233.5, 182.0], ["M9", 233.5, 184.0], ["M9", 233.5, 186.0], ["M9", 233.5, 188.0], ["M9", 233.5, 190.0], ["M9", 233.5, 192.0], ["M9", 233.5, 194.0], ["M9", 233.5, 230.0], ["M9", 233.5, 232.0], ["M9", 233.5, 234.0], ["M9", 233.5, 236.0], ["M9", 233.5, 238.0], ["M9", 233.5, 240.0], ["M9", 233.5, 242.0], ["M9", 233.5, 244.0], ["M9", 233.5, 280.0], ["M9", 233.5, 282.0], ["M9", 233.5, 284.0], ["M9", 233.5, 286.0], ["M9", 233.5, 288.0], ["M9", 233.5, 290.0], ["M9", 233.5, 292.0], ["M9", 233.5, 294.0]]

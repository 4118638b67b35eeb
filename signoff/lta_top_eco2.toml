# lta_top, B stepping: the unchanged top with the partition of the premature request ECO
include = "signoff/lta_top.limits.toml"
design = "designs/lta_top_eco2.json"
patience = 2

# The top's synthesis and layout are the base's, unchanged, so the revision needs no
# frozen table here. Its GDS is merged again with the revised partition's.
[files]
synth = "build/lta_top/1_synth.v"
def = "build/lta_top/6_final.def"
gds = "build/lta_top_eco2/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lta_quad"
lef = "build/lta_quad_eco2/views/lta_quad.lef"
gds = "build/lta_quad_eco2/6_final.gds"
lib = { slow = "build/lta_quad_eco2/views/lta_quad_slow.lib", typical = "build/lta_quad_eco2/views/lta_quad_typical.lib", fast = "build/lta_quad_eco2/views/lta_quad_fast.lib" }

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

# Feed points of the bump plan, written by scripts/bump_sources.py
[power]
sources.VDD = [["M9", 28.5, 18.0], ["M9", 28.5, 20.0], ["M9", 28.5, 22.0], ["M9", 28.5, 24.0], ["M9", 28.5, 26.0], ["M9", 28.5, 28.0], ["M9", 28.5, 30.0], ["M9", 28.5, 32.0], ["M9", 28.5, 68.0], ["M9", 28.5, 70.0], ["M9", 28.5, 72.0], ["M9", 28.5, 74.0], ["M9", 28.5, 76.0], ["M9", 28.5, 78.0], ["M9", 28.5, 80.0], ["M9", 28.5, 82.0], ["M9", 28.5, 118.0], ["M9", 28.5, 120.0], ["M9", 28.5, 122.0], ["M9", 28.5, 124.0], ["M9", 28.5, 126.0], ["M9", 28.5, 128.0], ["M9", 28.5, 130.0], ["M9", 28.5, 132.0], ["M9", 28.5, 168.0], ["M9", 28.5, 170.0], ["M9", 28.5, 172.0], ["M9", 28.5, 174.0], ["M9", 28.5, 176.0], ["M9", 28.5, 178.0], ["M9", 28.5, 180.0], ["M9", 28.5, 182.0], ["M9", 28.5, 218.0], ["M9", 28.5, 220.0], ["M9", 28.5, 222.0], ["M9", 28.5, 224.0], ["M9", 28.5, 226.0], ["M9", 28.5, 228.0], ["M9", 28.5, 230.0], ["M9", 28.5, 232.0], ["M9", 28.5, 268.0], ["M9", 28.5, 270.0], ["M9", 28.5, 272.0], ["M9", 28.5, 274.0], ["M9", 28.5, 276.0], ["M9", 28.5, 278.0], ["M9", 28.5, 280.0], ["M9", 28.5, 282.0], ["M9", 78.5, 18.0], ["M9", 78.5, 20.0], ["M9", 78.5, 22.0], ["M9", 78.5, 24.0], ["M9", 78.5, 26.0], ["M9", 78.5, 28.0], ["M9", 78.5, 30.0], ["M9", 78.5, 32.0], ["M9", 78.5, 68.0], ["M9", 78.5, 70.0], ["M9", 78.5, 72.0], ["M9", 78.5, 74.0], ["M9", 78.5, 76.0], ["M9", 78.5, 78.0], ["M9", 78.5, 80.0], ["M9", 78.5, 82.0], ["M9", 78.5, 118.0], ["M9", 78.5, 120.0], ["M9", 78.5, 122.0], ["M9", 78.5, 124.0], ["M9", 78.5, 126.0], ["M9", 78.5, 128.0], ["M9", 78.5, 130.0], ["M9", 78.5, 132.0], ["M9", 78.5, 168.0], ["M9", 78.5, 170.0], ["M9", 78.5, 172.0], ["M9", 78.5, 174.0], ["M9", 78.5, 176.0], ["M9", 78.5, 178.0], ["M9", 78.5, 180.0], ["M9", 78.5, 182.0], ["M9", 78.5, 218.0], ["M9", 78.5, 220.0], ["M9", 78.5, 222.0], ["M9", 78.5, 224.0], ["M9", 78.5, 226.0], ["M9", 78.5, 228.0], ["M9", 78.5, 230.0], ["M9", 78.5, 232.0], ["M9", 78.5, 268.0], ["M9", 78.5, 270.0], ["M9", 78.5, 272.0], ["M9", 78.5, 274.0], ["M9", 78.5, 276.0], ["M9", 78.5, 278.0], ["M9", 78.5, 280.0], ["M9", 78.5, 282.0], ["M9", 128.5, 18.0], ["M9", 128.5, 20.0], ["M9", 128.5, 22.0], ["M9", 128.5, 24.0], ["M9", 128.5, 26.0], ["M9", 128.5, 28.0], ["M9", 128.5, 30.0], ["M9", 128.5, 32.0], ["M9", 128.5, 68.0], ["M9", 128.5, 70.0], ["M9", 128.5, 72.0], ["M9", 128.5, 74.0], ["M9", 128.5, 76.0], ["M9", 128.5, 78.0], ["M9", 128.5, 80.0], ["M9", 128.5, 82.0], ["M9", 128.5, 118.0], ["M9", 128.5, 120.0], ["M9", 128.5, 122.0], ["M9", 128.5, 124.0], ["M9", 128.5, 126.0], ["M9", 128.5, 128.0], ["M9", 128.5, 130.0], ["M9", 128.5, 132.0], ["M9", 128.5, 168.0], ["M9", 128.5, 170.0], ["M9", 128.5, 172.0], ["M9", 128.5, 174.0], ["M9", 128.5, 176.0], ["M9", 128.5, 178.0], ["M9", 128.5, 180.0], ["M9", 128.5, 182.0], ["M9", 128.5, 218.0], ["M9", 128.5, 220.0], ["M9", 128.5, 222.0], ["M9", 128.5, 224.0], ["M9", 128.5, 226.0], ["M9", 128.5, 228.0], ["M9", 128.5, 230.0], ["M9", 128.5, 232.0], ["M9", 128.5, 268.0], ["M9", 128.5, 270.0], ["M9", 128.5, 272.0], ["M9", 128.5, 274.0], ["M9", 128.5, 276.0], ["M9", 128.5, 278.0], ["M9", 128.5, 280.0], ["M9", 128.5, 282.0], ["M9", 178.5, 18.0], ["M9", 178.5, 20.0], ["M9", 178.5, 22.0], ["M9", 178.5, 24.0], ["M9", 178.5, 26.0], ["M9", 178.5, 28.0], ["M9", 178.5, 30.0], ["M9", 178.5, 32.0], ["M9", 178.5, 68.0], ["M9", 178.5, 70.0], ["M9", 178.5, 72.0], ["M9", 178.5, 74.0], ["M9", 178.5, 76.0], ["M9", 178.5, 78.0], ["M9", 178.5, 80.0], ["M9", 178.5, 82.0], ["M9", 178.5, 118.0], ["M9", 178.5, 120.0], ["M9", 178.5, 122.0], ["M9", 178.5, 124.0], ["M9", 178.5, 126.0], ["M9", 178.5, 128.0], ["M9", 178.5, 130.0], ["M9", 178.5, 132.0], ["M9", 178.5, 168.0], ["M9", 178.5, 170.0], ["M9", 178.5, 172.0], ["M9", 178.5, 174.0], ["M9", 178.5, 176.0], ["M9", 178.5, 178.0], ["M9", 178.5, 180.0], ["M9", 178.5, 182.0], ["M9", 178.5, 218.0], ["M9", 178.5, 220.0], ["M9", 178.5, 222.0], ["M9", 178.5, 224.0], ["M9", 178.5, 226.0], ["M9", 178.5, 228.0], ["M9", 178.5, 230.0], ["M9", 178.5, 232.0], ["M9", 178.5, 268.0], ["M9", 178.5, 270.0], ["M9", 178.5, 272.0], ["M9", 178.5, 274.0], ["M9", 178.5, 276.0], ["M9", 178.5, 278.0], ["M9", 178.5, 280.0], ["M9", 178.5, 282.0], ["M9", 228.5, 18.0], ["M9", 228.5, 20.0], ["M9", 228.5, 22.0], ["M9", 228.5, 24.0], ["M9", 228.5, 26.0], ["M9", 228.5, 28.0], ["M9", 228.5, 30.0], ["M9", 228.5, 32.0], ["M9", 228.5, 68.0], ["M9", 228.5, 70.0], ["M9", 228.5, 72.0], ["M9", 228.5, 74.0], ["M9", 228.5, 76.0], ["M9", 228.5, 78.0], ["M9", 228.5, 80.0], ["M9", 228.5, 82.0], ["M9", 228.5, 118.0], ["M9", 228.5, 120.0], ["M9", 228.5, 122.0], ["M9", 228.5, 124.0], ["M9", 228.5, 126.0], ["M9", 228.5, 128.0], ["M9", 228.5, 130.0], ["M9", 228.5, 132.0], ["M9", 228.5, 168.0], ["M9", 228.5, 170.0], ["M9", 228.5, 172.0], ["M9", 228.5, 174.0], ["M9", 228.5, 176.0], ["M9", 228.5, 178.0], ["M9", 228.5, 180.0], ["M9", 228.5, 182.0], ["M9", 228.5, 218.0], ["M9", 228.5, 220.0], ["M9", 228.5, 222.0], ["M9", 228.5, 224.0], ["M9", 228.5, 226.0], ["M9", 228.5, 228.0], ["M9", 228.5, 230.0], ["M9", 228.5, 232.0], ["M9", 228.5, 268.0], ["M9", 228.5, 270.0], ["M9", 228.5, 272.0], ["M9", 228.5, 274.0], ["M9", 228.5, 276.0], ["M9", 228.5, 278.0], ["M9", 228.5, 280.0], ["M9", 228.5, 282.0]]
sources.VSS = [["M9", 33.5, 43.0], ["M9", 33.5, 45.0], ["M9", 33.5, 47.0], ["M9", 33.5, 49.0], ["M9", 33.5, 51.0], ["M9", 33.5, 53.0], ["M9", 33.5, 55.0], ["M9", 33.5, 57.0], ["M9", 33.5, 93.0], ["M9", 33.5, 95.0], ["M9", 33.5, 97.0], ["M9", 33.5, 99.0], ["M9", 33.5, 101.0], ["M9", 33.5, 103.0], ["M9", 33.5, 105.0], ["M9", 33.5, 107.0], ["M9", 33.5, 143.0], ["M9", 33.5, 145.0], ["M9", 33.5, 147.0], ["M9", 33.5, 149.0], ["M9", 33.5, 151.0], ["M9", 33.5, 153.0], ["M9", 33.5, 155.0], ["M9", 33.5, 157.0], ["M9", 33.5, 193.0], ["M9", 33.5, 195.0], ["M9", 33.5, 197.0], ["M9", 33.5, 199.0], ["M9", 33.5, 201.0], ["M9", 33.5, 203.0], ["M9", 33.5, 205.0], ["M9", 33.5, 207.0], ["M9", 33.5, 243.0], ["M9", 33.5, 245.0], ["M9", 33.5, 247.0], ["M9", 33.5, 249.0], ["M9", 33.5, 251.0], ["M9", 33.5, 253.0], ["M9", 33.5, 255.0], ["M9", 33.5, 257.0], ["M9", 33.5, 293.0], ["M9", 33.5, 295.0], ["M9", 33.5, 297.0], ["M9", 33.5, 299.0], ["M9", 33.5, 301.0], ["M9", 33.5, 303.0], ["M9", 33.5, 305.0], ["M9", 33.5, 307.0], ["M9", 83.5, 43.0], ["M9", 83.5, 45.0], ["M9", 83.5, 47.0], ["M9", 83.5, 49.0], ["M9", 83.5, 51.0], ["M9", 83.5, 53.0], ["M9", 83.5, 55.0], ["M9", 83.5, 57.0], ["M9", 83.5, 93.0], ["M9", 83.5, 95.0], ["M9", 83.5, 97.0], ["M9", 83.5, 99.0], ["M9", 83.5, 101.0], ["M9", 83.5, 103.0], ["M9", 83.5, 105.0], ["M9", 83.5, 107.0], ["M9", 83.5, 143.0], ["M9", 83.5, 145.0], ["M9", 83.5, 147.0], ["M9", 83.5, 149.0], ["M9", 83.5, 151.0], ["M9", 83.5, 153.0], ["M9", 83.5, 155.0], ["M9", 83.5, 157.0], ["M9", 83.5, 193.0], ["M9", 83.5, 195.0], ["M9", 83.5, 197.0], ["M9", 83.5, 199.0], ["M9", 83.5, 201.0], ["M9", 83.5, 203.0], ["M9", 83.5, 205.0], ["M9", 83.5, 207.0], ["M9", 83.5, 243.0], ["M9", 83.5, 245.0], ["M9", 83.5, 247.0], ["M9", 83.5, 249.0], ["M9", 83.5, 251.0], ["M9", 83.5, 253.0], ["M9", 83.5, 255.0], ["M9", 83.5, 257.0], ["M9", 83.5, 293.0], ["M9", 83.5, 295.0], ["M9", 83.5, 297.0], ["M9", 83.5, 299.0], ["M9", 83.5, 301.0], ["M9", 83.5, 303.0], ["M9", 83.5, 305.0], ["M9", 83.5, 307.0], ["M9", 133.5, 43.0], ["M9", 133.5, 45.0], ["M9", 133.5, 47.0], ["M9", 133.5, 49.0], ["M9", 133.5, 51.0], ["M9", 133.5, 53.0], ["M9", 133.5, 55.0], ["M9", 133.5, 57.0], ["M9", 133.5, 93.0], ["M9", 133.5, 95.0], ["M9", 133.5, 97.0], ["M9", 133.5, 99.0], ["M9", 133.5, 101.0], ["M9", 133.5, 103.0], ["M9", 133.5, 105.0], ["M9", 133.5, 107.0], ["M9", 133.5, 143.0], ["M9", 133.5, 145.0], ["M9", 133.5, 147.0], ["M9", 133.5, 149.0], ["M9", 133.5, 151.0], ["M9", 133.5, 153.0], ["M9", 133.5, 155.0], ["M9", 133.5, 157.0], ["M9", 133.5, 193.0], ["M9", 133.5, 195.0], ["M9", 133.5, 197.0], ["M9", 133.5, 199.0], ["M9", 133.5, 201.0], ["M9", 133.5, 203.0], ["M9", 133.5, 205.0], ["M9", 133.5, 207.0], ["M9", 133.5, 243.0], ["M9", 133.5, 245.0], ["M9", 133.5, 247.0], ["M9", 133.5, 249.0], ["M9", 133.5, 251.0], ["M9", 133.5, 253.0], ["M9", 133.5, 255.0], ["M9", 133.5, 257.0], ["M9", 133.5, 293.0], ["M9", 133.5, 295.0], ["M9", 133.5, 297.0], ["M9", 133.5, 299.0], ["M9", 133.5, 301.0], ["M9", 133.5, 303.0], ["M9", 133.5, 305.0], ["M9", 133.5, 307.0], ["M9", 183.5, 43.0], ["M9", 183.5, 45.0], ["M9", 183.5, 47.0], ["M9", 183.5, 49.0], ["M9", 183.5, 51.0], ["M9", 183.5, 53.0], ["M9", 183.5, 55.0], ["M9", 183.5, 57.0], ["M9", 183.5, 93.0], ["M9", 183.5, 95.0], ["M9", 183.5, 97.0], ["M9", 183.5, 99.0], ["M9", 183.5, 101.0], ["M9", 183.5, 103.0], ["M9", 183.5, 105.0], ["M9", 183.5, 107.0], ["M9", 183.5, 143.0], ["M9", 183.5, 145.0], ["M9", 183.5, 147.0], ["M9", 183.5, 149.0], ["M9", 183.5, 151.0], ["M9", 183.5, 153.0], ["M9", 183.5, 155.0], ["M9", 183.5, 157.0], ["M9", 183.5, 193.0], ["M9", 183.5, 195.0], ["M9", 183.5, 197.0], ["M9", 183.5, 199.0], ["M9", 183.5, 201.0], ["M9", 183.5, 203.0], ["M9", 183.5, 205.0], ["M9", 183.5, 207.0], ["M9", 183.5, 243.0], ["M9", 183.5, 245.0], ["M9", 183.5, 247.0], ["M9", 183.5, 249.0], ["M9", 183.5, 251.0], ["M9", 183.5, 253.0], ["M9", 183.5, 255.0], ["M9", 183.5, 257.0], ["M9", 183.5, 293.0], ["M9", 183.5, 295.0], ["M9", 183.5, 297.0], ["M9", 183.5, 299.0], ["M9", 183.5, 301.0], ["M9", 183.5, 303.0], ["M9", 183.5, 305.0], ["M9", 183.5, 307.0], ["M9", 233.5, 43.0], ["M9", 233.5, 45.0], ["M9", 233.5, 47.0], ["M9", 233.5, 49.0], ["M9", 233.5, 51.0], ["M9", 233.5, 53.0], ["M9", 233.5, 55.0], ["M9", 233.5, 57.0], ["M9", 233.5, 93.0], ["M9", 233.5, 95.0], ["M9", 233.5, 97.0], ["M9", 233.5, 99.0], ["M9", 233.5, 101.0], ["M9", 233.5, 103.0], ["M9", 233.5, 105.0], ["M9", 233.5, 107.0], ["M9", 233.5, 143.0], ["M9", 233.5, 145.0], ["M9", 233.5, 147.0], ["M9", 233.5, 149.0], ["M9", 233.5, 151.0], ["M9", 233.5, 153.0], ["M9", 233.5, 155.0], ["M9", 233.5, 157.0], ["M9", 233.5, 193.0], ["M9", 233.5, 195.0], ["M9", 233.5, 197.0], ["M9", 233.5, 199.0], ["M9", 233.5, 201.0], ["M9", 233.5, 203.0], ["M9", 233.5, 205.0], ["M9", 233.5, 207.0], ["M9", 233.5, 243.0], ["M9", 233.5, 245.0], ["M9", 233.5, 247.0], ["M9", 233.5, 249.0], ["M9", 233.5, 251.0], ["M9", 233.5, 253.0], ["M9", 233.5, 255.0], ["M9", 233.5, 257.0], ["M9", 233.5, 293.0], ["M9", 233.5, 295.0], ["M9", 233.5, 297.0], ["M9", 233.5, 299.0], ["M9", 233.5, 301.0], ["M9", 233.5, 303.0], ["M9", 233.5, 305.0], ["M9", 233.5, 307.0]]

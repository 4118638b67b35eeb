# lta_quad: the partition, signed off alone before the top
include = "signoff/lta_quad.limits.toml"
design = "designs/lta_quad.json"

[files]
synth = "build/lta_quad/1_synth.v"
def = "build/lta_quad/6_final.def"
gds = "build/lta_quad/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Lousada-VXU sign-off configuration for the level vxu
include = "signoff/vxu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/vxu.v"
def = "build/final/vxu.def"
gds = "build/final/vxu.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxu_shift.sdc"]

# the kit's model of this macro has other ports
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
mode = "func"
workload = "test=workload"

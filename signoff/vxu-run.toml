# Lousada-VXU power in another testbench run
# This is vxu.toml with the power taken over the whole of the run that run names, without the lists
# that only the structure and crossing checks read. Run it with --only power and -D run=NAME.
include = ["signoff/vxu.limits.toml", "signoff/vxu.power.toml"]
design = "design.json"
patience = 3

[vars]
run = "test=dependent"
layout = "build/final"
synth = "build/synth"

[files]
synth = "$synth/vxu.v"
def = "$layout/vxu.def"
gds = "$layout/vxu.gds"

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
workload = "$run"

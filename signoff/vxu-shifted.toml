# Lousada-VXU power and IR drop with both bump grids moved by half a pitch (20 um in x and y)
# This is vxu.toml with the shifted sources, without the lists that only the structure and
# crossing checks read. Run it with --only power,ir.
include = ["signoff/vxu.limits.toml", "signoff/vxu-shifted.power.toml"]
design = "design.json"
patience = 3

[vars]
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
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Lousada-VXU shorter-outline derivative: power and IR drop with the bumps at another alignment
# This is vxu_c.toml with the sources of the file that bumps names, without the lists that only the
# structure and crossing checks read. Run it with --only power,ir and -D bumps=FILE.
include = ["signoff/vxu_c.limits.toml", "$bumps"]
design = "design_c.json"
patience = 3

[vars]
bumps = "signoff/vxu_c.power.toml"
layout = "build/c/final"
synth = "build/c/synth"

[files]
synth = "$synth/vxu.v"
def = "$layout/vxu.def"
gds = "$layout/vxu.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxu_c_func.sdc"]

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

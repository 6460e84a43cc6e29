# Lousada-VXU four-thread derivative: power and IR drop with the bumps at another alignment
# This is vxu_t4.toml with the sources of the file that bumps names, without the lists that only the
# structure and crossing checks read. Run it with --only power,ir and -D bumps=FILE.
include = ["signoff/vxu_t4.limits.toml", "$bumps"]
design = "design_t4.json"
patience = 3

[vars]
bumps = "signoff/vxu_t4.power.toml"
layout = "build/t4/final"
synth = "build/t4/synth"

[files]
synth = "$synth/vxu.v"
def = "$layout/vxu.def"
gds = "$layout/vxu.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxu_t4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxu_shift.sdc"]

# the kit's model of this macro has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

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

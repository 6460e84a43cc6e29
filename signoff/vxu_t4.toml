# Lousada-VXU sign-off configuration of the four-thread derivative vxu_t4 (1.0 GHz)
include = ["signoff/vxu_t4.limits.toml", "signoff/vxu_t4.power.toml"]
design = "design_t4.json"
patience = 3

# the layout folder; an earlier stage can be judged with -D layout=build/t4/place
# and another netlist with -D synth=FOLDER
[vars]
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

# unused port bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and the interface ignores the two low address bits"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register field is written from these write-data bits"

[[allow]]
what = "unread_input"
names = ["issue_opcode[3]"]
reason = "modifier bit 3 has no meaning in any operation class"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
reason = "each asynchronous reset enters its own two-stage synchronizer; the scan_mode bypass is held off in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.check_enable_q", "u_apb.inject_request_q", "u_apb.snapshot_request_q"]
reason = "checker enables and the injection and snapshot requests enter the clk domain through vxu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.inject_ack_q", "u_apb.snapshot_ack_q", "u_clk_reset_sync.stage2_q"]
reason = "the handshake acknowledges and the clk-domain reset state enter the APB domain through vxu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.target_q", "u_apb.byte_q", "u_apb.bit_q", "u_apb.copy_q", "u_apb.snapshot_clear_q"]
reason = "the injection fields and CLEAR are held while the request is high and taken on the clk side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.gen_counter[*].snapshot_q", "u_apb.last_snapshot_q"]
reason = "the snapshot is held until the next request and read only while VALID, which follows the synchronized acknowledge"

[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# release 1.5.2: a metal-only change on release 1.5.1's layout, which the flow builds again from its
# commit and matches to the digests in runs/base.csv
# Layers that changed, and why: the nets that the patch touched were routed again on the signal
# layers M2 to M7 with their vias V1 to V6, and the new vias to the spares' pins put pads on M1.
# M8, M9 and their vias V7 and V8 carry only the supply mesh, which the change leaves as it was.
[frozen]
start = "build/t4/start/vxu.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "metal-only change of release 1.5.2: spare and tie cells rewired on M1 to M7 and their vias; cells, fill, pins, outline and the supply mesh on M8 and M9 kept"

# file: vxu_apb.v
# SNAPSHOT bit 2 reads back the held CLEAR
# expect: readback
s/wire \[31:0\] snapshot_word = {30'd0, snapshot_valid, snapshot_busy};/wire [31:0] snapshot_word = {29'd0, snapshot_clear_q, snapshot_valid, snapshot_busy};/

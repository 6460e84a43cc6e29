# file: vxu_apb.v
# CLEAR is set by a clearing request and never dropped by a plain one
# expect: clear_basic back_to_back
s/snapshot_clear_q <= apb_pwdata\[2\];/snapshot_clear_q <= snapshot_clear_q | apb_pwdata[2];/

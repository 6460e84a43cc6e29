# file: vxu_apb.v
# The counters clear for as long as the synchronized request is high, not at the copy edge alone
# expect: clear_basic back_to_back
s/wire snapshot_clear = snapshot_capture \& snapshot_clear_q;/wire snapshot_clear = snapshot_request_seen \& snapshot_clear_q;/

# file: vxu_apb.v
# A clearing copy restarts every counter at zero and drops the event at its edge
# expect: edge_event edge_sweep
s/count_q <= {15'd0, count_event\[n\] & ~reset};/count_q <= 16'd0;/

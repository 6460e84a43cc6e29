# file: vxu_apb.v
# At a clearing edge ERRORS_n restarts from its checker's mark, with or without a retry
# expect: edge_event
s/count_q <= {15'd0, count_event\[n\] & ~reset};/count_q <= {15'd0, (n >= 1 \&\& n <= 7 ? count_error[n - 1] : count_event[n]) \& ~reset};/

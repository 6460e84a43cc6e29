# file: vxu_apb.v
# The counters' clock gates open only for an event, so a quiet or saturated counter is not cleared
# expect: clear_basic saturation
s/ | (count_event\[n\] \& ~\&count_q) | snapshot_clear),/ | (count_event[n] \& ~\&count_q)),/

# expect: issue_ready setup
# input: --sdc @TOP@_func.sdc
# the model's delay arcs left without on-chip variation
/^set_timing_derate/d

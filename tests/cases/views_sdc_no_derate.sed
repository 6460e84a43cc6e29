# expect: issue_ready setup
# input: --sdc vxu_func.sdc
# the model's delay arcs left without on-chip variation
/^set_timing_derate/d

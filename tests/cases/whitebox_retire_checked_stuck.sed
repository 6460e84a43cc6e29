# file: vxu_retire.v
# The retirement stage's checked flag is stuck at 1 (a surviving mutant).
s/stage_checked = stage_checked | (stage_select\[i\] & entry_checked\[i\]);/stage_checked = 1'b1;/

# file: vxu_retire.v
# The tag compare of check port 2 stuck at 1 (mutant 109 of the default draw).
s/wire check2_hit = check2_valid & (check2_tag == tag_q);/wire check2_hit = check2_valid;/

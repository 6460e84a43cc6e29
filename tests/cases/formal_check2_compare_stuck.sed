# file: vxu_retire.v
# The tag compare of check port 2 stuck at 1, mutant 109 in the default draws of vxu on the RTL of
# release 1.2 and of vxu_t4.
s/wire check2_hit = check2_valid & (check2_tag == tag_q);/wire check2_hit = check2_valid;/

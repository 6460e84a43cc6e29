# file: vxu_apb.v
# SNAPSHOT bit 2 alone requests a clearing snapshot
# expect: bit2_alone
s/select_snapshot \& apb_pwdata\[0\]/select_snapshot \& (apb_pwdata[0] | apb_pwdata[2])/

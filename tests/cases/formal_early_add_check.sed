# file: vxu_adder.v
# The add pipe's check leaves one cycle early, from the register before ck_valid_q.
s/assign ck_valid         = ck_valid_q;/assign ck_valid         = check_valid;/
s/assign ck_tag           = ck_tag_q;/assign ck_tag           = check_tag;/

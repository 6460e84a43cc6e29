# file: vxu_t4.v
# vxu_t4 keeps release 1.5's REVISION, 0x01010500, whose metal revision is 0
# expect: revision
/localparam \[31:0\] REVISION =/s/32'h01_01_05_01;/32'h01_01_05_00;/

# file: vxu_t4.v
# vxu_t4 keeps release 1.5.1's REVISION, 0x01010501
# expect: revision
/localparam \[31:0\] REVISION =/s/32'h01_01_05_02;/32'h01_01_05_01;/

# file: vxu.v
# vxu keeps release 1.4.1's REVISION, 0x00010401
# expect: revision
/localparam \[31:0\] REVISION =/s/32'h00_01_04_02;/32'h00_01_04_01;/

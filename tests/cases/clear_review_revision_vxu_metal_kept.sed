# file: vxu.v
# vxu keeps release 1.4.2's REVISION, 0x00010402
# expect: revision
/localparam \[31:0\] REVISION =/s/32'h00_01_04_03;/32'h00_01_04_02;/

# file: vxu_c.v
# vxu_c keeps release 1.6's REVISION, 0x02010600
# expect: revision
/localparam \[31:0\] REVISION =/s/32'h02_01_06_01;/32'h02_01_06_00;/

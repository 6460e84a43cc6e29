# file: vxu_apb.v
# A snapshot write is taken while BUSY and restarts the handshake with its own CLEAR
# expect: busy
s/ \& ~snapshot_busy \& ~clk_in_reset;/ \& ~clk_in_reset;/

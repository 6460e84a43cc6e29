# file: vxu_apb.v
# The APB side takes snapshot writes during a clk reset and keeps the request across it
# expect: clk_reset
s/ \& ~snapshot_busy \& ~clk_in_reset;/ \& ~snapshot_busy;/
s/if (apb_reset | clk_in_reset) begin/if (apb_reset) begin/
s/if (apb_reset | clk_in_reset | snapshot_write) begin/if (apb_reset | snapshot_write) begin/

# file: vxu_apb.v
# An APB reset neither withdraws the snapshot request nor drops CLEAR
# expect: apb_reset
s/if (apb_reset | clk_in_reset) begin/if (clk_in_reset) begin/
s/if (apb_reset | clk_in_reset | snapshot_write) begin/if (clk_in_reset | snapshot_write) begin/
s/snapshot_clear_q <= 1'b0;/snapshot_clear_q <= snapshot_clear_q;/

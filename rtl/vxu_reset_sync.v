// Reset synchronizer with scan bypass

module vxu_reset_sync (
  input  clock,
  input  reset_n_in,
  input  scan_mode,
  output reset_out
);

  // The scan flip-flops have no asynchronous reset, so assertion is
  // synchronized as well as release.
  reg stage1_q;
  reg stage2_q;

  always @(posedge clock) begin
    stage1_q <= reset_n_in;
    stage2_q <= stage1_q;
  end

  // test mode takes the reset straight from the port
  assign reset_out = scan_mode ? ~reset_n_in : ~stage2_q;

endmodule

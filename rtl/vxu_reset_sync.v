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
  wire scan_mode_n = ~scan_mode;

  // The bypass is one kit cell so that synthesis cannot add a consensus term, which would
  // leave the raw reset wired to every register in functional mode.
  AOI22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (reset_n_in),
    .B1 (scan_mode_n),
    .B2 (stage2_q),
    .Y  (reset_out)
  );

endmodule

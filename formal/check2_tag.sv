// The add pipe's check reaches retirement only for the staged entry

module check2_tag (
  input                 clk,
  input                 reset,
  input                 check1_valid,
  input                 check2_valid,
  input [3:0]           check2_tag,
  input [3:0]           tag_q,
  input                 staged_q,
  input                 last_thread
);

  // Checked from the first edge at which the reset has acted, or from the start without the
  // power-up reset.
`ifdef NO_POWER_UP_RESET
  wire started = 1'b1;
`else
  reg started = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      started <= 1'b1;
    end
  end
`endif

  // the check-port-2 tag compare, which mutant 109 sticks at 1
  // STAGED_ONLY checks only the cycles in which an entry is staged outside reset, where the
  // mutant would take another entry's check into the staged entry's retirement decision.
  always @* begin
    if (started) begin
`ifdef STAGED_ONLY
      assert (!(check2_valid && staged_q && !reset) || check2_tag == tag_q);
`else
      assert (!check2_valid || check2_tag == tag_q);
`endif
    end
  end

  // reached by the proof's stimulus
  // The third cover takes the highest thread (1, or 3 in the derivative), so that a top that
  // left the upper thread bits at 0 would show as an unreached cover.
  always @* begin
    if (started) begin
      cover (check2_valid && staged_q);
      cover (check2_valid && check1_valid);
      cover (check2_valid && staged_q && last_thread);
    end
  end

endmodule

bind vxu_retire check2_tag u_check2_tag (
  .clk          (clk),
  .reset        (reset),
  .check1_valid (check1_valid),
  .check2_valid (check2_valid),
  .check2_tag   (check2_tag),
  .tag_q        (tag_q),
  .staged_q     (staged_q),
  .last_thread  (&thread_q)
);

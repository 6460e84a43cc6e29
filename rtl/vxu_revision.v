// REVISION register value on tie cells
// Each bit has its own tie cell, kept through synthesis and layout, so that a metal-only change
// flips a bit by moving its load to a tie cell of the other kind. Bits 23:16 are the major
// release, 15:8 the minor release and 7:0 the metal revision.

module vxu_revision #(
  parameter [23:0] VALUE = 24'h01_04_01
) (
  output [23:0] value
);

  genvar n;

  generate
    for (n = 0; n < 24; n = n + 1) begin : gen_bit
      if (VALUE[n]) begin : gen_one
        TIEHIx1_ASAP7_75t_L u_tie (.H(value[n]));
      end else begin : gen_zero
        TIELOx1_ASAP7_75t_L u_tie (.L(value[n]));
      end
    end
  endgenerate

endmodule

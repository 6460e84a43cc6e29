// REVISION register value on tie cells
// Each bit has its own tie cell, kept through synthesis and layout, so that a metal-only change
// flips a bit by moving its load to a tie cell of the other kind. Bits 31:24 are the variant
// (ties only in the four-thread derivative), 23:16 the major release, 15:8 the minor release
// and 7:0 the metal revision.

module vxu_revision #(
  parameter BITS = 24,
  parameter [31:0] VALUE = 32'h00_01_04_01
) (
  output [BITS-1:0] value
);

  genvar n;

  generate
    for (n = 0; n < BITS; n = n + 1) begin : gen_bit
      if (VALUE[n]) begin : gen_one
        TIEHIx1_ASAP7_75t_L u_tie (.H(value[n]));
      end else begin : gen_zero
        TIELOx1_ASAP7_75t_L u_tie (.L(value[n]));
      end
    end
  endgenerate

endmodule

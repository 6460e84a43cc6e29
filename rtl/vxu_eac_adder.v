// Sum of TERMS words modulo 2^WIDTH - 1 with an end-around carry. Zero
// comes out as all zeros or all ones.
module vxu_eac_adder #(
  parameter TERMS = 4,
  parameter WIDTH = 4
) (
  input  [TERMS*WIDTH-1:0] terms,
  output [WIDTH-1:0]       sum
);

  wire [2*WIDTH-1:0] pair;

  generate
    if (TERMS > 2) begin : tree
      vxu_csa_tree #(
        .INPUTS(TERMS),
        .OUTPUTS(2),
        .WIDTH(WIDTH),
        .END_AROUND(1)
      ) reduce (
        .terms(terms),
        .reduced(pair)
      );
    end else begin : direct
      assign pair = terms;
    end
  endgenerate

  // the carry out is added back at bit 0; it cannot carry out a second time
  wire [WIDTH:0] total = pair[WIDTH-1:0] + pair[2*WIDTH-1:WIDTH];

  assign sum = total[WIDTH-1:0] + total[WIDTH];

endmodule

// Carry-save reduction of INPUTS words to OUTPUTS words of the same sum,
// modulo 2^WIDTH, or modulo 2^WIDTH - 1 when END_AROUND is set.
module vxu_csa_tree #(
  parameter INPUTS     = 32,
  parameter OUTPUTS    = 2,
  parameter WIDTH      = 9,
  parameter END_AROUND = 0
) (
  input  [INPUTS*WIDTH-1:0]  terms,
  output [OUTPUTS*WIDTH-1:0] reduced
);

  // each full-adder level turns every three rows into two
  function integer rows_after;
    input integer levels;
    integer level;
    begin
      rows_after = INPUTS;
      for (level = 0; level < levels; level = level + 1)
        if (rows_after > OUTPUTS)
          rows_after = rows_after - rows_after / 3;
    end
  endfunction

  function integer level_count;
    input integer limit;
    integer level;
    begin
      level_count = 0;
      for (level = 0; level < limit; level = level + 1)
        if (rows_after(level) > OUTPUTS)
          level_count = level + 1;
    end
  endfunction

  localparam LEVELS = level_count(INPUTS);
  localparam SPAN   = INPUTS * WIDTH;

  wire [(LEVELS+1)*SPAN-1:0] rows;

  assign rows[SPAN-1:0] = terms;

  genvar level, group, spare;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam ROWS   = rows_after(level);
      localparam GROUPS = ROWS / 3;
      localparam NEXT   = ROWS - GROUPS;
      localparam BASE   = level * SPAN;
      localparam UPPER  = (level + 1) * SPAN;

      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        wire [WIDTH-1:0] x        = rows[BASE + (3*group)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] y        = rows[BASE + (3*group+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] z        = rows[BASE + (3*group+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);
        wire             wrap     = END_AROUND ? majority[WIDTH-1] : 1'b0;

        assign rows[UPPER + (2*group)*WIDTH +: WIDTH]   = x ^ y ^ z;
        assign rows[UPPER + (2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], wrap};
      end

      for (spare = 3 * GROUPS; spare < ROWS; spare = spare + 1) begin : pass
        assign rows[UPPER + (spare-GROUPS)*WIDTH +: WIDTH] = rows[BASE + spare*WIDTH +: WIDTH];
      end

      if (NEXT < INPUTS) begin : unused
        assign rows[UPPER + SPAN - 1 : UPPER + NEXT*WIDTH] = {(INPUTS-NEXT)*WIDTH{1'b0}};
      end
    end
  endgenerate

  assign reduced = rows[LEVELS*SPAN +: OUTPUTS*WIDTH];

endmodule

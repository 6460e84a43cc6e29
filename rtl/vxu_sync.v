// Two-stage synchronizer

module vxu_sync #(
  parameter WIDTH = 1
) (
  input              clock,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] stage1_q;
  reg [WIDTH-1:0] stage2_q;

  always @(posedge clock) begin
    stage1_q <= data_in;
    stage2_q <= stage1_q;
  end

  assign data_out = stage2_q;

endmodule

// Residue checks of the add pipe. The nibbles of each operand and of the
// result are summed exactly by a carry-save tree, with the sign nibble left
// out for decimal operations. The sums are folded with end-around-carry
// adders to mod 15 for ADD and SUB (16 = 1 mod 15, so every element size
// works) and to mod 63 for the decimal digit sum, whose check is taken mod 9.
// The prediction follows the adder from A1 to A3, the result sum is formed
// in A4, and the compare is in CK.
module vxu_residue (
  input          clk,
  input          scan_en,

  input          operand_valid,
  input  [127:0] operand_a,
  input  [127:0] operand_b,
  input          operand_binary,

  input          fold_valid,

  input          predict_valid,
  input          predict_subtract,
  input  [2:0]   predict_size,
  input  [15:0]  predict_carry,
  input          predict_decimal_subtract,
  input          predict_decimal_carry,

  input          result_valid,
  input  [127:0] result,
  input          result_binary,

  output         binary_match,
  output         decimal_match
);

  genvar nibble;

  // A1: operand nibble sums
  wire [32*9-1:0] a_terms;
  wire [32*9-1:0] b_terms;
  wire [17:0]     a_reduced;
  wire [17:0]     b_reduced;

  generate
    for (nibble = 0; nibble < 32; nibble = nibble + 1) begin : operand_nibble
      if (nibble == 0) begin : sign
        assign a_terms[8:0] = {5'd0, operand_a[3:0] & {4{operand_binary}}};
        assign b_terms[8:0] = {5'd0, operand_b[3:0] & {4{operand_binary}}};
      end else begin : digit
        assign a_terms[9*nibble +: 9] = {5'd0, operand_a[4*nibble +: 4]};
        assign b_terms[9*nibble +: 9] = {5'd0, operand_b[4*nibble +: 4]};
      end
    end
  endgenerate

  vxu_csa_tree #(
    .INPUTS(32),
    .OUTPUTS(2),
    .WIDTH(9)
  ) a_tree (
    .terms(a_terms),
    .reduced(a_reduced)
  );

  vxu_csa_tree #(
    .INPUTS(32),
    .OUTPUTS(2),
    .WIDTH(9)
  ) b_tree (
    .terms(b_terms),
    .reduced(b_reduced)
  );

  reg [17:0] fold_a;
  reg [17:0] fold_b;

  wire fold_clock;

  vxu_clock_gate u_fold_gate (
    .clock       (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clock (fold_clock)
  );

  always @(posedge fold_clock) begin
    fold_a <= a_reduced;
    fold_b <= b_reduced;
  end

  // A2: fold to mod 15 and mod 63
  // A sum word x folds as x[3:0] + x[7:4] + x[8] mod 15 and as
  // x[5:0] + x[8:6] mod 63.
  wire [3:0] a_residue15;
  wire [3:0] b_residue15;
  wire [5:0] a_residue63;
  wire [5:0] b_residue63;

  vxu_eac_adder #(
    .TERMS(6),
    .WIDTH(4)
  ) a_fold15 (
    .terms({fold_a[3:0], fold_a[7:4], 3'd0, fold_a[8], fold_a[12:9], fold_a[16:13], 3'd0, fold_a[17]}),
    .sum(a_residue15)
  );

  vxu_eac_adder #(
    .TERMS(6),
    .WIDTH(4)
  ) b_fold15 (
    .terms({fold_b[3:0], fold_b[7:4], 3'd0, fold_b[8], fold_b[12:9], fold_b[16:13], 3'd0, fold_b[17]}),
    .sum(b_residue15)
  );

  vxu_eac_adder #(
    .TERMS(4),
    .WIDTH(6)
  ) a_fold63 (
    .terms({fold_a[5:0], 3'd0, fold_a[8:6], fold_a[14:9], 3'd0, fold_a[17:15]}),
    .sum(a_residue63)
  );

  vxu_eac_adder #(
    .TERMS(4),
    .WIDTH(6)
  ) b_fold63 (
    .terms({fold_b[5:0], 3'd0, fold_b[8:6], fold_b[14:9], 3'd0, fold_b[17:15]}),
    .sum(b_residue63)
  );

  reg [3:0] predict_a15;
  reg [3:0] predict_b15;
  reg [5:0] predict_a63;
  reg [5:0] predict_b63;

  wire predict_clock;

  vxu_clock_gate u_predict_gate (
    .clock       (clk),
    .enable      (fold_valid),
    .test_enable (scan_en),
    .gated_clock (predict_clock)
  );

  always @(posedge predict_clock) begin
    predict_a15 <= a_residue15;
    predict_b15 <= b_residue15;
    predict_a63 <= a_residue63;
    predict_b63 <= b_residue63;
  end

  // A3: element carry count
  wire [16*5-1:0] carry_terms;
  wire [9:0]      carry_reduced;

  generate
    for (nibble = 0; nibble < 16; nibble = nibble + 1) begin : carry_bit
      assign carry_terms[5*nibble +: 5] = {4'd0, predict_carry[nibble]};
    end
  endgenerate

  vxu_csa_tree #(
    .INPUTS(16),
    .OUTPUTS(2),
    .WIDTH(5)
  ) carry_tree (
    .terms(carry_terms),
    .reduced(carry_reduced)
  );

  wire [4:0] carry_count = carry_reduced[4:0] + carry_reduced[9:5];

  // A3: element count of SUB, mod 15
  reg [3:0] carry_in_count;

  always @* begin
    case (predict_size)
      3'd1:    carry_in_count = 4'd8;
      3'd2:    carry_in_count = 4'd4;
      3'd3:    carry_in_count = 4'd2;
      default: carry_in_count = 4'd1;
    endcase
  end

  // A3: binary prediction, A +- B + carries in - carries out
  // Negation in one's complement is inversion.
  wire [3:0] predicted15;

  vxu_eac_adder #(
    .TERMS(5),
    .WIDTH(4)
  ) binary_predict (
    .terms({predict_a15,
            predict_b15 ^ {4{predict_subtract}},
            carry_in_count & {4{predict_subtract}},
            ~carry_count[3:0],
            3'b111, ~carry_count[4]}),
    .sum(predicted15)
  );

  // A3: decimal prediction
  // An effective addition gives S(A) + S(B), less one when the carry out of
  // the top digit was dropped. A subtraction gives S(A) - S(B) when A is the
  // larger magnitude and S(B) - S(A) otherwise.
  wire       negate_a  = predict_decimal_subtract & ~predict_decimal_carry;
  wire       negate_b  = predict_decimal_subtract & predict_decimal_carry;
  wire       overflow  = ~predict_decimal_subtract & predict_decimal_carry;
  wire [5:0] predicted63;

  vxu_eac_adder #(
    .TERMS(3),
    .WIDTH(6)
  ) decimal_predict (
    .terms({predict_a63 ^ {6{negate_a}},
            predict_b63 ^ {6{negate_b}},
            {5{overflow}}, 1'b0}),
    .sum(predicted63)
  );

  reg [3:0] result_predicted15;
  reg [5:0] result_predicted63;

  wire result_clock;

  vxu_clock_gate u_result_gate (
    .clock       (clk),
    .enable      (predict_valid),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always @(posedge result_clock) begin
    result_predicted15 <= predicted15;
    result_predicted63 <= predicted63;
  end

  // A4: result nibble sum
  wire [32*9-1:0] result_terms;
  wire [17:0]     result_reduced;

  generate
    for (nibble = 0; nibble < 32; nibble = nibble + 1) begin : result_nibble
      if (nibble == 0) begin : sign
        assign result_terms[8:0] = {5'd0, result[3:0] & {4{result_binary}}};
      end else begin : digit
        assign result_terms[9*nibble +: 9] = {5'd0, result[4*nibble +: 4]};
      end
    end
  endgenerate

  vxu_csa_tree #(
    .INPUTS(32),
    .OUTPUTS(2),
    .WIDTH(9)
  ) result_tree (
    .terms(result_terms),
    .reduced(result_reduced)
  );

  reg [17:0] check_sum;
  reg [3:0]  check_predicted15;
  reg [5:0]  check_predicted63;

  wire check_clock;

  vxu_clock_gate u_check_gate (
    .clock       (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clock (check_clock)
  );

  always @(posedge check_clock) begin
    check_sum         <= result_reduced;
    check_predicted15 <= result_predicted15;
    check_predicted63 <= result_predicted63;
  end

  // CK: prediction less result residue
  // Zero comes out as 0000 or 1111 from the end-around-carry adder, and a
  // multiple of 9 mod 63 as one of eight codes, so both compares accept
  // every code of zero.
  wire [3:0] difference15;
  wire [5:0] difference63;

  vxu_eac_adder #(
    .TERMS(7),
    .WIDTH(4)
  ) binary_compare (
    .terms({check_predicted15,
            ~check_sum[3:0], ~check_sum[7:4], 3'b111, ~check_sum[8],
            ~check_sum[12:9], ~check_sum[16:13], 3'b111, ~check_sum[17]}),
    .sum(difference15)
  );

  vxu_eac_adder #(
    .TERMS(5),
    .WIDTH(6)
  ) decimal_compare (
    .terms({check_predicted63,
            ~check_sum[5:0], 3'b111, ~check_sum[8:6],
            ~check_sum[14:9], 3'b111, ~check_sum[17:15]}),
    .sum(difference63)
  );

  assign binary_match = (difference15 == 4'd0) | (difference15 == 4'd15);

  assign decimal_match = (difference63 == 6'd0) | (difference63 == 6'd9) | (difference63 == 6'd18) | (difference63 == 6'd27) | (difference63 == 6'd36) | (difference63 == 6'd45) | (difference63 == 6'd54) | (difference63 == 6'd63);

endmodule

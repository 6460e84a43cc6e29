// Add pipe. A1 checks operand parity, decodes the decimal signs and digits,
// and forms the generate and propagate bits, with B inverted for SUB and for
// a decimal subtraction and every digit of A biased by 6 for a decimal
// addition. A2 is a single 128-bit parallel-prefix adder whose carries are
// cut at element boundaries for ADD and SUB and run end-around for a decimal
// subtraction. A3 corrects the decimal digits and sets sign and status, and
// A4 drives the working file with freshly generated parity. The residue and
// sign checks finish one cycle after the write.
module vxu_adder #(
  parameter TAG_WIDTH = 4
) (
  input                  clk,
  input                  reset,
  input                  flush,
  input                  scan_en,

  input                  in_valid,
  input  [TAG_WIDTH-1:0] in_tag,
  input                  in_injected,
  input  [1:0]           in_kind,
  input  [2:0]           in_size,
  input  [143:0]         in_a,
  input  [143:0]         in_b,

  input                  check_operand_enable,
  input                  check_binary_enable,
  input                  check_decimal_enable,
  input                  check_sign_enable,

  input                  inject_armed,
  input  [3:0]           inject_target,
  input  [3:0]           inject_byte,
  input  [2:0]           inject_bit,
  output                 inject_taken,

  output                 wr_valid,
  output [TAG_WIDTH-1:0] wr_tag,
  output [143:0]         wr_word,
  output [2:0]           wr_status,
  output                 wr_injected,
  output [1:0]           wr_error_operand,

  output                 ck_valid,
  output [TAG_WIDTH-1:0] ck_tag,
  output                 ck_error_binary,
  output                 ck_error_decimal,
  output                 ck_error_sign
);

  localparam [3:0] TARGET_BINARY  = 4'd3;
  localparam [3:0] TARGET_DECIMAL = 4'd4;
  localparam [3:0] TARGET_SIGN    = 4'd5;

  localparam [3:0] SIGN_PLUS  = 4'hC;
  localparam [3:0] SIGN_MINUS = 4'hD;

  integer lane;
  integer nibble;
  integer distance;
  integer position;

  // A1: operation decode
  wire binary   = ~in_kind[1];
  wire decimal  = in_kind[1];
  wire subtract = in_kind[0];

  // A1: operand parity
  reg [15:0] bad_a;
  reg [15:0] bad_b;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      bad_a[lane] = ~^{in_a[128+lane], in_a[8*lane +: 8]};
      bad_b[lane] = ~^{in_b[128+lane], in_b[8*lane +: 8]};
    end
  end

  wire [1:0] error_operand = {check_operand_enable & (|bad_b), check_operand_enable & (|bad_a)};

  // A1: decimal signs
  wire a_negative         = in_a[0];
  wire b_negative         = in_b[0] ^ subtract;
  wire effective_subtract = a_negative ^ b_negative;

  // A1: digit and sign validity
  reg digit_invalid;

  always @* begin
    digit_invalid = 1'b0;
    for (nibble = 1; nibble < 32; nibble = nibble + 1) begin
      digit_invalid = digit_invalid | (in_a[4*nibble+3] & (in_a[4*nibble+2] | in_a[4*nibble+1]));
      digit_invalid = digit_invalid | (in_b[4*nibble+3] & (in_b[4*nibble+2] | in_b[4*nibble+1]));
    end
  end

  wire invalid = decimal & ((in_a[3:1] != 3'b110) | (in_b[3:1] != 3'b110) | digit_invalid);

  // A1: operand preparation
  // The sign nibble does not take part in a decimal sum. It is made to
  // propagate, so the end-around carry enters at bit 0 and reaches digit 0.
  wire invert_b = binary ? subtract : effective_subtract;
  wire bias_a   = decimal & ~effective_subtract;

  reg [127:0] a_prepared;
  reg [127:0] b_prepared;

  always @* begin
    for (nibble = 1; nibble < 32; nibble = nibble + 1)
      a_prepared[4*nibble +: 4] = bias_a ? in_a[4*nibble +: 4] + 4'd6 : in_a[4*nibble +: 4];
    a_prepared[3:0] = decimal ? 4'hF : in_a[3:0];
    b_prepared      = in_b[127:0] ^ {128{invert_b}};
    b_prepared[3:0] = decimal ? 4'h0 : b_prepared[3:0];
  end

  wire [127:0] generate_bit  = a_prepared & b_prepared;
  wire [127:0] propagate_bit = a_prepared ^ b_prepared;

  // A1: element boundaries
  // Byte k starts an element when k is a multiple of the element's byte
  // count. The carry-in of SUB is folded into the start bit, and the start
  // bit stops propagation from the element below. For 128-bit elements the
  // shift wraps to zero and the mask becomes 1111, as it should.
  wire [3:0] element_mask = (4'b1 << in_size) - 4'b1;

  reg [15:0]  element_start;
  reg [15:0]  start_sum;
  reg [127:0] segment_generate;
  reg [127:0] segment_propagate;

  always @* begin
    segment_generate  = generate_bit;
    segment_propagate = propagate_bit;
    for (lane = 0; lane < 16; lane = lane + 1) begin
      element_start[lane] = binary & ((lane & element_mask) == 0);
      start_sum[lane]     = propagate_bit[8*lane] ^ subtract;
      if (element_start[lane]) begin
        segment_generate[8*lane]  = generate_bit[8*lane] | (propagate_bit[8*lane] & subtract);
        segment_propagate[8*lane] = 1'b0;
      end
    end
  end

  // A1: duplicate sign logic
  // The duplicate decodes the whole sign nibble where the main logic takes
  // bit 0, so no register of one copy equals one of the other and synthesis
  // cannot merge them. It also finds a zero sum from the operands.
  wire duplicate_a_negative = in_a[3:0] == SIGN_MINUS;
  wire duplicate_b_negative = (in_b[3:0] == SIGN_MINUS) ^ in_kind[0];
  wire magnitude_equal      = in_a[127:4] == in_b[127:4];
  wire magnitude_zero       = ~|{in_a[127:4], in_b[127:4]};

  // A1 to A2 registers
  reg                 a2_valid;
  reg [TAG_WIDTH-1:0] a2_tag;
  reg                 a2_injected;
  reg                 a2_binary;
  reg                 a2_subtract;
  reg [2:0]           a2_size;
  reg [1:0]           a2_error_operand;
  reg                 a2_invalid;
  reg                 a2_a_negative;
  reg                 a2_b_negative;
  reg                 a2_effective_subtract;
  reg [15:0]          a2_element_start;
  reg [15:0]          a2_start_sum;
  reg [127:0]         a2_generate;
  reg [127:0]         a2_propagate;
  reg                 a2_duplicate_a_negative;
  reg                 a2_duplicate_b_negative;
  reg                 a2_magnitude_equal;
  reg                 a2_magnitude_zero;

  always @(posedge clk) begin
    if (reset | flush)
      a2_valid <= 1'b0;
    else
      a2_valid <= in_valid;
  end

  // The stage registers load only with a valid operation, because every
  // later use of them is qualified by the stage's valid bit.
  wire a2_clock;

  vxu_clock_gate u_a2_gate (
    .clock       (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clock (a2_clock)
  );

  always @(posedge a2_clock) begin
    a2_tag                  <= in_tag;
    a2_injected             <= in_injected;
    a2_binary               <= binary;
    a2_subtract             <= subtract;
    a2_size                 <= in_size;
    a2_error_operand        <= error_operand;
    a2_invalid              <= invalid;
    a2_a_negative           <= a_negative;
    a2_b_negative           <= b_negative;
    a2_effective_subtract   <= decimal & effective_subtract;
    a2_duplicate_a_negative <= duplicate_a_negative;
    a2_duplicate_b_negative <= duplicate_b_negative;
    a2_magnitude_equal      <= magnitude_equal;
    a2_magnitude_zero       <= magnitude_zero;
    a2_element_start        <= element_start;
    a2_start_sum            <= start_sum;
    a2_generate             <= segment_generate;
    a2_propagate            <= segment_propagate;
  end

  // A2: nibble generate and propagate
  reg [31:0] nibble_generate;
  reg [31:0] nibble_propagate;
  reg [3:0]  group_g;
  reg [3:0]  group_p;

  always @* begin
    for (nibble = 0; nibble < 32; nibble = nibble + 1) begin
      group_g = a2_generate[4*nibble +: 4];
      group_p = a2_propagate[4*nibble +: 4];
      nibble_generate[nibble]  = group_g[3] | (group_p[3] & group_g[2]) | (group_p[3] & group_p[2] & group_g[1]) | (group_p[3] & group_p[2] & group_p[1] & group_g[0]);
      nibble_propagate[nibble] = &group_p;
    end
  end

  // A2: carry prefix over the 32 nibbles
  reg [31:0] prefix_generate;
  reg [31:0] prefix_propagate;
  reg [31:0] level_generate;
  reg [31:0] level_propagate;

  always @* begin
    prefix_generate  = nibble_generate;
    prefix_propagate = nibble_propagate;
    for (distance = 1; distance < 32; distance = distance * 2) begin
      level_generate  = prefix_generate;
      level_propagate = prefix_propagate;
      for (nibble = distance; nibble < 32; nibble = nibble + 1) begin
        prefix_generate[nibble]  = level_generate[nibble] | (level_propagate[nibble] & level_generate[nibble - distance]);
        prefix_propagate[nibble] = level_propagate[nibble] & level_propagate[nibble - distance];
      end
    end
  end

  // A2: end-around carry of a decimal subtraction
  // Without a carry out the digits are the nines' complement of the
  // magnitude, which A3 undoes, so no second pass through the adder is
  // needed.
  wire        end_around    = a2_effective_subtract & prefix_generate[31];
  wire [31:0] nibble_carry  = prefix_generate | (prefix_propagate & {32{end_around}});
  wire [31:0] carry_into    = {nibble_carry[30:0], end_around};

  // A2: bit carries and sum
  reg [127:0] bit_carry;
  reg [127:0] sum;
  reg [3:0]   bit_g;
  reg [3:0]   bit_p;
  reg         bit_c;

  always @* begin
    for (nibble = 0; nibble < 32; nibble = nibble + 1) begin
      bit_g = a2_generate[4*nibble +: 4];
      bit_p = a2_propagate[4*nibble +: 4];
      bit_c = carry_into[nibble];
      bit_carry[4*nibble]   = bit_c;
      bit_carry[4*nibble+1] = bit_g[0] | (bit_p[0] & bit_c);
      bit_carry[4*nibble+2] = bit_g[1] | (bit_p[1] & bit_g[0]) | (bit_p[1] & bit_p[0] & bit_c);
      bit_carry[4*nibble+3] = bit_g[2] | (bit_p[2] & bit_g[1]) | (bit_p[2] & bit_p[1] & bit_g[0]) | (bit_p[2] & bit_p[1] & bit_p[0] & bit_c);
    end
    sum = a2_propagate ^ bit_carry;
    for (lane = 0; lane < 16; lane = lane + 1)
      if (a2_element_start[lane])
        sum[8*lane] = a2_start_sum[lane];
  end

  // A2: duplicate effective operation
  wire duplicate_subtract = a2_duplicate_a_negative ^ a2_duplicate_b_negative;
  wire duplicate_zero     = duplicate_subtract ? a2_magnitude_equal : a2_magnitude_zero;

  // A2 to A3 registers
  reg                 a3_valid;
  reg [TAG_WIDTH-1:0] a3_tag;
  reg                 a3_injected;
  reg                 a3_binary;
  reg                 a3_subtract;
  reg [2:0]           a3_size;
  reg [1:0]           a3_error_operand;
  reg                 a3_invalid;
  reg                 a3_a_negative;
  reg                 a3_b_negative;
  reg                 a3_effective_subtract;
  reg [15:0]          a3_element_start;
  reg                 a3_duplicate_a_negative;
  reg                 a3_duplicate_b_negative;
  reg                 a3_duplicate_subtract;
  reg                 a3_duplicate_zero;
  reg [127:0]         a3_sum;
  reg [31:0]          a3_nibble_carry;

  always @(posedge clk) begin
    if (reset | flush)
      a3_valid <= 1'b0;
    else
      a3_valid <= a2_valid;
  end

  wire a3_clock;

  vxu_clock_gate u_a3_gate (
    .clock       (clk),
    .enable      (a2_valid),
    .test_enable (scan_en),
    .gated_clock (a3_clock)
  );

  always @(posedge a3_clock) begin
    a3_tag                  <= a2_tag;
    a3_injected             <= a2_injected;
    a3_binary               <= a2_binary;
    a3_subtract             <= a2_subtract;
    a3_size                 <= a2_size;
    a3_error_operand        <= a2_error_operand;
    a3_invalid              <= a2_invalid;
    a3_a_negative           <= a2_a_negative;
    a3_b_negative           <= a2_b_negative;
    a3_effective_subtract   <= a2_effective_subtract;
    a3_duplicate_a_negative <= a2_duplicate_a_negative;
    a3_duplicate_b_negative <= a2_duplicate_b_negative;
    a3_duplicate_subtract   <= duplicate_subtract;
    a3_duplicate_zero       <= duplicate_zero;
    a3_element_start        <= a2_element_start;
    a3_sum                  <= sum;
    a3_nibble_carry         <= nibble_carry;
  end

  // A3: decimal digit correction
  // A digit that did not carry holds its value plus 6. After a decimal
  // subtraction without a carry out, every digit is complemented to 9 - d.
  wire carry_out  = a3_nibble_carry[31];
  wire complement = a3_effective_subtract & ~carry_out;

  reg [127:4] digits;
  reg [3:0]   corrected;

  always @* begin
    for (nibble = 1; nibble < 32; nibble = nibble + 1) begin
      corrected = a3_nibble_carry[nibble] ? a3_sum[4*nibble +: 4] : a3_sum[4*nibble +: 4] + 4'd10;
      digits[4*nibble +: 4] = complement ? 4'd9 - corrected : corrected;
    end
  end

  // A3: decimal sign
  // A zero sum is plus, except when it is the truncated sum of an overflow.
  wire digits_zero = ~|digits;
  wire negative    = carry_out ? a3_a_negative : (a3_b_negative & ~digits_zero);

  wire [127:0] decimal_word = a3_invalid ? {124'd0, SIGN_PLUS} : {digits, 3'b110, negative};
  wire [127:0] result       = a3_binary ? a3_sum : decimal_word;

  // A3: status
  reg [15:0] element_carry;
  reg [15:0] element_borrow;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      if (lane == 15) begin
        element_carry[lane]  = a3_nibble_carry[2*lane+1];
        element_borrow[lane] = ~a3_nibble_carry[2*lane+1];
      end else begin
        element_carry[lane]  = a3_nibble_carry[2*lane+1] & a3_element_start[lane+1];
        element_borrow[lane] = ~a3_nibble_carry[2*lane+1] & a3_element_start[lane+1];
      end
    end
  end

  wire status_invalid  = ~a3_binary & a3_invalid;
  wire status_overflow = ~a3_binary & ~a3_invalid & ~a3_effective_subtract & carry_out;
  wire status_carry    = a3_binary & (a3_subtract ? (|element_borrow) : (|element_carry));

  // A3: duplicate result sign
  wire duplicate_negative = carry_out ? a3_duplicate_a_negative : (a3_duplicate_b_negative & ~a3_duplicate_zero);
  wire [3:0] duplicate_sign = (a3_invalid | ~duplicate_negative) ? SIGN_PLUS : SIGN_MINUS;

  // A3: error injection
  wire inject_ready = inject_armed & a3_valid & ~flush;
  wire inject_data  = inject_ready & ((inject_target == TARGET_BINARY) ? a3_binary : ((inject_target == TARGET_DECIMAL) & ~a3_binary & ~a3_invalid));
  wire inject_sign  = inject_ready & (inject_target == TARGET_SIGN) & ~a3_binary & ~a3_invalid;
  wire inject_hit   = inject_data | inject_sign;

  reg [127:0] inject_flip;

  always @* begin
    for (position = 0; position < 128; position = position + 1)
      inject_flip[position] = inject_data & ({inject_byte, inject_bit} == position);
    for (position = 0; position < 4; position = position + 1)
      inject_flip[position] = inject_flip[position] | (inject_sign & (inject_bit[1:0] == position));
  end

  assign inject_taken = inject_hit;

  // A3 to A4 registers
  reg                 a4_valid;
  reg [TAG_WIDTH-1:0] a4_tag;
  reg                 a4_injected;
  reg                 a4_binary;
  reg                 a4_invalid;
  reg                 a4_effective_subtract;
  reg [1:0]           a4_error_operand;
  reg [2:0]           a4_status;
  reg [3:0]           a4_duplicate_sign;
  reg                 a4_duplicate_subtract;
  reg [127:0]         a4_result;

  always @(posedge clk) begin
    if (reset | flush)
      a4_valid <= 1'b0;
    else
      a4_valid <= a3_valid;
  end

  wire a4_clock;

  vxu_clock_gate u_a4_gate (
    .clock       (clk),
    .enable      (a3_valid),
    .test_enable (scan_en),
    .gated_clock (a4_clock)
  );

  always @(posedge a4_clock) begin
    a4_tag                <= a3_tag;
    a4_injected           <= a3_injected | inject_hit;
    a4_binary             <= a3_binary;
    a4_invalid            <= a3_invalid;
    a4_effective_subtract <= a3_effective_subtract;
    a4_error_operand      <= a3_error_operand;
    a4_status             <= {status_carry, status_overflow, status_invalid};
    a4_duplicate_sign     <= duplicate_sign;
    a4_duplicate_subtract <= a3_duplicate_subtract;
    a4_result             <= result ^ inject_flip;
  end

  // A4: result parity
  reg [15:0] result_parity;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1)
      result_parity[lane] = ~^a4_result[8*lane +: 8];
  end

  assign wr_valid         = a4_valid;
  assign wr_tag           = a4_tag;
  assign wr_word          = {result_parity, a4_result};
  assign wr_status        = a4_status;
  assign wr_injected      = a4_injected;
  assign wr_error_operand = a4_error_operand & {2{a4_valid}};

  // A4: sign compare
  // The effective operation is not compared for invalid operands, whose
  // sign nibbles the two copies decode differently.
  wire sign_mismatch = (a4_result[3:0] != a4_duplicate_sign) | (~a4_invalid & (a4_effective_subtract != a4_duplicate_subtract));

  // residue checks
  wire binary_match;
  wire decimal_match;

  vxu_residue residue (
    .clk                      (clk),
    .scan_en                  (scan_en),
    .operand_valid            (in_valid),
    .operand_a                (in_a[127:0]),
    .operand_b                (in_b[127:0]),
    .operand_binary           (binary),
    .fold_valid               (a2_valid),
    .predict_valid            (a3_valid),
    .predict_subtract         (a3_subtract),
    .predict_size             (a3_size),
    .predict_carry            (element_carry),
    .predict_decimal_subtract (a3_effective_subtract),
    .predict_decimal_carry    (carry_out),
    .result_valid             (a4_valid),
    .result                   (a4_result),
    .result_binary            (a4_binary),
    .binary_match             (binary_match),
    .decimal_match            (decimal_match)
  );

  // A4 to CK registers
  reg                 check_valid;
  reg [TAG_WIDTH-1:0] check_tag;
  reg                 check_binary;
  reg                 check_invalid;
  reg                 check_sign_mismatch;

  always @(posedge clk) begin
    if (reset | flush)
      check_valid <= 1'b0;
    else
      check_valid <= a4_valid;
  end

  wire check_clock;

  vxu_clock_gate u_check_gate (
    .clock       (clk),
    .enable      (a4_valid),
    .test_enable (scan_en),
    .gated_clock (check_clock)
  );

  always @(posedge check_clock) begin
    check_tag           <= a4_tag;
    check_binary        <= a4_binary;
    check_invalid       <= a4_invalid;
    check_sign_mismatch <= ~a4_binary & sign_mismatch;
  end

  // CK: checker outcome
  reg                 ck_valid_q;
  reg [TAG_WIDTH-1:0] ck_tag_q;
  reg                 ck_error_binary_q;
  reg                 ck_error_decimal_q;
  reg                 ck_error_sign_q;

  always @(posedge clk) begin
    if (reset | flush)
      ck_valid_q <= 1'b0;
    else
      ck_valid_q <= check_valid;
  end

  wire ck_clock;

  vxu_clock_gate u_ck_gate (
    .clock       (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clock (ck_clock)
  );

  always @(posedge ck_clock) begin
    ck_tag_q           <= check_tag;
    ck_error_binary_q  <= check_binary_enable & check_binary & ~binary_match;
    ck_error_decimal_q <= check_decimal_enable & ~check_binary & ~check_invalid & ~decimal_match;
    ck_error_sign_q    <= check_sign_enable & check_sign_mismatch;
  end

  assign ck_valid         = ck_valid_q;
  assign ck_tag           = ck_tag_q;
  assign ck_error_binary  = ck_error_binary_q & ck_valid_q;
  assign ck_error_decimal = ck_error_decimal_q & ck_valid_q;
  assign ck_error_sign    = ck_error_sign_q & ck_valid_q;

endmodule

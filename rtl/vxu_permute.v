// Permute pipe. P1 checks operand and load parity and moves whole bytes
// through a one-hot crossbar, each byte together with its parity bit. P2
// shifts the word by 0 to 7 bits and predicts the parity of every result
// byte from its source parity and the bits crossing its two boundaries. P3
// only drives the working file, and the prediction is checked in the
// following cycle from a registered copy of the result.
module vxu_permute #(
  parameter TAG_WIDTH = 4
) (
  input                  clk,
  input                  reset,
  input                  flush,
  input                  scan_en,

  input                  in_valid,
  input  [TAG_WIDTH-1:0] in_tag,
  input                  in_injected,
  input  [2:0]           in_kind,
  input                  in_right,
  input  [2:0]           in_use,
  input  [143:0]         in_a,
  input  [143:0]         in_b,
  input  [143:0]         in_c,
  input  [143:0]         in_load,
  input                  in_load_valid,

  input                  check_operand_enable,
  input                  check_load_enable,
  input                  check_predict_enable,

  input                  inject_armed,
  input  [3:0]           inject_target,
  input  [3:0]           inject_byte,
  input  [2:0]           inject_bit,
  output                 inject_taken,

  output                 wr_valid,
  output [TAG_WIDTH-1:0] wr_tag,
  output [143:0]         wr_word,
  output                 wr_injected,
  output [2:0]           wr_error_operand,
  output                 wr_error_load,

  output                 ck_valid,
  output [TAG_WIDTH-1:0] ck_tag,
  output                 ck_error_predict
);

  localparam [2:0] KIND_MOVE   = 3'd0;
  localparam [2:0] KIND_LOAD   = 3'd1;
  localparam [2:0] KIND_STORE  = 3'd2;
  localparam [2:0] KIND_PERM   = 3'd3;
  localparam [2:0] KIND_SHIFT  = 3'd4;
  localparam [2:0] KIND_ROTATE = 3'd5;

  localparam [3:0] TARGET_PERMUTE = 4'd2;

  integer lane;
  integer source;
  integer offset;
  integer position;

  // P1: operation decode
  wire kind_pass     = (in_kind == KIND_MOVE) | (in_kind == KIND_STORE);
  wire kind_load     = in_kind == KIND_LOAD;
  wire kind_perm     = in_kind == KIND_PERM;
  wire kind_shift    = in_kind == KIND_SHIFT;
  wire kind_rotate   = in_kind == KIND_ROTATE;
  wire kind_reserved = in_kind[2] & in_kind[1];
  wire kind_bits     = kind_shift | kind_rotate;

  // P1: operand and load parity
  reg [15:0] bad_a;
  reg [15:0] bad_b;
  reg [15:0] bad_c;
  reg [15:0] bad_load;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      bad_a[lane]    = ~^{in_a[128+lane], in_a[8*lane +: 8]};
      bad_b[lane]    = ~^{in_b[128+lane], in_b[8*lane +: 8]};
      bad_c[lane]    = ~^{in_c[128+lane], in_c[8*lane +: 8]};
      bad_load[lane] = ~^{in_load[128+lane], in_load[8*lane +: 8]};
    end
  end

  wire [2:0] error_operand;

  assign error_operand[0] = check_operand_enable & in_use[0] & (|bad_a);
  assign error_operand[1] = check_operand_enable & in_use[1] & (|bad_b);
  assign error_operand[2] = check_operand_enable & in_use[2] & (|bad_c);

  wire error_load = check_load_enable & kind_load & (~in_load_valid | (|bad_load));

  // P1: byte rotation amount
  wire [3:0] byte_amount = in_c[6:3];
  wire [2:0] bit_amount  = kind_bits ? in_c[2:0] : 3'd0;

  wire left_any   = kind_bits & ~in_right;
  wire right_any  = kind_bits & in_right;
  wire left_wrap  = kind_rotate & ~in_right;
  wire right_wrap = kind_rotate & in_right;

  reg [15:0] amount_hot;

  always @* begin
    for (offset = 0; offset < 16; offset = offset + 1)
      amount_hot[offset] = byte_amount == offset;
  end

  // P1: one-hot source select of every result byte
  // Sources 0 to 15 are the bytes of A and 16 to 31 those of B. Bytes that
  // come from beyond either end of the word are wrapped for ROTATE and
  // left empty for SHIFT.
  reg [31:0] lane_select [0:15];
  reg [15:0] lane_fill;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      for (source = 0; source < 32; source = source + 1)
        lane_select[lane][source] = kind_perm & (in_c[8*lane +: 5] == source);
      lane_select[lane][lane] = lane_select[lane][lane] | kind_pass;
      for (source = 0; source < 16; source = source + 1) begin
        if (source <= lane)
          lane_select[lane][source] = lane_select[lane][source] | (left_any & amount_hot[lane - source]);
        else
          lane_select[lane][source] = lane_select[lane][source] | (left_wrap & amount_hot[lane - source + 16]);
        if (source >= lane)
          lane_select[lane][source] = lane_select[lane][source] | (right_any & amount_hot[source - lane]);
        else
          lane_select[lane][source] = lane_select[lane][source] | (right_wrap & amount_hot[source - lane + 16]);
      end
      lane_fill[lane] = kind_reserved | (kind_shift & (in_right ? (byte_amount > 15 - lane) : (byte_amount > lane)));
    end
  end

  // P1: crossbar
  // An empty byte is zero with parity 1. A reserved operation gives an all
  // empty word, so its copy passes the prediction check.
  reg [8:0] lane_word [0:15];

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      lane_word[lane] = {9{kind_load}} & {in_load[128+lane], in_load[8*lane +: 8]};
      for (source = 0; source < 16; source = source + 1) begin
        lane_word[lane] = lane_word[lane] | ({9{lane_select[lane][source]}} & {in_a[128+source], in_a[8*source +: 8]});
        lane_word[lane] = lane_word[lane] | ({9{lane_select[lane][source+16]}} & {in_b[128+source], in_b[8*source +: 8]});
      end
      lane_word[lane][8] = lane_word[lane][8] | lane_fill[lane];
    end
  end

  // P1: bit shifter controls
  // Result bit i takes bit i + offset - 7 of the byte-rotated word, and
  // each byte loses the bits under cross_mask to its neighbour.
  reg [14:0] offset_select;
  reg [7:0]  cross_mask;

  always @* begin
    for (offset = 0; offset < 15; offset = offset + 1)
      offset_select[offset] = in_right ? (offset == 7 + bit_amount) : (offset == 7 - bit_amount);
    for (position = 0; position < 8; position = position + 1)
      cross_mask[position] = in_right ? (position < bit_amount) : (position >= 8 - bit_amount);
  end

  // P1 to P2 registers
  reg                 p2_valid;
  reg [TAG_WIDTH-1:0] p2_tag;
  reg                 p2_injected;
  reg                 p2_reserved;
  reg [2:0]           p2_error_operand;
  reg                 p2_error_load;
  reg                 p2_right;
  reg                 p2_rotate;
  reg [14:0]          p2_offset_select;
  reg [7:0]           p2_cross_mask;
  reg [127:0]         p2_data;
  reg [15:0]          p2_parity;

  always @(posedge clk) begin
    if (reset | flush)
      p2_valid <= 1'b0;
    else
      p2_valid <= in_valid;
  end

  // The stage registers load only with a valid operation, because every
  // later use of them is qualified by the stage's valid bit.
  wire p2_clock;

  vxu_clock_gate u_p2_gate (
    .clock       (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clock (p2_clock)
  );

  always @(posedge p2_clock) begin
    p2_tag           <= in_tag;
    p2_injected      <= in_injected;
    p2_reserved      <= kind_reserved;
    p2_error_operand <= error_operand;
    p2_error_load    <= error_load;
    p2_right         <= in_right;
    p2_rotate        <= kind_rotate;
    p2_offset_select <= offset_select;
    p2_cross_mask    <= cross_mask;
    for (lane = 0; lane < 16; lane = lane + 1) begin
      p2_data[8*lane +: 8] <= lane_word[lane][7:0];
      p2_parity[lane]      <= lane_word[lane][8];
    end
  end

  // P2: bit shifter
  wire [141:0] extended = {p2_data[6:0] & {7{p2_rotate}}, p2_data, p2_data[127:121] & {7{p2_rotate}}};

  reg [127:0] shifted;

  always @* begin
    for (position = 0; position < 128; position = position + 1) begin
      shifted[position] = 1'b0;
      for (offset = 0; offset < 15; offset = offset + 1)
        shifted[position] = shifted[position] | (p2_offset_select[offset] & extended[position + offset]);
    end
  end

  // P2: parity prediction
  reg [15:0] leaving;
  reg [15:0] entering;
  reg [15:0] predicted;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1)
      leaving[lane] = ^(p2_data[8*lane +: 8] & p2_cross_mask);
    for (lane = 0; lane < 16; lane = lane + 1) begin
      if (p2_right)
        entering[lane] = (lane == 15) ? (p2_rotate & leaving[0]) : leaving[lane + 1];
      else
        entering[lane] = (lane == 0) ? (p2_rotate & leaving[15]) : leaving[lane - 1];
    end
    predicted = p2_parity ^ leaving ^ entering;
  end

  // P2: error injection after prediction
  wire inject_hit = inject_armed & (inject_target == TARGET_PERMUTE) & p2_valid & ~p2_reserved & ~flush;

  reg [127:0] inject_flip;

  always @* begin
    for (position = 0; position < 128; position = position + 1)
      inject_flip[position] = inject_hit & ({inject_byte, inject_bit} == position);
  end

  assign inject_taken = inject_hit;

  // P2 to P3 registers
  reg                 p3_valid;
  reg [TAG_WIDTH-1:0] p3_tag;
  reg                 p3_injected;
  reg [2:0]           p3_error_operand;
  reg                 p3_error_load;
  reg [127:0]         p3_data;
  reg [15:0]          p3_parity;

  always @(posedge clk) begin
    if (reset | flush)
      p3_valid <= 1'b0;
    else
      p3_valid <= p2_valid;
  end

  wire p3_clock;

  vxu_clock_gate u_p3_gate (
    .clock       (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clock (p3_clock)
  );

  always @(posedge p3_clock) begin
    p3_tag           <= p2_tag;
    p3_injected      <= p2_injected | inject_hit;
    p3_error_operand <= p2_error_operand;
    p3_error_load    <= p2_error_load;
    p3_data          <= shifted ^ inject_flip;
    p3_parity        <= predicted;
  end

  // P3: write port
  assign wr_valid         = p3_valid;
  assign wr_tag           = p3_tag;
  assign wr_word          = {p3_parity, p3_data};
  assign wr_injected      = p3_injected;
  assign wr_error_operand = p3_error_operand & {3{p3_valid}};
  assign wr_error_load    = p3_error_load & p3_valid;

  // check copy, loaded as the working file takes the word
  reg                 check_valid;
  reg [TAG_WIDTH-1:0] check_tag;
  reg [143:0]         check_word;

  always @(posedge clk) begin
    if (reset | flush)
      check_valid <= 1'b0;
    else
      check_valid <= p3_valid;
  end

  wire check_clock;

  vxu_clock_gate u_check_gate (
    .clock       (clk),
    .enable      (p3_valid),
    .test_enable (scan_en),
    .gated_clock (check_clock)
  );

  always @(posedge check_clock) begin
    check_tag  <= p3_tag;
    check_word <= wr_word;
  end

  // CK: parity of every result byte against its prediction
  reg [15:0] bad_result;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1)
      bad_result[lane] = ~^{check_word[128+lane], check_word[8*lane +: 8]};
  end

  reg                 ck_valid_q;
  reg [TAG_WIDTH-1:0] ck_tag_q;
  reg                 ck_error_predict_q;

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
    ck_error_predict_q <= check_predict_enable & (|bad_result);
  end

  assign ck_valid         = ck_valid_q;
  assign ck_tag           = ck_tag_q;
  assign ck_error_predict = ck_error_predict_q & ck_valid_q;

endmodule

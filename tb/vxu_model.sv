// Lousada-VXU reference model of the architected behaviour

`timescale 1ns/1ps

// Threads of the design under test: 2 for vxu, 4 for the derivative vxu_t4.
// The bench of vxu_t4 defines VXU_THREADS=4 (design_t4.json).
`ifndef VXU_THREADS
`define VXU_THREADS 2
`endif

package vxu_model_pkg;

  localparam int THREADS = `VXU_THREADS;
  localparam int THREAD_BITS = THREADS > 2 ? 2 : 1;
  typedef logic [THREAD_BITS-1:0] thread_t;

  typedef struct packed {
    logic [15:0]  parity;
    logic [127:0] data;
  } vxu_word_t;

  // status bits
  localparam logic [3:0] STATUS_DINV    = 4'b0001;
  localparam logic [3:0] STATUS_DOVF    = 4'b0010;
  localparam logic [3:0] STATUS_CARRY   = 4'b0100;
  localparam logic [3:0] STATUS_ILLEGAL = 4'b1000;

  // operation classes
  localparam logic [3:0] CLASS_MOVE   = 4'd0;
  localparam logic [3:0] CLASS_LOAD   = 4'd1;
  localparam logic [3:0] CLASS_STORE  = 4'd2;
  localparam logic [3:0] CLASS_PERM   = 4'd3;
  localparam logic [3:0] CLASS_SHIFT  = 4'd4;
  localparam logic [3:0] CLASS_ROTATE = 4'd5;
  localparam logic [3:0] CLASS_ADD    = 4'd6;
  localparam logic [3:0] CLASS_SUB    = 4'd7;
  localparam logic [3:0] CLASS_DADD   = 4'd8;
  localparam logic [3:0] CLASS_DSUB   = 4'd9;

  typedef struct packed {
    logic reserved;
    logic uses_a;
    logic uses_b;
    logic uses_c;
    logic writes;
    logic add_pipe;
    logic is_load;
    logic is_store;
    logic is_binary;
    logic is_decimal;
  } vxu_info_t;

  function automatic logic [15:0] odd_parity(logic [127:0] data);
    /* verilator no_inline_task */
    logic [15:0] parity;
    for (int k = 0; k < 16; k++)
      parity[k] = ~^data[8*k +: 8];
    return parity;
  endfunction

  function automatic vxu_word_t make_word(logic [127:0] data);
    /* verilator no_inline_task */
    vxu_word_t word;
    word.data = data;
    word.parity = odd_parity(data);
    return word;
  endfunction

  function automatic vxu_info_t decode(logic [7:0] opcode);
    /* verilator no_inline_task */
    vxu_info_t info;
    logic [3:0] op_class;
    op_class = opcode[7:4];
    info = '0;
    case (op_class)
      CLASS_MOVE: begin
        info.uses_a = 1;
        info.writes = 1;
      end
      CLASS_LOAD: begin
        info.writes = 1;
        info.is_load = 1;
      end
      CLASS_STORE: begin
        info.uses_a = 1;
        info.is_store = 1;
      end
      CLASS_PERM: begin
        info.uses_a = 1;
        info.uses_b = 1;
        info.uses_c = 1;
        info.writes = 1;
      end
      CLASS_SHIFT, CLASS_ROTATE: begin
        info.uses_a = 1;
        info.uses_c = 1;
        info.writes = 1;
      end
      CLASS_ADD, CLASS_SUB: begin
        if (opcode[2:0] > 3'd4) begin
          info.reserved = 1;
        end else begin
          info.uses_a = 1;
          info.uses_b = 1;
          info.writes = 1;
          info.add_pipe = 1;
          info.is_binary = 1;
        end
      end
      CLASS_DADD, CLASS_DSUB: begin
        info.uses_a = 1;
        info.uses_b = 1;
        info.writes = 1;
        info.add_pipe = 1;
        info.is_decimal = 1;
      end
      default: info.reserved = 1;
    endcase
    return info;
  endfunction

  // Element-wise binary add or subtract, element of 8 << size bits
  function automatic void binary_op(input logic [127:0] a, input logic [127:0] b,
                                    input logic [2:0] size, input logic subtract,
                                    output logic [127:0] result, output logic carry);
    /* verilator no_inline_task */
    int width;
    logic [128:0] mask;
    logic [128:0] element_a;
    logic [128:0] element_b;
    logic [128:0] sum;
    width = 8 << size;
    mask = (129'd1 << width) - 129'd1;
    result = '0;
    carry = 0;
    for (int e = 0; e < 128 / width; e++) begin
      element_a = ({1'b0, a} >> (e * width)) & mask;
      element_b = ({1'b0, b} >> (e * width)) & mask;
      if (subtract) begin
        sum = element_a - element_b;
        if (element_a < element_b)
          carry = 1;
      end else begin
        sum = element_a + element_b;
        if (sum[width])
          carry = 1;
      end
      result = result | 128'((sum & mask) << (e * width));
    end
  endfunction

  // Packed decimal, done digit by digit on arrays
  function automatic void decimal_op(input logic [127:0] a, input logic [127:0] b,
                                     input logic subtract,
                                     output logic [127:0] result, output logic [3:0] status);
    /* verilator no_inline_task */
    int digit_a [31];
    int digit_b [31];
    int digit_r [32];
    int negative_a;
    int negative_b;
    int negative_r;
    int larger;
    int carry;
    int value;
    bit invalid;
    bit zero;

    invalid = 0;
    for (int i = 0; i < 31; i++) begin
      digit_a[i] = int'(a[4*i+4 +: 4]);
      digit_b[i] = int'(b[4*i+4 +: 4]);
      if (digit_a[i] > 9 || digit_b[i] > 9)
        invalid = 1;
    end
    case (a[3:0])
      4'hC: negative_a = 0;
      4'hD: negative_a = 1;
      default: invalid = 1;
    endcase
    case (b[3:0])
      4'hC: negative_b = 0;
      4'hD: negative_b = 1;
      default: invalid = 1;
    endcase

    if (invalid) begin
      result = 128'hC;
      status = STATUS_DINV;
      return;
    end

    if (subtract)
      negative_b = 1 - negative_b;

    if (negative_a == negative_b) begin
      carry = 0;
      for (int i = 0; i < 31; i++) begin
        value = digit_a[i] + digit_b[i] + carry;
        carry = value / 10;
        digit_r[i] = value % 10;
      end
      digit_r[31] = carry;
      negative_r = negative_a;
    end else begin
      // magnitude compare from the top digit: 1 A, 2 B, 0 equal
      larger = 0;
      for (int i = 30; i >= 0 && larger == 0; i--) begin
        if (digit_a[i] > digit_b[i])
          larger = 1;
        else if (digit_a[i] < digit_b[i])
          larger = 2;
      end
      carry = 0;
      for (int i = 0; i < 31; i++) begin
        if (larger == 2)
          value = digit_b[i] - digit_a[i] - carry;
        else
          value = digit_a[i] - digit_b[i] - carry;
        carry = 0;
        if (value < 0) begin
          value += 10;
          carry = 1;
        end
        digit_r[i] = value;
      end
      digit_r[31] = 0;
      negative_r = (larger == 2) ? negative_b : negative_a;
    end

    zero = 1;
    for (int i = 0; i < 32; i++)
      if (digit_r[i] != 0)
        zero = 0;

    result = '0;
    for (int i = 0; i < 31; i++)
      result[4*i+4 +: 4] = 4'(digit_r[i]);
    result[3:0] = (negative_r == 1 && !zero) ? 4'hD : 4'hC;
    status = (digit_r[31] != 0) ? STATUS_DOVF : 4'b0000;
  endfunction

  function automatic logic [127:0] permute(logic [127:0] a, logic [127:0] b, logic [127:0] c);
    /* verilator no_inline_task */
    logic [255:0] source;
    logic [127:0] result;
    logic [4:0] index;
    source = {b, a};
    for (int j = 0; j < 16; j++) begin
      index = c[8*j +: 5];
      result[8*j +: 8] = source[8*index +: 8];
    end
    return result;
  endfunction

  function automatic logic [127:0] shift(logic [127:0] a, logic [6:0] amount, logic right);
    /* verilator no_inline_task */
    return right ? (a >> amount) : (a << amount);
  endfunction

  function automatic logic [127:0] rotate(logic [127:0] a, logic [6:0] amount, logic right);
    /* verilator no_inline_task */
    logic [255:0] doubled;
    doubled = {a, a};
    if (right)
      return doubled[int'(amount) +: 128];
    return doubled[128 - int'(amount) +: 128];
  endfunction

  // Result and status of one operation from its operand words and load word
  function automatic void execute(input logic [7:0] opcode,
                                  input vxu_word_t a, input vxu_word_t b, input vxu_word_t c,
                                  input vxu_word_t load,
                                  output vxu_word_t result, output logic [3:0] status);
    /* verilator no_inline_task */
    vxu_info_t info;
    logic [127:0] data;
    logic carry;
    info = decode(opcode);
    status = '0;
    data = '0;
    if (info.reserved) begin
      status = STATUS_ILLEGAL;
      result = make_word('0);
      return;
    end
    case (opcode[7:4])
      CLASS_MOVE, CLASS_STORE: data = a.data;
      CLASS_LOAD: begin
        result = load;
        return;
      end
      CLASS_PERM: data = permute(a.data, b.data, c.data);
      CLASS_SHIFT: data = shift(a.data, c.data[6:0], opcode[0]);
      CLASS_ROTATE: data = rotate(a.data, c.data[6:0], opcode[0]);
      CLASS_ADD, CLASS_SUB: begin
        binary_op(a.data, b.data, opcode[2:0], opcode[4], data, carry);
        if (carry)
          status = STATUS_CARRY;
      end
      CLASS_DADD, CLASS_DSUB: decimal_op(a.data, b.data, opcode[4], data, status);
      default: ;
    endcase
    result = make_word(data);
  endfunction

  // Architected state of every thread and the in-order retirement of one operation
  class vxu_model;
    vxu_word_t register_file [THREADS][32];
    bit        written [THREADS][32];
    bit        poisoned [THREADS][32];

    function new();
      if (THREADS != 2 && THREADS != 4)
        $fatal(1, "VXU_THREADS is %0d; the slice has 2 (vxu) or 4 (vxu_t4) threads", THREADS);
      for (int t = 0; t < THREADS; t++)
        for (int r = 0; r < 32; r++) begin
          register_file[t][r] = '0;
          written[t][r] = 0;
          poisoned[t][r] = 0;
        end
    endfunction

    function automatic bit readable(thread_t thread, logic [4:0] index);
      /* verilator no_inline_task */
      return written[thread][index] && !poisoned[thread][index];
    endfunction

    // Retire one operation. A nonzero flip mask models an injected fault that
    // retired with its checker disabled: regenerate selects whether the parity
    // is generated after the inversion or travels unchanged.
    function automatic void retire(input logic [7:0] opcode, input thread_t thread,
                                   input logic [4:0] src1, input logic [4:0] src2,
                                   input logic [4:0] src3, input logic [4:0] dst,
                                   input vxu_word_t load,
                                   input logic [127:0] flip, input bit regenerate,
                                   output logic [3:0] status,
                                   output bit store_valid, output vxu_word_t store_word,
                                   output bit rule_broken);
      /* verilator no_inline_task */
      vxu_info_t info;
      vxu_word_t a;
      vxu_word_t b;
      vxu_word_t c;
      vxu_word_t result;
      info = decode(opcode);
      rule_broken = 0;
      a = make_word('0);
      b = make_word('0);
      c = make_word('0);
      if (info.uses_a) begin
        a = register_file[thread][src1];
        rule_broken |= !readable(thread, src1);
      end
      if (info.uses_b) begin
        b = register_file[thread][src2];
        rule_broken |= !readable(thread, src2);
      end
      if (info.uses_c) begin
        c = register_file[thread][src3];
        rule_broken |= !readable(thread, src3);
      end
      execute(opcode, a, b, c, load, result, status);
      if (flip != '0) begin
        result.data = result.data ^ flip;
        if (regenerate)
          result.parity = odd_parity(result.data);
      end
      store_valid = info.is_store;
      store_word = result;
      if (info.writes) begin
        register_file[thread][dst] = result;
        written[thread][dst] = 1;
        poisoned[thread][dst] = 0;
      end
    endfunction
  endclass

endpackage

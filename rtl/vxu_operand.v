// Issue register, working-file lookup and operand stage
// The issue fields are registered at the transfer edge and decoded in RF,
// where the operation takes the tail entry, its used sources are looked up
// in the working file and their register-file copies are addressed. In OS
// each used operand takes the working-file word on a hit and the SRAM word
// otherwise, and the operand, load and control registers feed both pipes.

module vxu_operand #(
  parameter WF_DEPTH = 12,
  parameter TAG_WIDTH = 4,
  parameter THREADS = 2,
  localparam THREAD_WIDTH = $clog2(THREADS)
) (
  input                      clk,
  input                      reset,
  input                      flush,
  input                      scan_en,

  // issue port
  input                      issue_valid,
  input                      issue_ready,
  input  [7:0]               issue_opcode,
  input  [THREAD_WIDTH-1:0]  issue_thread,
  input  [4:0]               issue_src1,
  input  [4:0]               issue_src2,
  input  [4:0]               issue_src3,
  input  [4:0]               issue_dst,
  output                     issue_register_valid,

  // working-file tags for the lookup
  input  [WF_DEPTH-1:0]      entry_allocated,
  input  [WF_DEPTH-1:0]      entry_newest,
  input  [THREAD_WIDTH*WF_DEPTH-1:0] entry_thread,
  input  [5*WF_DEPTH-1:0]    entry_register,
  input  [WF_DEPTH-1:0]      entry_written,

  // allocation at the end of RF
  output                     allocate_valid,
  output [WF_DEPTH-1:0]      allocate_select,
  output [THREAD_WIDTH-1:0]  allocate_thread,
  output                     allocate_has_destination,
  output                     allocate_store,
  output                     allocate_reserved,
  output [4:0]               allocate_register,
  output [14:0]              allocate_sources,

  // operand origin at the end of OS
  output                     origin_valid,
  output [WF_DEPTH-1:0]      origin_select,
  output [2:0]               origin_from_sram,

  // working-file read ports 1 to 3
  output [WF_DEPTH-1:0]      read_select_a,
  output [WF_DEPTH-1:0]      read_select_b,
  output [WF_DEPTH-1:0]      read_select_c,
  input  [143:0]             read_word_a,
  input  [143:0]             read_word_b,
  input  [143:0]             read_word_c,

  // register-file read ports
  output                     sram_read_enable_a,
  output                     sram_read_enable_b,
  output                     sram_read_enable_c,
  output [THREAD_WIDTH+4:0]  sram_read_address_a,
  output [THREAD_WIDTH+4:0]  sram_read_address_b,
  output [THREAD_WIDTH+4:0]  sram_read_address_c,
  input  [143:0]             sram_word_a,
  input  [143:0]             sram_word_b,
  input  [143:0]             sram_word_c,
  input                      repair_read,
  input  [THREAD_WIDTH+4:0]  repair_address,
  input                      repair_capture,

  // load port
  input                      load_valid,
  input  [127:0]             load_data,
  input  [15:0]              load_parity,

  // injection at targets 0 and 1
  input                      inject_armed,
  input  [3:0]               inject_target,
  input  [3:0]               inject_byte,
  input  [2:0]               inject_bit,
  output                     inject_taken,

  // to the pipes, valid in cycle 3
  output                     permute_valid,
  output                     adder_valid,
  output [TAG_WIDTH-1:0]     pipe_tag,
  output                     pipe_injected,
  output [2:0]               permute_kind,
  output                     permute_right,
  output [2:0]               permute_use,
  output [1:0]               adder_kind,
  output [2:0]               adder_size,
  output [143:0]             operand_a,
  output [143:0]             operand_b,
  output [143:0]             operand_c,
  output [143:0]             load_word,
  output                     load_word_valid
);

  integer i;

  // issue register
  wire transfer = issue_valid & issue_ready;
  wire issue_clock;

  vxu_clock_gate u_issue_gate (
    .clock       (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clock (issue_clock)
  );

  // Modifier bit 3 has no use in any class and is not kept.
  reg [3:0] class_q;
  reg [2:0] modifier_q;
  reg [THREAD_WIDTH-1:0] thread_q;
  reg [4:0] src1_q;
  reg [4:0] src2_q;
  reg [4:0] src3_q;
  reg [4:0] dst_q;
  reg       rf_valid_q;

  always @(posedge issue_clock) begin
    class_q <= issue_opcode[7:4];
    modifier_q <= issue_opcode[2:0];
    thread_q <= issue_thread;
    src1_q <= issue_src1;
    src2_q <= issue_src2;
    src3_q <= issue_src3;
    dst_q <= issue_dst;
  end

  always @(posedge clk) begin
    if (reset | flush) begin
      rf_valid_q <= 1'b0;
    end else begin
      rf_valid_q <= transfer;
    end
  end

  assign issue_register_valid = rf_valid_q;

  // RF: decode
  wire class_load = class_q == 4'd1;
  wire class_store = class_q == 4'd2;
  wire class_perm = class_q == 4'd3;
  wire class_shift = class_q == 4'd4 || class_q == 4'd5;
  wire class_binary = class_q == 4'd6 || class_q == 4'd7;
  wire class_decimal = class_q == 4'd8 || class_q == 4'd9;
  wire size_reserved = modifier_q[2] & (modifier_q[1] | modifier_q[0]);
  wire reserved = class_q >= 4'd10 || (class_binary && size_reserved);

  wire use_a = ~reserved & ~class_load;
  wire use_b = ~reserved & (class_perm | class_binary | class_decimal);
  wire use_c = ~reserved & (class_perm | class_shift);
  wire has_destination = ~reserved & ~class_store;
  wire add_pipe = ~reserved & (class_binary | class_decimal);

  // permute kinds 0 to 5 follow the class, 6 is a reserved operation
  wire [2:0] rf_permute_kind = reserved ? 3'd6 : class_q[2:0];
  wire [1:0] rf_adder_kind = {class_q[3], class_q[0]};

  // RF: tail entry
  reg [WF_DEPTH-1:0] tail_q;

  always @(posedge clk) begin
    if (reset | flush) begin
      tail_q <= {{(WF_DEPTH-1){1'b0}}, 1'b1};
    end else if (rf_valid_q) begin
      tail_q <= {tail_q[WF_DEPTH-2:0], tail_q[WF_DEPTH-1]};
    end
  end

  assign allocate_valid = rf_valid_q;
  assign allocate_select = tail_q;
  assign allocate_thread = thread_q;
  assign allocate_has_destination = has_destination;
  assign allocate_store = class_store;
  assign allocate_reserved = reserved;
  assign allocate_register = dst_q;
  assign allocate_sources = {src3_q, src2_q, src1_q};

  // RF: working-file lookup
  // Only the newest producer of a register has its newest bit set, so each
  // match vector is one-hot without a priority search. The reader's own
  // tag is written at the end of this cycle and is never seen.
  reg [WF_DEPTH-1:0] match_a;
  reg [WF_DEPTH-1:0] match_b;
  reg [WF_DEPTH-1:0] match_c;

  always @* begin
    for (i = 0; i < WF_DEPTH; i = i + 1) begin
      match_a[i] = entry_allocated[i] & entry_newest[i] & (entry_thread[THREAD_WIDTH*i +: THREAD_WIDTH] == thread_q) & (entry_register[5*i +: 5] == src1_q) & rf_valid_q & use_a;
      match_b[i] = entry_allocated[i] & entry_newest[i] & (entry_thread[THREAD_WIDTH*i +: THREAD_WIDTH] == thread_q) & (entry_register[5*i +: 5] == src2_q) & rf_valid_q & use_b;
      match_c[i] = entry_allocated[i] & entry_newest[i] & (entry_thread[THREAD_WIDTH*i +: THREAD_WIDTH] == thread_q) & (entry_register[5*i +: 5] == src3_q) & rf_valid_q & use_c;
    end
  end

  // RF: register-file addresses
  // A used operand reads its copy only when the lookup finds no producer in
  // the working file, because the SRAM word would be dropped in OS. Repair
  // reads all three copies while the issue register is empty.
  assign sram_read_enable_a = (rf_valid_q & use_a & ~(|match_a)) | repair_read;
  assign sram_read_enable_b = (rf_valid_q & use_b & ~(|match_b)) | repair_read;
  assign sram_read_enable_c = (rf_valid_q & use_c & ~(|match_c)) | repair_read;
  assign sram_read_address_a = repair_read ? repair_address : {thread_q, src1_q};
  assign sram_read_address_b = repair_read ? repair_address : {thread_q, src2_q};
  assign sram_read_address_c = repair_read ? repair_address : {thread_q, src3_q};

  // OS stage registers
  reg                os_valid_q;
  reg                os_add_q;
  reg                os_load_q;
  reg [2:0]          os_permute_kind_q;
  reg                os_right_q;
  reg [1:0]          os_adder_kind_q;
  reg [2:0]          os_size_q;
  reg [2:0]          os_use_q;
  reg [2:0]          os_hit_q;
  reg [WF_DEPTH-1:0] os_entry_q;
  reg [WF_DEPTH-1:0] os_select_a_q;
  reg [WF_DEPTH-1:0] os_select_b_q;
  reg [WF_DEPTH-1:0] os_select_c_q;

  always @(posedge clk) begin
    if (reset | flush) begin
      os_valid_q <= 1'b0;
    end else begin
      os_valid_q <= rf_valid_q;
    end
  end

  // A repair read also loads the stage, so that the capture after it finds
  // no working-file hit and takes all three SRAM words.
  wire os_clock;

  vxu_clock_gate u_os_gate (
    .clock       (clk),
    .enable      (rf_valid_q | repair_read),
    .test_enable (scan_en),
    .gated_clock (os_clock)
  );

  always @(posedge os_clock) begin
    os_add_q <= add_pipe;
    os_load_q <= class_load;
    os_permute_kind_q <= rf_permute_kind;
    os_right_q <= modifier_q[0];
    os_adder_kind_q <= rf_adder_kind;
    os_size_q <= modifier_q;
    os_use_q <= {use_c, use_b, use_a};
    os_hit_q <= {|match_c, |match_b, |match_a};
    os_entry_q <= tail_q;
    os_select_a_q <= match_a;
    os_select_b_q <= match_b;
    os_select_c_q <= match_c;
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) $countones(match_a) <= 1 && $countones(match_b) <= 1 && $countones(match_c) <= 1);

  // A used operand that finds its producer unwritten breaks the issue rules.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(os_valid_q & os_hit_q[0]) | (|(os_select_a_q & entry_written)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(os_valid_q & os_hit_q[1]) | (|(os_select_b_q & entry_written)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(os_valid_q & os_hit_q[2]) | (|(os_select_c_q & entry_written)));

  assign read_select_a = os_select_a_q;
  assign read_select_b = os_select_b_q;
  assign read_select_c = os_select_c_q;

  assign origin_valid = os_valid_q;
  assign origin_select = os_entry_q;
  assign origin_from_sram = os_use_q & ~os_hit_q;

  // OS: injection mask, data bits only
  reg [143:0] inject_mask;

  always @* begin
    inject_mask = 144'd0;
    inject_mask[{1'b0, inject_byte, inject_bit}] = 1'b1;
  end

  wire take_operand = inject_armed & (inject_target == 4'd0) & os_valid_q & os_use_q[0];
  wire take_load = inject_armed & (inject_target == 4'd1) & os_valid_q & os_load_q;

  assign inject_taken = take_operand | take_load;

  // OS: operand select
  // An unused operand enters the pipe as zero data with every parity bit set.
  // A repair takes all three SRAM words into the operand registers, which
  // sit nearer the columns than the retirement register does.
  wire [143:0] unused_word = {16'hffff, 128'd0};
  wire [2:0]   sram_use = os_use_q | {3{repair_capture}};

  wire [143:0] word_a = os_hit_q[0] ? read_word_a : (sram_use[0] ? sram_word_a : unused_word);
  wire [143:0] word_b = os_hit_q[1] ? read_word_b : (sram_use[1] ? sram_word_b : unused_word);
  wire [143:0] word_c = os_hit_q[2] ? read_word_c : (sram_use[2] ? sram_word_c : unused_word);

  // operand registers A, B and C
  wire operand_clock;

  vxu_clock_gate u_operand_gate (
    .clock       (clk),
    .enable      (os_valid_q | repair_capture),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  reg [143:0] operand_a_q;
  reg [143:0] operand_b_q;
  reg [143:0] operand_c_q;

  always @(posedge operand_clock) begin
    operand_a_q <= word_a ^ (inject_mask & {144{take_operand}});
    operand_b_q <= word_b;
    operand_c_q <= word_c;
  end

  assign operand_a = operand_a_q;
  assign operand_b = operand_b_q;
  assign operand_c = operand_c_q;

  // load register at the south edge
  wire load_clock;

  vxu_clock_gate u_load_gate (
    .clock       (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clock (load_clock)
  );

  reg [143:0] load_word_q;
  reg         load_word_valid_q;

  always @(posedge load_clock) begin
    load_word_q <= {load_parity, load_data} ^ (inject_mask & {144{take_load}});
  end

  always @(posedge clk) begin
    if (reset) begin
      load_word_valid_q <= 1'b0;
    end else begin
      load_word_valid_q <= load_valid;
    end
  end

  assign load_word = load_word_q;
  assign load_word_valid = load_word_valid_q;

  // pipe input registers
  reg                 permute_valid_q;
  reg                 adder_valid_q;
  reg [TAG_WIDTH-1:0] tag_q;
  reg                 injected_q;
  reg [2:0]           permute_kind_q;
  reg                 right_q;
  reg [2:0]           use_q;
  reg [1:0]           adder_kind_q;
  reg [2:0]           size_q;

  reg [TAG_WIDTH-1:0] os_tag;

  always @* begin
    os_tag = {TAG_WIDTH{1'b0}};
    for (i = 0; i < WF_DEPTH; i = i + 1) begin
      os_tag = os_tag | (i[TAG_WIDTH-1:0] & {TAG_WIDTH{os_entry_q[i]}});
    end
  end

  always @(posedge clk) begin
    if (reset | flush) begin
      permute_valid_q <= 1'b0;
      adder_valid_q <= 1'b0;
    end else begin
      permute_valid_q <= os_valid_q & ~os_add_q;
      adder_valid_q <= os_valid_q & os_add_q;
    end
  end

  wire pipe_clock;

  vxu_clock_gate u_pipe_gate (
    .clock       (clk),
    .enable      (os_valid_q),
    .test_enable (scan_en),
    .gated_clock (pipe_clock)
  );

  always @(posedge pipe_clock) begin
    tag_q <= os_tag;
    injected_q <= take_operand | take_load;
    permute_kind_q <= os_permute_kind_q;
    right_q <= os_right_q;
    use_q <= os_use_q;
    adder_kind_q <= os_adder_kind_q;
    size_q <= os_size_q;
  end

  assign permute_valid = permute_valid_q;
  assign adder_valid = adder_valid_q;
  assign pipe_tag = tag_q;
  assign pipe_injected = injected_q;
  assign permute_kind = permute_kind_q;
  assign permute_right = right_q;
  assign permute_use = use_q;
  assign adder_kind = adder_kind_q;
  assign adder_size = size_q;

endmodule

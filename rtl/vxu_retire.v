// Retirement, retry and register repair
// The retirement register takes the oldest written entry through read port 4
// and retires it in the next cycle, into all three register-file copies or
// onto the store port, once the entry is checked clean and the word's parity
// holds. A failed head flushes everything in flight instead, raises
// retry_valid and keeps issue_ready low until issue_restart has been seen,
// after rewriting the failing operand's register from the copies with good
// parity when that operand came from the register file.

module vxu_retire #(
  parameter WF_DEPTH = 12,
  parameter TAG_WIDTH = 4,
  parameter THREADS = 2,
  localparam THREAD_WIDTH = $clog2(THREADS)
) (
  input                    clk,
  input                    reset,
  input                    scan_en,

  // working-file tags
  input  [WF_DEPTH-1:0]    entry_allocated,
  input  [WF_DEPTH-1:0]    entry_written,
  input  [WF_DEPTH-1:0]    entry_checked,
  input  [WF_DEPTH-1:0]    entry_has_destination,
  input  [WF_DEPTH-1:0]    entry_store,
  input  [WF_DEPTH-1:0]    entry_reserved,
  input  [THREAD_WIDTH*WF_DEPTH-1:0] entry_thread,
  input  [WF_DEPTH-1:0]    entry_injected,
  input  [5*WF_DEPTH-1:0]  entry_register,
  input  [15*WF_DEPTH-1:0] entry_sources,
  input  [3*WF_DEPTH-1:0]  entry_from_sram,
  input  [3*WF_DEPTH-1:0]  entry_status,
  input  [8*WF_DEPTH-1:0]  entry_error,

  // final checks as they arrive
  input                    check1_valid,
  input  [TAG_WIDTH-1:0]   check1_tag,
  input                    check1_error_predict,
  input                    check2_valid,
  input  [TAG_WIDTH-1:0]   check2_tag,
  input                    check2_error_binary,
  input                    check2_error_decimal,
  input                    check2_error_sign,

  // read port 4 and freeing
  output [WF_DEPTH-1:0]    retire_select,
  input  [143:0]           retire_word,
  output [WF_DEPTH-1:0]    free_select,
  output                   flush,

  // issue port
  input                    issue_register_valid,
  input                    issue_restart,
  output                   issue_ready,

  // register-file writes and repair reads
  output                   sram_write_enable,
  output [THREAD_WIDTH+4:0] sram_write_address,
  output [143:0]           sram_write_word_a,
  output [143:0]           sram_write_word_b,
  output [143:0]           sram_write_word_c,
  output                   repair_read,
  output [THREAD_WIDTH+4:0] repair_address,
  output                   repair_capture,
  input  [143:0]           repair_word_a,
  input  [143:0]           repair_word_b,
  input  [143:0]           repair_word_c,

  // completion, retry and store ports
  output                   complete_valid,
  output [THREAD_WIDTH-1:0] complete_thread,
  output [3:0]             complete_status,
  output                   retry_valid,
  output                   store_valid,
  output [127:0]           store_data,
  output [15:0]            store_parity,

  // retirement parity check and injection at targets 6 and 7
  input                    check_retire_enable,
  input                    inject_armed,
  input  [3:0]             inject_target,
  input  [3:0]             inject_byte,
  input  [2:0]             inject_bit,
  input  [1:0]             inject_copy,
  output                   inject_taken,
  output                   inject_resolved,
  output                   inject_discarded,

  // counter events
  output                   count_retry,
  output [6:0]             count_error,
  output                   count_uncorrectable,
  output [15:0]            uncorrectable_mask,
  output [4:0]             uncorrectable_register,
  output [THREAD_WIDTH-1:0] uncorrectable_thread
);

  integer i;

  // head pointer
  reg [WF_DEPTH-1:0] head_q;

  wire [WF_DEPTH-1:0] head_next = {head_q[WF_DEPTH-2:0], head_q[WF_DEPTH-1]};

  // retirement register
  reg                 staged_q;
  reg [TAG_WIDTH-1:0] tag_q;
  reg                 checked_q;
  reg [7:0]           error_q;
  reg [143:0]         word_q;
  reg [THREAD_WIDTH-1:0] thread_q;
  reg [4:0]           register_q;
  reg                 has_destination_q;
  reg                 store_q;
  reg [3:0]           status_q;
  reg                 injected_q;
  reg                 took_head_q;

  // Read port 4 points at the entry that the retirement register takes next.
  // It depends on registers only, so the retirement decision reaches no more
  // than the register's enable.
  wire [WF_DEPTH-1:0] stage_select = staged_q ? head_next : head_q;

  assign retire_select = stage_select;

  wire [WF_DEPTH-1:0] entry_ready = entry_allocated & entry_written;
  wire head_ready = |(head_q & entry_ready);
  wire next_ready = |(head_next & entry_ready);

  // tags of the head entry and of the entry being staged
  reg [2:0]           head_from_sram;
  reg [14:0]          head_sources;
  reg [TAG_WIDTH-1:0] stage_tag;
  reg                 stage_checked;
  reg [7:0]           stage_error;
  reg [THREAD_WIDTH-1:0] stage_thread;
  reg [4:0]           stage_register;
  reg                 stage_has_destination;
  reg                 stage_store;
  reg                 stage_reserved;
  reg                 stage_injected;
  reg [2:0]           stage_status;

  always @* begin
    head_from_sram = 3'd0;
    head_sources = 15'd0;
    stage_tag = {TAG_WIDTH{1'b0}};
    stage_checked = 1'b0;
    stage_error = 8'd0;
    stage_thread = {THREAD_WIDTH{1'b0}};
    stage_register = 5'd0;
    stage_has_destination = 1'b0;
    stage_store = 1'b0;
    stage_reserved = 1'b0;
    stage_injected = 1'b0;
    stage_status = 3'd0;
    for (i = 0; i < WF_DEPTH; i = i + 1) begin
      head_from_sram = head_from_sram | (entry_from_sram[3*i +: 3] & {3{head_q[i]}});
      head_sources = head_sources | (entry_sources[15*i +: 15] & {15{head_q[i]}});
      stage_tag = stage_tag | (i[TAG_WIDTH-1:0] & {TAG_WIDTH{stage_select[i]}});
      stage_checked = stage_checked | (stage_select[i] & entry_checked[i]);
      stage_error = stage_error | (entry_error[8*i +: 8] & {8{stage_select[i]}});
      stage_thread = stage_thread | (entry_thread[THREAD_WIDTH*i +: THREAD_WIDTH] & {THREAD_WIDTH{stage_select[i]}});
      stage_register = stage_register | (entry_register[5*i +: 5] & {5{stage_select[i]}});
      stage_has_destination = stage_has_destination | (stage_select[i] & entry_has_destination[i]);
      stage_store = stage_store | (stage_select[i] & entry_store[i]);
      stage_reserved = stage_reserved | (stage_select[i] & entry_reserved[i]);
      stage_injected = stage_injected | (stage_select[i] & entry_injected[i]);
      stage_status = stage_status | (entry_status[3*i +: 3] & {3{stage_select[i]}});
    end
  end

  // Checks of the staged entry that arrive after staging are matched against
  // its tag here, which keeps the working file's muxes out of the decision.
  wire check1_hit = check1_valid & (check1_tag == tag_q);
  wire check2_hit = check2_valid & (check2_tag == tag_q);

  wire [3:0] check_error = {check2_error_sign & check2_hit, check2_error_decimal & check2_hit, check2_error_binary & check2_hit, check1_error_predict & check1_hit};
  wire       head_checked = checked_q | check1_hit | check2_hit;
  wire [7:0] head_error = error_q | {check_error, 4'd0};

  // retirement parity
  reg [15:0] byte_bad;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      byte_bad[i] = ~^{word_q[128+i], word_q[8*i +: 8]};
    end
  end

  // The parity check is the last one, so it marks only an entry that passed
  // every other check. A word that neither writes a register nor leaves on
  // the store port is not checked.
  wire entry_failed = |head_error;
  wire parity_failed = check_retire_enable & (has_destination_q | store_q) & (|byte_bad) & ~entry_failed;

  // retirement decision
  wire head_done = staged_q & head_checked & ~reset;
  wire retire = head_done & ~entry_failed & ~parity_failed;

  assign flush = head_done & (entry_failed | parity_failed);

  // staging
  wire stage = staged_q ? retire & next_ready : head_ready;

  // injection mask, data bits only
  reg [143:0] inject_mask;

  always @* begin
    inject_mask = 144'd0;
    inject_mask[{1'b0, inject_byte, inject_bit}] = 1'b1;
  end

  // Target 6 flips the register's input whenever it is armed, so that the
  // input depends on neither the staging decision nor the staged tag. A word
  // that neither writes a register nor leaves on the store port is never
  // used, so its flip is not taken.
  wire flip_head = inject_armed & (inject_target == 4'd6);
  wire head_counts = stage_has_destination | stage_store;
  wire take_head = flip_head & head_counts & stage;
  wire armed_copy = inject_armed & (inject_target == 4'd7) & staged_q & has_destination_q;
  wire take_copy = armed_copy & retire;

  assign inject_taken = take_head | take_copy;

  // register repair
  // The three copies are read in one cycle, taken into the operand registers
  // in the next, merged into the retirement register and written back.
  reg       repair_read_q;
  reg       repair_capture_q;
  reg       repair_merge_q;
  reg       repair_write_q;
  reg [THREAD_WIDTH+4:0] repair_address_q;

  wire [2:0] repair_operands = head_error[2:0] & head_from_sram;
  wire       repair_busy = repair_read_q | repair_capture_q | repair_merge_q | repair_write_q;

  reg [4:0] repair_register;

  always @* begin
    if (repair_operands[0]) begin
      repair_register = head_sources[4:0];
    end else if (repair_operands[1]) begin
      repair_register = head_sources[9:5];
    end else begin
      repair_register = head_sources[14:10];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      repair_read_q <= 1'b0;
      repair_capture_q <= 1'b0;
      repair_merge_q <= 1'b0;
      repair_write_q <= 1'b0;
    end else begin
      repair_read_q <= flush & (|repair_operands);
      repair_capture_q <= repair_read_q;
      repair_merge_q <= repair_capture_q;
      repair_write_q <= repair_merge_q;
    end
  end

  wire address_clock;

  vxu_clock_gate u_address_gate (
    .clock       (clk),
    .enable      (~repair_busy),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  always @(posedge address_clock) begin
    repair_address_q <= {thread_q, repair_register};
  end

  assign repair_read = repair_read_q;
  assign repair_address = repair_address_q;
  assign repair_capture = repair_capture_q;

  // merge of the three copies, byte by byte
  reg [143:0] merged_word;
  reg [15:0]  merged_bad;
  reg         good_a;
  reg         good_b;
  reg         good_c;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      good_a = ^{repair_word_a[128+i], repair_word_a[8*i +: 8]};
      good_b = ^{repair_word_b[128+i], repair_word_b[8*i +: 8]};
      good_c = ^{repair_word_c[128+i], repair_word_c[8*i +: 8]};
      if (good_a | ~(good_b | good_c)) begin
        merged_word[8*i +: 8] = repair_word_a[8*i +: 8];
        merged_word[128+i] = repair_word_a[128+i];
      end else if (good_b) begin
        merged_word[8*i +: 8] = repair_word_b[8*i +: 8];
        merged_word[128+i] = repair_word_b[128+i];
      end else begin
        merged_word[8*i +: 8] = repair_word_c[8*i +: 8];
        merged_word[128+i] = repair_word_c[128+i];
      end
      merged_bad[i] = ~(good_a | good_b | good_c);
    end
  end

  reg [15:0] uncorrectable_mask_q;
  reg        uncorrectable_q;

  wire mask_clock;

  vxu_clock_gate u_mask_gate (
    .clock       (clk),
    .enable      (repair_merge_q),
    .test_enable (scan_en),
    .gated_clock (mask_clock)
  );

  always @(posedge mask_clock) begin
    uncorrectable_mask_q <= merged_bad;
  end

  always @(posedge clk) begin
    if (reset) begin
      uncorrectable_q <= 1'b0;
    end else begin
      uncorrectable_q <= repair_merge_q & (|merged_bad);
    end
  end

  assign count_uncorrectable = uncorrectable_q;
  assign uncorrectable_mask = uncorrectable_mask_q;
  assign uncorrectable_register = repair_address_q[4:0];
  assign uncorrectable_thread = repair_address_q[THREAD_WIDTH+4:5];

  // retirement register
  // The repair's merged word goes through the same register, so that the
  // SRAM write data always starts from it.
  wire word_clock;

  vxu_clock_gate u_word_gate (
    .clock       (clk),
    .enable      (stage | repair_merge_q),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  always @(posedge word_clock) begin
    if (repair_merge_q) begin
      word_q <= merged_word;
    end else begin
      word_q <= retire_word ^ (inject_mask & {144{flip_head}});
    end
  end

  always @(posedge clk) begin
    if (reset | flush) begin
      staged_q <= 1'b0;
    end else if (~staged_q | retire) begin
      staged_q <= stage;
    end
  end

  // The tags are gated by whether the entry to be staged is written, a term
  // of registers alone, because stage itself waits for the retirement
  // decision. Stage still selects inside.
  wire stage_ready = staged_q ? next_ready : head_ready;

  wire stage_clock;

  vxu_clock_gate u_stage_gate (
    .clock       (clk),
    .enable      (stage_ready),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  always @(posedge stage_clock) begin
    if (stage) begin
      tag_q <= stage_tag;
      thread_q <= stage_thread;
      register_q <= stage_register;
      has_destination_q <= stage_has_destination;
      store_q <= stage_store;
      status_q <= {stage_reserved, stage_status};
      injected_q <= stage_injected | (flip_head & head_counts);
      took_head_q <= flip_head & head_counts;
    end
  end

  always @(posedge clk) begin
    if (stage) begin
      checked_q <= stage_checked;
      error_q <= stage_error;
    end else begin
      checked_q <= head_checked;
      error_q <= head_error;
    end
  end

  // head advance and freeing
  always @(posedge clk) begin
    if (reset | flush) begin
      head_q <= {{(WF_DEPTH-1){1'b0}}, 1'b1};
    end else if (retire) begin
      head_q <= head_next;
    end
  end

  assign free_select = head_q & {WF_DEPTH{retire}};

  // register-file write
  // The write enable is the one late signal. The synchronized reset gates it
  // in the cycle before the registers clear.
  wire [143:0] flip_a = inject_mask & {144{armed_copy & (inject_copy == 2'd0 || inject_copy == 2'd3)}};
  wire [143:0] flip_b = inject_mask & {144{armed_copy & (inject_copy == 2'd1 || inject_copy == 2'd3)}};
  wire [143:0] flip_c = inject_mask & {144{armed_copy & (inject_copy == 2'd2 || inject_copy == 2'd3)}};

  assign sram_write_enable = (retire & has_destination_q) | (repair_write_q & ~reset);
  assign sram_write_address = repair_write_q ? repair_address_q : {thread_q, register_q};
  assign sram_write_word_a = word_q ^ flip_a;
  assign sram_write_word_b = word_q ^ flip_b;
  assign sram_write_word_c = word_q ^ flip_c;

  // completion and store ports
  reg         complete_valid_q;
  reg [THREAD_WIDTH-1:0] complete_thread_q;
  reg [3:0]   complete_status_q;
  reg         store_valid_q;
  reg [143:0] store_word_q;
  reg         retry_valid_q;

  always @(posedge clk) begin
    complete_valid_q <= retire;
    store_valid_q <= retire & store_q;
    retry_valid_q <= flush;
  end

  // Only a staged entry retires, so staged_q gates these and retire selects.
  wire complete_clock;

  vxu_clock_gate u_complete_gate (
    .clock       (clk),
    .enable      (reset | staged_q),
    .test_enable (scan_en),
    .gated_clock (complete_clock)
  );

  always @(posedge complete_clock) begin
    if (reset) begin
      complete_thread_q <= {THREAD_WIDTH{1'b0}};
      complete_status_q <= 4'd0;
    end else if (retire) begin
      complete_thread_q <= thread_q;
      complete_status_q <= status_q;
    end
  end

  wire store_clock;

  vxu_clock_gate u_store_gate (
    .clock       (clk),
    .enable      (retire & store_q),
    .test_enable (scan_en),
    .gated_clock (store_clock)
  );

  always @(posedge store_clock) begin
    store_word_q <= word_q;
  end

  assign complete_valid = complete_valid_q;
  assign complete_thread = complete_thread_q;
  assign complete_status = complete_status_q;
  assign store_valid = store_valid_q;
  assign store_data = store_word_q[127:0];
  assign store_parity = store_word_q[143:128];
  assign retry_valid = retry_valid_q;

  // recovery after a flush
  reg recover_q;
  reg restart_seen_q;

  wire recover_done = recover_q & restart_seen_q & ~repair_busy;

  always @(posedge clk) begin
    if (reset) begin
      recover_q <= 1'b0;
    end else if (flush) begin
      recover_q <= 1'b1;
    end else if (recover_done) begin
      recover_q <= 1'b0;
    end
  end

  // issue_restart counts from the retry_valid cycle on.
  always @(posedge clk) begin
    if (reset | ~recover_q | recover_done) begin
      restart_seen_q <= 1'b0;
    end else if (issue_restart) begin
      restart_seen_q <= 1'b1;
    end
  end

  // issue_ready
  // The register decides one cycle ahead, so it keeps room for a transfer at
  // this edge, which it cannot see, and for the one it allows. It counts no
  // entry freed at this edge. It is set during reset so that it rises in the
  // cycle after the release edge, and the port is gated by the reset.
  reg [4:0] allocated_count;

  always @* begin
    allocated_count = 5'd0;
    for (i = 0; i < WF_DEPTH; i = i + 1) begin
      allocated_count = allocated_count + {4'd0, entry_allocated[i]};
    end
  end

  wire room = allocated_count + {4'd0, issue_register_valid} <= WF_DEPTH - 2;

  reg ready_q;

  always @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~flush & (~recover_q | recover_done) & room;
    end
  end

  assign issue_ready = ready_q & ~reset;

  // counter events and injection results
  reg       count_retry_q;
  reg [6:0] count_error_q;
  reg       inject_resolved_q;
  reg       inject_discarded_q;

  always @(posedge clk) begin
    count_retry_q <= flush;
    count_error_q <= {parity_failed, head_error[7:4], head_error[3], |head_error[2:0]};
  end

  // A fault taken at the head is for checker 6, which judges no entry that
  // failed another check. When such an entry is flushed, its fault is
  // reported discarded, so that it is armed again for the next operation.
  wire head_fault_unseen = took_head_q & entry_failed;

  // These follow one cycle late, because the APB block records a fault as
  // taken at the edge that takes it, which may be the edge of its flush.
  always @(posedge clk) begin
    inject_resolved_q <= (head_done & injected_q & ~head_fault_unseen) | take_copy;
    inject_discarded_q <= flush & (~injected_q | head_fault_unseen);
  end

  assign count_retry = count_retry_q;
  assign count_error = count_error_q;
  assign inject_resolved = inject_resolved_q;
  assign inject_discarded = inject_discarded_q;

  // the staged entry is the head, and retirement frees an allocated entry
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !staged_q | (|(head_q & entry_allocated)));

endmodule

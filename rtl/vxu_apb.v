// APB registers, error injection and the error counters.
// The slave answers every access from registers in one access phase, and the
// checker enables reach clk through two-stage synchronizers. The injection
// request is also the armed level, and its acknowledge returns when the faulty
// operation has resolved. The clk-domain counters are read through a snapshot
// that a four-phase handshake copies at one edge and holds while both lines are high.

module vxu_apb #(
  parameter THREADS = 2,
  parameter [31:0] REVISION = 32'h0001_0401,
  parameter REVISION_BITS = 24,
  localparam THREAD_WIDTH = $clog2(THREADS)
) (
  input         apb_pclk,
  input         apb_reset,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,

  input         clk,
  input         reset,
  input         scan_en,

  output [6:0]  check_enable,

  output        inject_armed,
  output [3:0]  inject_target,
  output [3:0]  inject_byte,
  output [2:0]  inject_bit,
  output [1:0]  inject_copy,
  input         inject_taken,
  input         inject_resolved,
  input         inject_discarded,

  input         count_retry,
  input  [6:0]  count_error,
  input         count_uncorrectable,
  input  [15:0] uncorrectable_mask,
  input  [4:0]  uncorrectable_register,
  input  [THREAD_WIDTH-1:0] uncorrectable_thread
);

  localparam COUNTERS = 9;

  // APB domain

  wire clk_in_reset;
  wire inject_ack_seen;
  wire snapshot_ack_seen;

  vxu_sync u_clk_in_reset_sync (
    .clock    (apb_pclk),
    .data_in  (reset),
    .data_out (clk_in_reset)
  );

  reg        ready_q;
  reg        error_q;
  // The derivative keeps every bit, so that each variant tie of REVISION has a load.
  localparam READ_BITS = REVISION_BITS == 32 ? 32 : THREAD_WIDTH + 26;
  reg [READ_BITS-1:0] read_data_q;

  reg [6:0]  check_enable_q;
  reg [3:0]  target_q;
  reg [3:0]  byte_q;
  reg [2:0]  bit_q;
  reg [1:0]  copy_q;
  reg        inject_request_q;
  reg        inject_done_q;
  reg        snapshot_wanted_q;
  reg        snapshot_request_q;
  reg        snapshot_clear_q;

  // access decode
  // An access phase that found ready low (the setup phase fell in reset)
  // is answered one cycle late, like a setup phase.
  wire       access_start = apb_psel & (~apb_penable | ~ready_q);
  wire [9:0] word_address = apb_paddr[11:2];

  wire select_check_enable = word_address == 10'd0;
  wire select_inject = word_address == 10'd1;
  wire select_snapshot = word_address == 10'd2;
  wire select_counter = word_address >= 10'd4 && word_address <= 10'd12;
  wire select_last = word_address == 10'd13;
  wire select_revision = word_address == 10'd14;
  wire select_clk = select_counter | select_last;
  wire select_known = select_check_enable | select_inject | select_snapshot | select_clk | select_revision;

  // handshake state as software sees it
  wire inject_outstanding = inject_request_q | inject_ack_seen;
  wire inject_done = inject_done_q & ~inject_ack_seen;
  wire snapshot_valid = snapshot_request_q & snapshot_ack_seen;
  wire snapshot_busy = snapshot_wanted_q | (snapshot_request_q & ~snapshot_ack_seen);

  // errors
  wire arm_request = apb_pwrite & select_inject & apb_pwdata[31];
  wire arm_refused = arm_request & (inject_outstanding | apb_pwdata[3] | clk_in_reset);
  wire clk_refused = select_clk & (clk_in_reset | (~apb_pwrite & ~snapshot_valid));
  wire access_error = ~select_known | arm_refused | clk_refused;

  // write strobes
  wire write_accepted = access_start & apb_pwrite & ~access_error;
  wire check_enable_write = write_accepted & select_check_enable;
  wire arm_write = write_accepted & select_inject & apb_pwdata[31];
  wire disarm_write = write_accepted & select_inject & ~apb_pwdata[31];
  wire snapshot_write = write_accepted & select_snapshot & apb_pwdata[0] & ~snapshot_busy & ~clk_in_reset;

  // check enables
  wire check_enable_clock;

  vxu_clock_gate u_check_enable_gate (
    .clock       (apb_pclk),
    .enable      (apb_reset | check_enable_write),
    .test_enable (scan_en),
    .gated_clock (check_enable_clock)
  );

  always @(posedge check_enable_clock) begin
    if (apb_reset) begin
      check_enable_q <= 7'h7f;
    end else begin
      check_enable_q <= apb_pwdata[6:0];
    end
  end

  // injection fields, changed only by an arming write
  wire fields_clock;

  vxu_clock_gate u_fields_gate (
    .clock       (apb_pclk),
    .enable      (apb_reset | arm_write),
    .test_enable (scan_en),
    .gated_clock (fields_clock)
  );

  always @(posedge fields_clock) begin
    if (apb_reset) begin
      target_q <= 4'd0;
      byte_q <= 4'd0;
      bit_q <= 3'd0;
      copy_q <= 2'd0;
    end else begin
      target_q <= apb_pwdata[3:0];
      byte_q <= apb_pwdata[7:4];
      bit_q <= apb_pwdata[10:8];
      copy_q <= apb_pwdata[13:12];
    end
  end

  // Injection request. The request is the armed level, so dropping it
  // disarms the clk side. An acknowledge that meets the request means the
  // faulty operation has resolved.
  always @(posedge apb_pclk) begin
    if (apb_reset) begin
      inject_request_q <= 1'b0;
    end else if (clk_in_reset | disarm_write | inject_ack_seen) begin
      inject_request_q <= 1'b0;
    end else if (arm_write) begin
      inject_request_q <= 1'b1;
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_reset) begin
      inject_done_q <= 1'b0;
    end else if (arm_write) begin
      inject_done_q <= 1'b0;
    end else if (inject_request_q & inject_ack_seen) begin
      inject_done_q <= 1'b1;
    end
  end

  // Snapshot request. A new snapshot first drops the request of the last
  // one and raises it again once the acknowledge has fallen.
  always @(posedge apb_pclk) begin
    if (apb_reset | clk_in_reset) begin
      snapshot_wanted_q <= 1'b0;
    end else if (snapshot_write) begin
      snapshot_wanted_q <= 1'b1;
    end else if (~snapshot_request_q & ~snapshot_ack_seen) begin
      snapshot_wanted_q <= 1'b0;
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_reset | clk_in_reset | snapshot_write) begin
      snapshot_request_q <= 1'b0;
    end else if (snapshot_wanted_q & ~snapshot_ack_seen) begin
      snapshot_request_q <= 1'b1;
    end
  end

  // CLEAR (SNAPSHOT bit 2) is taken with an accepted request and held with it: it changes only at
  // a request's write, which drops the last request, and an APB reset drops both together.
  always @(posedge apb_pclk) begin
    if (apb_reset) begin
      snapshot_clear_q <= 1'b0;
    end else if (snapshot_write) begin
      snapshot_clear_q <= apb_pwdata[2];
    end
  end

  // read data
  wire [16*COUNTERS-1:0] snapshot_counts;
  wire [THREAD_WIDTH+20:0] snapshot_last;

  wire [31:0] check_enable_word = {25'd0, check_enable_q};
  wire [31:0] inject_word = {inject_outstanding, inject_done, 16'd0, copy_q, 1'b0, bit_q, byte_q, target_q};
  wire [31:0] snapshot_word = {30'd0, snapshot_valid, snapshot_busy};
  wire [31:0] last_word = {{(8-THREAD_WIDTH){1'b0}}, snapshot_last[THREAD_WIDTH+20:21], 3'd0, snapshot_last[20:0]};

  // REVISION, read-only: major release, minor release, metal revision
  wire [REVISION_BITS-1:0] revision_value;

  vxu_revision #(
    .BITS  (REVISION_BITS),
    .VALUE (REVISION)
  ) u_revision (
    .value (revision_value)
  );

  // The two-thread block has no ties for the variant field, which reads 0.
  wire [31:0] revision_word = {{(32-REVISION_BITS){1'b0}}, revision_value};

  reg [31:0] clk_word;
  reg [31:0] read_word;

  always @* begin
    case (word_address)
      10'd4: clk_word = {16'd0, snapshot_counts[15:0]};
      10'd5: clk_word = {16'd0, snapshot_counts[31:16]};
      10'd6: clk_word = {16'd0, snapshot_counts[47:32]};
      10'd7: clk_word = {16'd0, snapshot_counts[63:48]};
      10'd8: clk_word = {16'd0, snapshot_counts[79:64]};
      10'd9: clk_word = {16'd0, snapshot_counts[95:80]};
      10'd10: clk_word = {16'd0, snapshot_counts[111:96]};
      10'd11: clk_word = {16'd0, snapshot_counts[127:112]};
      10'd12: clk_word = {16'd0, snapshot_counts[143:128]};
      default: clk_word = last_word;
    endcase
  end

  // The snapshot is held in the clk domain and is taken only while the
  // synchronized acknowledge says that it is stable.
  always @* begin
    case (word_address)
      10'd0: read_word = check_enable_word;
      10'd1: read_word = inject_word;
      10'd2: read_word = snapshot_word;
      10'd14: read_word = revision_word;
      default: read_word = clk_word & {32{snapshot_valid}};
    endcase
  end

  // response
  always @(posedge apb_pclk) begin
    if (apb_reset) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_data_q <= {READ_BITS{1'b0}};
    end else begin
      ready_q <= access_start;
      error_q <= access_start & access_error;
      read_data_q <= (access_start & ~apb_pwrite & ~access_error) ? {read_word[31:30], read_word[READ_BITS-3:0]} : {READ_BITS{1'b0}};
    end
  end

  // bits 29:25 of every register read as zero
  assign apb_prdata = {read_data_q[READ_BITS-1:READ_BITS-2], {(32-READ_BITS){1'b0}}, read_data_q[READ_BITS-3:0]};
  assign apb_pready = ready_q;
  assign apb_pslverr = error_q;

  // clk domain

  wire inject_request_seen;
  wire snapshot_request_seen;

  vxu_sync #(.WIDTH(7)) u_check_enable_sync (
    .clock    (clk),
    .data_in  (check_enable_q),
    .data_out (check_enable)
  );

  vxu_sync u_inject_request_sync (
    .clock    (clk),
    .data_in  (inject_request_q),
    .data_out (inject_request_seen)
  );

  vxu_sync u_snapshot_request_sync (
    .clock    (clk),
    .data_in  (snapshot_request_q),
    .data_out (snapshot_request_seen)
  );

  // Injection state. A disarm holds the request low for at least two pclk
  // cycles, which is many clk edges, so a quick re-arm is never missed here.
  reg armed_q;
  reg fault_taken_q;
  reg inject_ack_q;

  wire inject_start = inject_request_seen & ~armed_q & ~fault_taken_q & ~inject_ack_q;

  always @(posedge clk) begin
    if (reset | ~inject_request_seen) begin
      armed_q <= 1'b0;
      fault_taken_q <= 1'b0;
      inject_ack_q <= 1'b0;
    end else if (inject_start) begin
      armed_q <= 1'b1;
    end else if (armed_q & inject_taken) begin
      armed_q <= 1'b0;
      fault_taken_q <= 1'b1;
    end else if (fault_taken_q & inject_resolved) begin
      fault_taken_q <= 1'b0;
      inject_ack_q <= 1'b1;
    end else if (fault_taken_q & inject_discarded) begin
      armed_q <= 1'b1;
      fault_taken_q <= 1'b0;
    end
  end

  // injection fields, taken when the request is first seen
  reg  [3:0] clk_target_q;
  reg  [3:0] clk_byte_q;
  reg  [2:0] clk_bit_q;
  reg  [1:0] clk_copy_q;
  wire       clk_fields_clock;

  vxu_clock_gate u_clk_fields_gate (
    .clock       (clk),
    .enable      (reset | inject_start),
    .test_enable (scan_en),
    .gated_clock (clk_fields_clock)
  );

  always @(posedge clk_fields_clock) begin
    if (reset) begin
      clk_target_q <= 4'd0;
      clk_byte_q <= 4'd0;
      clk_bit_q <= 3'd0;
      clk_copy_q <= 2'd0;
    end else begin
      clk_target_q <= target_q;
      clk_byte_q <= byte_q;
      clk_bit_q <= bit_q;
      clk_copy_q <= copy_q;
    end
  end

  assign inject_armed = armed_q;
  assign inject_target = clk_target_q;
  assign inject_byte = clk_byte_q;
  assign inject_bit = clk_bit_q;
  assign inject_copy = clk_copy_q;

  // snapshot acknowledge
  reg snapshot_ack_q;

  wire snapshot_capture = snapshot_request_seen & ~snapshot_ack_q & ~reset;
  // a clearing snapshot: the counters restart at the edge that copies them
  wire snapshot_clear = snapshot_capture & snapshot_clear_q;

  always @(posedge clk) begin
    if (reset) begin
      snapshot_ack_q <= 1'b0;
    end else begin
      snapshot_ack_q <= snapshot_request_seen;
    end
  end

  // counters: RETRIES, ERRORS_0 to ERRORS_6, UNCORRECTABLE
  wire [COUNTERS-1:0] count_event = {count_uncorrectable, count_error & {7{count_retry}}, count_retry};

  genvar n;

  generate
    for (n = 0; n < COUNTERS; n = n + 1) begin : gen_counter
      reg  [15:0] count_q;
      reg  [15:0] snapshot_q;
      wire        count_clock;
      wire        snapshot_clock;

      // saturate at all ones; a clearing snapshot restarts the count from zero, with the event
      // at its edge counted
      vxu_clock_gate u_count_gate (
        .clock       (clk),
        .enable      (reset | (count_event[n] & ~&count_q) | snapshot_clear),
        .test_enable (scan_en),
        .gated_clock (count_clock)
      );

      // The count is the branch that needs a known condition. Before the APB domain's first reset
      // the request and CLEAR are unknown, and a simulation then restarts the counter, as the
      // hardware may, instead of counting.
      always @(posedge count_clock) begin
        if (~reset & ~snapshot_clear) begin
          count_q <= count_q + 16'd1;
        end else begin
          count_q <= {15'd0, count_event[n] & ~reset};
        end
      end

      vxu_clock_gate u_snapshot_gate (
        .clock       (clk),
        .enable      (snapshot_capture),
        .test_enable (scan_en),
        .gated_clock (snapshot_clock)
      );

      always @(posedge snapshot_clock) begin
        snapshot_q <= count_q;
      end

      assign snapshot_counts[16*n +: 16] = snapshot_q;
    end
  endgenerate

  // last uncorrectable repair
  reg  [THREAD_WIDTH+20:0] last_q;
  reg  [THREAD_WIDTH+20:0] last_snapshot_q;
  wire        last_clock;
  wire        last_snapshot_clock;

  vxu_clock_gate u_last_gate (
    .clock       (clk),
    .enable      (reset | count_uncorrectable),
    .test_enable (scan_en),
    .gated_clock (last_clock)
  );

  always @(posedge last_clock) begin
    if (reset) begin
      last_q <= {(THREAD_WIDTH+21){1'b0}};
    end else begin
      last_q <= {uncorrectable_thread, uncorrectable_register, uncorrectable_mask};
    end
  end

  vxu_clock_gate u_last_snapshot_gate (
    .clock       (clk),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clock (last_snapshot_clock)
  );

  always @(posedge last_snapshot_clock) begin
    last_snapshot_q <= last_q;
  end

  assign snapshot_last = last_snapshot_q;

  // acknowledges back to the APB domain

  vxu_sync u_inject_ack_sync (
    .clock    (apb_pclk),
    .data_in  (inject_ack_q),
    .data_out (inject_ack_seen)
  );

  vxu_sync u_snapshot_ack_sync (
    .clock    (apb_pclk),
    .data_in  (snapshot_ack_q),
    .data_out (snapshot_ack_seen)
  );

endmodule

// Lousada-VXU self-checking top-level testbench
//
// One bench for every variant. VXU_THREADS selects the design under test:
// 2 (the default) for the two-thread block vxu, 4 for the derivative vxu_t4,
// whose bench in design_t4.json defines VXU_THREADS=4. The reference model
// holds as many threads. VXU_C, which the bench in design_c.json defines,
// puts the shorter-outline derivative vxu_c in place of vxu at two threads.

`timescale 1ns/1ps

`ifndef VXU_THREADS
`define VXU_THREADS 2
`endif
// the top of each variant; any other thread count names no module
`ifdef VXU_C
`define VXU_TOP_2 vxu_c
`else
`define VXU_TOP_2 vxu
`define VXU_TOP_4 vxu_t4
`endif
`define VXU_TOP_OF(threads) `VXU_TOP_``threads

package vxu_stimulus_pkg;
  import vxu_model_pkg::*;

  localparam int PROGRAM_SIZE = 12288;

  // source registers of each thread in independent programs
  localparam int INDEPENDENT_SOURCES = 32 / THREADS;

  typedef struct {
    logic [7:0]   opcode;
    thread_t      thread;
    logic [4:0]   src1;
    logic [4:0]   src2;
    logic [4:0]   src3;
    logic [4:0]   dst;
    vxu_word_t    load;
    int           spacing;
    bit           exact;
    int           load_fault;
    int           fault_attempts;
    logic [127:0] flip;
    bit           regenerate;
    int           sweep;
  } op_t;

  // The program of one run and its random source. The generator is our own,
  // so every simulator draws the same program from a seed.
  class vxu_program;
    op_t         ops [PROGRAM_SIZE];
    int          length;
    int          paired_reads = 0;
    int          paired_writes = 0;
    logic [63:0] state;
    vxu_model    model;

    function new(vxu_model reference_model, logic [63:0] seed);
      model = reference_model;
      length = 0;
      reseed(seed);
    endfunction

    function void reseed(logic [63:0] seed);
      state = seed | 64'h1;
      void'(random64());
    endfunction

    // random numbers
    function logic [63:0] random64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    // another thread: at two threads the other one, at four the one that
    // differs in bit 0
    function int other_thread(int thread);
      return thread ^ 1;
    endfunction

    // the thread that differs in the highest thread bit alone: 1 - t at two
    // threads, t ^ 2 at four, where the working-file lookup tells the pair
    // apart only by bit 1
    function int partner_thread(int thread);
      return thread ^ (THREADS / 2);
    endfunction

    // Directed cases of threads 0 and 1 move to threads 2 and 3 at four
    // threads, so that bit 1 of every thread field is 1 in them.
    function int upper_thread(int thread);
      return thread + THREADS - 2;
    endfunction

    function logic [127:0] random128();
      return {random64(), random64()};
    endfunction

    function logic [127:0] decimal_value(int digits, bit negative);
      logic [127:0] value;
      value = '0;
      for (int i = 0; i < digits && i < 31; i++)
        value[4*i+4 +: 4] = 4'(random_below(10));
      value[3:0] = negative ? 4'hD : 4'hC;
      return value;
    endfunction

    function logic [127:0] random_operand();
      logic [127:0] value;
      int first;
      case (random_below(12))
        0, 1, 2, 3: value = random128();
        4, 5: value = decimal_value(1 + random_below(31), chance(50));
        6: begin
          value = decimal_value(31, chance(50));
          first = random_below(31);
          for (int i = 30; i >= first; i--)
            value[4*i+4 +: 4] = 4'h9;
        end
        7: value = chance(50) ? 128'hC : 128'hD;
        8: begin
          value = decimal_value(1 + random_below(31), chance(50));
          if (chance(50))
            value[3:0] = 4'(random_below(12)) ^ 4'h2;
          else
            value[4*random_below(31)+4 +: 4] = 4'hA + 4'(random_below(6));
        end
        9: value = 128'(random64() & 64'hFF);
        10: value = chance(50) ? '1 : {64{2'b10}};
        default: begin
          value = random128();
          for (int j = 0; j < 16; j++)
            if (chance(70))
              value[8*j +: 8] = value[8*j +: 8] & 8'h1F;
        end
      endcase
      return value;
    endfunction

    // program construction
    function string describe(int index);
      op_t op;
      op = ops[index];
      return $sformatf("op %0d (opcode %02h thread %0d dst r%0d src r%0d r%0d r%0d)",
                       index, op.opcode, op.thread, op.dst, op.src1, op.src2, op.src3);
    endfunction

    // Unused source fields, and the destination of an operation that writes
    // none, are drawn at random: the slice must ignore them.
    function int append(logic [7:0] opcode, int thread, logic [4:0] dst,
                        logic [4:0] src1, logic [4:0] src2, logic [4:0] src3,
                        int spacing = 1, bit exact = 0);
      op_t op;
      vxu_info_t info;
      info = decode(opcode);
      op.opcode = opcode;
      op.thread = thread_t'(thread);
      op.dst = dst;
      op.src1 = info.uses_a ? src1 : 5'(random_below(32));
      op.src2 = info.uses_b ? src2 : 5'(random_below(32));
      op.src3 = info.uses_c ? src3 : 5'(random_below(32));
      if (!info.writes && chance(50))
        op.dst = 5'(random_below(32));
      op.load = make_word(random_operand());
      op.spacing = spacing;
      op.exact = exact;
      op.load_fault = 0;
      op.fault_attempts = 1;
      op.flip = '0;
      op.regenerate = 1;
      op.sweep = 0;
      if (length >= PROGRAM_SIZE)
        $fatal(1, "program longer than %0d operations", PROGRAM_SIZE);
      ops[length] = op;
      length++;
      return length - 1;
    endfunction

    // modifier bits that the specification marks as ignored are drawn at random
    function logic [7:0] opcode_of(logic [3:0] op_class, logic [2:0] modifier = 0);
      case (op_class)
        CLASS_MOVE, CLASS_LOAD, CLASS_STORE, CLASS_PERM, CLASS_DADD, CLASS_DSUB:
          return {op_class, 4'(random_below(16))};
        default:
          return {op_class, 1'b0, modifier};
      endcase
    endfunction

    function logic [7:0] binary_opcode(logic [3:0] op_class, int size);
      return {op_class, 1'b0, 3'(size)};
    endfunction

    function int append_load(int thread, logic [4:0] dst, logic [127:0] data,
                             int spacing = 1, bit exact = 0, int fault = 0);
      int index;
      index = append(opcode_of(CLASS_LOAD), thread, dst, 0, 0, 0, spacing, exact);
      ops[index].load = make_word(data);
      ops[index].load_fault = fault;
      return index;
    endfunction

    function int append_store(int thread, logic [4:0] source, int spacing = 1, bit exact = 0);
      return append(opcode_of(CLASS_STORE), thread, 0, source, 0, 0, spacing, exact);
    endfunction

    // registers first to last of both threads, in random order
    function void load_registers(int first, int last);
      int order [$];
      int j;
      int swap;
      for (int t = 0; t < THREADS; t++)
        for (int r = first; r <= last; r++)
          order.push_back(t * 32 + r);
      for (int i = order.size() - 1; i > 0; i--) begin
        j = random_below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i])
        void'(append_load(order[i] / 32, 5'(order[i] % 32), random_operand()));
    endfunction

    // registers written once the program so far has retired
    function void written_registers(output bit written [THREADS][32]);
      vxu_info_t info;
      for (int t = 0; t < THREADS; t++)
        for (int r = 0; r < 32; r++)
          written[t][r] = model.readable(thread_t'(t), 5'(r));
      for (int i = 0; i < length; i++) begin
        info = decode(ops[i].opcode);
        if (info.writes)
          written[ops[i].thread][ops[i].dst] = 1;
      end
    endfunction

    // the final register check: a STORE of every register the run wrote
    function void store_all_written();
      bit written [THREADS][32];
      written_registers(written);
      for (int t = 0; t < THREADS; t++)
        for (int r = 0; r < 32; r++)
          if (written[t][r])
            void'(append_store(t, 5'(r), chance(80) ? 1 : 2));
    endfunction

    // A mix of every class and element size, with dependencies at every
    // distance. At four threads an operation is often issued in the partner
    // thread of the one before it (0 and 2, 1 and 3), reading or writing the
    // register that the one before wrote, while that write is in flight.
    function void random_program(int count, int fault_percent, bit allow_decimal = 1);
      logic [4:0] recent [THREADS][8];
      int         recent_count [THREADS];
      bit         defined [THREADS][32];
      int         last_thread;
      logic [4:0] last_dst;
      bit         last_writes;
      bit         paired;
      int         used [$];
      int         kind;
      int       thread;
      logic [3:0] op_class;
      logic [7:0] opcode;
      logic [4:0] sources [3];
      logic [4:0] dst;
      int         spacing;
      int         index;
      vxu_info_t  info;

      written_registers(defined);
      for (int t = 0; t < THREADS; t++)
        recent_count[t] = 0;
      last_thread = 0;
      last_dst = 0;
      last_writes = 0;

      for (int i = 0; i < count; i++) begin
        thread = random_below(THREADS);
        paired = 0;
        if (THREADS > 2 && last_writes && chance(40)) begin
          thread = partner_thread(last_thread);
          paired = 1;
        end
        kind = random_below(100);
        if (kind < 8) op_class = CLASS_MOVE;
        else if (kind < 21) op_class = CLASS_LOAD;
        else if (kind < 29) op_class = CLASS_STORE;
        else if (kind < 39) op_class = CLASS_PERM;
        else if (kind < 47) op_class = CLASS_SHIFT;
        else if (kind < 55) op_class = CLASS_ROTATE;
        else if (kind < 69) op_class = CLASS_ADD;
        else if (kind < 79) op_class = CLASS_SUB;
        else if (kind < 88) op_class = allow_decimal ? CLASS_DADD : CLASS_ADD;
        else if (kind < 95) op_class = allow_decimal ? CLASS_DSUB : CLASS_SUB;
        else op_class = 4'hA + 4'(random_below(6));

        case (op_class)
          CLASS_ADD, CLASS_SUB:
            opcode = binary_opcode(op_class, chance(4) ? 5 + random_below(3) : random_below(5));
          CLASS_SHIFT, CLASS_ROTATE: opcode = {op_class, 3'b000, 1'(random_below(2))};
          CLASS_MOVE, CLASS_LOAD, CLASS_STORE, CLASS_PERM, CLASS_DADD, CLASS_DSUB:
            opcode = opcode_of(op_class);
          default: opcode = {op_class, 4'(random_below(16))};
        endcase
        info = decode(opcode);

        for (int s = 0; s < 3; s++) begin
          if (recent_count[thread] > 0 && chance(45)) begin
            sources[s] = recent[thread][random_below(recent_count[thread])];
          end else begin
            do
              sources[s] = 5'(random_below(32));
            while (!defined[thread][sources[s]]);
          end
        end
        dst = 5'(random_below(32));

        // the pair: one used operand reads the register that the partner
        // thread's operation before wrote, and sometimes the destination is
        // that register too
        if (paired) begin
          used.delete();
          if (info.uses_a) used.push_back(0);
          if (info.uses_b) used.push_back(1);
          if (info.uses_c) used.push_back(2);
          if (used.size() > 0 && defined[thread][last_dst]) begin
            sources[used[random_below(used.size())]] = last_dst;
            paired_reads++;
          end
          if (chance(30)) begin
            dst = last_dst;
            paired_writes++;
          end
        end

        kind = random_below(100);
        spacing = kind < 72 ? 1 : (kind < 92 ? 2 + random_below(3) : 5 + random_below(12));
        index = append(opcode, thread, dst, sources[0], sources[1], sources[2], spacing);
        if (info.is_load && chance(fault_percent))
          ops[index].load_fault = 1 + random_below(3);
        last_thread = thread;
        last_dst = ops[index].dst;
        last_writes = info.writes;
        if (info.writes) begin
          defined[thread][dst] = 1;
          for (int k = 7; k > 0; k--)
            recent[thread][k] = recent[thread][k-1];
          recent[thread][0] = dst;
          if (recent_count[thread] < 8)
            recent_count[thread]++;
        end
      end
    endfunction

    // Independent operations of every class: results r16 to r31, sources r0
    // to r15 at two threads and r0 to r7 at four, so that 32 source words
    // feed the stream in both variants
    function void independent_program(int count, bit allow_decimal = 1);
      int kind;
      int thread;
      logic [3:0] op_class;
      logic [7:0] opcode;
      logic [4:0] dst;
      for (int i = 0; i < count; i++) begin
        thread = i % THREADS;
        kind = random_below(100);
        if (kind < 10) op_class = CLASS_MOVE;
        else if (kind < 22) op_class = CLASS_LOAD;
        else if (kind < 32) op_class = CLASS_STORE;
        else if (kind < 44) op_class = CLASS_PERM;
        else if (kind < 52) op_class = CLASS_SHIFT;
        else if (kind < 60) op_class = CLASS_ROTATE;
        else if (kind < 74) op_class = CLASS_ADD;
        else if (kind < 86) op_class = CLASS_SUB;
        else if (kind < 93) op_class = allow_decimal ? CLASS_DADD : CLASS_ADD;
        else op_class = allow_decimal ? CLASS_DSUB : CLASS_SUB;
        case (op_class)
          CLASS_ADD, CLASS_SUB: opcode = binary_opcode(op_class, random_below(5));
          CLASS_SHIFT, CLASS_ROTATE: opcode = {op_class, 3'b000, 1'(random_below(2))};
          default: opcode = opcode_of(op_class);
        endcase
        dst = 5'(16 + (i / THREADS) % 16);
        void'(append(opcode, thread, dst, 5'(random_below(INDEPENDENT_SOURCES)),
                     5'(random_below(INDEPENDENT_SOURCES)), 5'(random_below(INDEPENDENT_SOURCES))));
      end
    endfunction
  endclass

endpackage

module vxu_tb;
  import vxu_model_pkg::*;
  import vxu_stimulus_pkg::*;

  localparam int ERROR_LIMIT = 12;
  localparam int SLOTS = 16;
  localparam int DECIMAL_WORDS = 5 * 128;
  localparam int STEADY_START_CYCLE = 560;

  // Working-file depth of this build. It only steers stimulus: the N-th
  // transfer after a retry or reset takes entry N modulo the depth.
  localparam int WF_DEPTH = 16;
  localparam int SWEEPS = 5;

  localparam logic [11:0] ADDR_CHECK_EN = 12'h000;
  localparam logic [11:0] ADDR_INJECT = 12'h004;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h008;
  localparam logic [11:0] ADDR_RETRIES = 12'h010;
  localparam logic [11:0] ADDR_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h030;
  localparam logic [11:0] ADDR_UNCORRECTABLE_LAST = 12'h034;
  localparam logic [11:0] ADDR_REVISION = 12'h038;

  // release that the bench expects to find in REVISION: variant 0 (vxu) at
  // release 1.4.3, variant 1 (vxu_t4) at release 1.5.2, variant 2 (vxu_c) at
  // release 1.6.1
`ifdef VXU_C
  localparam logic [31:0] EXPECTED_REVISION = 32'h0201_0601;
`else
  localparam logic [31:0] EXPECTED_REVISION = THREADS > 2 ? 32'h0101_0502 : 32'h0001_0403;
`endif

  // clocks and resets
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // issue, completion and retry
  logic         issue_valid = 1'b0;
  logic [7:0]   issue_opcode = 8'h00;
  thread_t      issue_thread = '0;
  logic [4:0]   issue_src1 = 5'd0;
  logic [4:0]   issue_src2 = 5'd0;
  logic [4:0]   issue_src3 = 5'd0;
  logic [4:0]   issue_dst = 5'd0;
  logic         issue_restart_drive = 1'b0;
  logic         restart_with_retry = 1'b0;
  wire          issue_ready;
  wire          complete_valid;
  wire thread_t complete_thread;
  wire [3:0]    complete_status;
  wire          retry_valid;
  wire          issue_restart = issue_restart_drive | (restart_with_retry & (retry_valid === 1'b1));

  // load and store
  logic         load_valid = 1'b0;
  logic [127:0] load_data = '0;
  logic [15:0]  load_parity = '0;
  wire          store_valid;
  wire [127:0]  store_data;
  wire [15:0]   store_parity;

  // APB
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // scan held off
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire [8:0]    scan_out;

  `VXU_TOP_OF(`VXU_THREADS) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue_valid     (issue_valid),
    .issue_opcode    (issue_opcode),
    .issue_thread    (issue_thread),
    .issue_src1      (issue_src1),
    .issue_src2      (issue_src2),
    .issue_src3      (issue_src3),
    .issue_dst       (issue_dst),
    .issue_restart   (issue_restart),
    .issue_ready     (issue_ready),
    .complete_valid  (complete_valid),
    .complete_thread (complete_thread),
    .complete_status (complete_status),
    .retry_valid     (retry_valid),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .load_parity     (load_parity),
    .store_valid     (store_valid),
    .store_data      (store_data),
    .store_parity    (store_parity),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock at 100 MHz with an unrelated phase
  initial begin
    #3.37;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ------------------------------------------------------------------
  // bench state

  string     test_name = "";
  int        seed = 1;
  int        error_count = 0;
  int        watchdog_cycles = 40000;
  vxu_model  model;
  vxu_program prog;

  int        attempts [PROGRAM_SIZE];
  int        transfer_edge [PROGRAM_SIZE];
  int        completion_edge [PROGRAM_SIZE];
  bit        faulty_attempt [PROGRAM_SIZE];

  // issue engine
  int        cycle = 0;
  int        issue_pointer = 0;
  int        complete_pointer = 0;
  int        last_transfer = -1000;
  int        presented = -1;
  int        ready_edge [THREADS][32];
  bit        issued_write [THREADS][32];
  int        last_progress = 0;

  // recent transfers for the issue-rule assertion
  int        history_edge [16];
  thread_t   history_thread [16];
  logic [4:0] history_dst [16];
  bit        history_writes [16];
  bit        history_add [16];
  int        history_count = 0;

  // planned spacings hold only while no retry has intervened
  int        exact_retries = 0;

  // retry and restart
  int        retry_phase = 0;
  int        retry_sample = -100;
  int        restart_at = 0;
  int        restart_edge = 0;
  bit        hold_younger = 0;
  int        younger_index = -1;
  int        last_retry_pointer = -1;
  int        same_op_retries = 0;
  int        retry_limit = 4;
  bit        abandon_at_limit = 0;
  int        abandoned = 0;
  int        retries_seen = 0;
  int        load_fault_retries = 0;
  int        allowed_retries = 0;
  int        restart_schedule [$];
  int        next_restart_delay = 2;
  int        fixed_restart_delay = -1;
  int        hold_percent = 30;
  int        spurious_restart_per_mille = 0;
  int        spurious_load_percent = 12;
  int        late_restart_count = 0;
  int        held_younger_count = 0;
  int        same_cycle_restart_count = 0;
  int        retry_oldest = -1;

  // injection kinds of the errors run, one per checker point
  localparam int KINDS = 9;
  localparam int KIND_COPY_A = 0;
  localparam int KIND_COPY_B = 1;
  localparam int KIND_COPY_C = 2;
  localparam int KIND_LOAD = 3;
  localparam int KIND_PREDICT = 4;
  localparam int KIND_BINARY = 5;
  localparam int KIND_DECIMAL = 6;
  localparam int KIND_SIGN = 7;
  localparam int KIND_RETIRE = 8;
  string     kind_name [KINDS] = '{"operand_copy_a", "operand_copy_b", "operand_copy_c", "load_parity",
                                   "parity_prediction", "binary_residue", "decimal_residue",
                                   "decimal_sign", "retirement_parity"};
  int        kind_target [KINDS] = '{7, 7, 7, 1, 2, 3, 4, 5, 6};
  int        kind_checker [KINDS] = '{0, 0, 0, 1, 2, 3, 4, 5, 6};
  logic [6:0] kind_enable [KINDS] = '{7'h7F, 7'h7F, 7'h7F, 7'h7B, 7'h3F, 7'h7F, 7'h7F, 7'h3F, 7'h7F};

  // Single injections per kind; the sweeps place one in every entry instead.
  // Loop bounds are variables, so that Verilator keeps one copy of each
  // inlined task rather than unrolling them.
  int        kind_repeats [KINDS] = '{4, 4, 4, 6, 0, 0, 0, 0, 6};
  int        kind_count = KINDS;
  int        kind_injections [KINDS];
  int        kind_retries [KINDS];
  int        kind_counter [KINDS];
  bit        kind_failed [KINDS];
  bit        kind_run [KINDS];
  int        kind_active = -1;

  // transfers since the last flush, and the entries each sweep reached
  int        since_flush = 0;
  bit        sweep_entry [SWEEPS][WF_DEPTH];

  // clk reset tracking
  int        clk_low_edges = 0;
  int        clk_high_edges = 0;
  bit        clk_reset_acted = 0;
  bit        clk_quiet = 0;
  bit        release_pending = 0;
  int        resets_seen = 0;
  int        completion_at_reset [8];
  int        transfers_at_release = 0;

  // Edge of a clk reset, counted from the fall of rst_n, from which the
  // outputs must be quiet (issue_ready from the edge before). The reset
  // sweep drops rst_n at a known phase and holds the ports to the exact
  // cycle, while the other runs allow one edge more.
  int        reset_quiet_edge = 5;

  // load port slots indexed by the data edge
  bit        slot_pending [SLOTS];
  vxu_word_t slot_word [SLOTS];
  int        slot_fault [SLOTS];

  // throughput window
  int        measure_start = 0;
  int        measured_completions = 0;
  int        measured_ready_low = 0;
  int        completions = 0;
  int        transfers = 0;

  // APB reset tracking
  int        apb_low_edges = 0;
  int        apb_high_edges = 0;
  bit        apb_reset_acted = 0;
  bit        apb_release_pending = 0;
  realtime   clk_reset_fall = 0;
  realtime   clk_reset_rise = 0;

  // decimal cases
  logic [127:0] decimal_cases [DECIMAL_WORDS];

  // ------------------------------------------------------------------
  // reporting

  // one line per injection kind of the errors run, also when it ends early
  function automatic void report_kinds();
    if (kind_active >= 0)
      kind_failed[kind_active] = 1;
    for (int k = 0; k < KINDS; k++)
      $display("INJECT kind=%s target=%0d checker=%0d injections=%0d retries=%0d counter=%0d compare=%s",
               kind_name[k], kind_target[k], kind_checker[k], kind_injections[k], kind_retries[k],
               kind_counter[k], (kind_run[k] && !kind_failed[k]) ? "pass" : "FAIL");
  endfunction

  function automatic void finish_bench();
    if (test_name == "errors")
      report_kinds();
    $display("FIGURE cycles %0d", cycle);
    $display("vxu_tb: %s: %0d transfers, %0d completions, %0d retries, %0d errors",
             test_name, transfers, completions, retries_seen, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // The error limit ends the run at the next clk edge. Calling finish_bench
  // here would copy it into every caller that Verilator inlines.
  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %s cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
  endfunction

  task automatic run_program(int limit = 20000);
    int start;
    start = cycle;
    while (!(complete_pointer == prog.length && issue_pointer == prog.length &&
             retry_phase == 0 && !clk_quiet)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("program stalled at %0d of %0d operations", complete_pointer,
                               prog.length));
        finish_bench();
      end
    end
  endtask

  task automatic idle(int count);
    repeat (count) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // issue engine: plays the issue unit, the recovery unit and the load-store unit

  // Outputs are captured at the falling edge and judged at the next rising
  // edge, so a cell model that updates in the active region cannot race us.
  logic         sampled_issue_ready;
  logic         sampled_complete_valid;
  thread_t      sampled_complete_thread;
  logic [3:0]   sampled_complete_status;
  logic         sampled_retry_valid;
  logic         sampled_store_valid;
  logic [127:0] sampled_store_data;
  logic [15:0]  sampled_store_parity;
  logic         sampled_issue_restart;

  always @(negedge clk) begin
    sampled_issue_ready = issue_ready;
    sampled_complete_valid = complete_valid;
    sampled_complete_thread = complete_thread;
    sampled_complete_status = complete_status;
    sampled_retry_valid = retry_valid;
    sampled_store_valid = store_valid;
    sampled_store_data = store_data;
    sampled_store_parity = store_parity;
    sampled_issue_restart = issue_restart;
  end

  function automatic bit can_present(int index);
    op_t op;
    vxu_info_t info;
    op = prog.ops[index];
    info = decode(op.opcode);
    if (cycle + 1 - last_transfer < op.spacing)
      return 0;
    if (info.uses_a && cycle + 1 < ready_edge[op.thread][op.src1])
      return 0;
    if (info.uses_b && cycle + 1 < ready_edge[op.thread][op.src2])
      return 0;
    if (info.uses_c && cycle + 1 < ready_edge[op.thread][op.src3])
      return 0;
    return 1;
  endfunction

  task automatic present(int index);
    op_t op;
    op = prog.ops[index];
    issue_valid <= 1'b1;
    issue_opcode <= op.opcode;
    issue_thread <= op.thread;
    issue_src1 <= op.src1;
    issue_src2 <= op.src2;
    issue_src3 <= op.src3;
    issue_dst <= op.dst;
    presented = index;
  endtask

  task automatic withdraw();
    logic [63:0] noise;
    noise = prog.random64();
    issue_valid <= 1'b0;
    issue_opcode <= noise[7:0];
    issue_thread <= thread_t'({noise[33], noise[8]});
    issue_src1 <= noise[13:9];
    issue_src2 <= noise[18:14];
    issue_src3 <= noise[23:19];
    issue_dst <= noise[28:24];
    presented = -1;
  endtask

  task automatic clear_dependencies();
    for (int t = 0; t < THREADS; t++)
      for (int r = 0; r < 32; r++)
        ready_edge[t][r] = 0;
    history_count = 0;
  endtask

  // Independent check of the dependent-issue rule against the recent transfers
  task automatic check_issue_rules(int index);
    op_t op;
    vxu_info_t info;
    int limit;
    bit reads;
    op = prog.ops[index];
    info = decode(op.opcode);
    for (int h = 0; h < history_count && h < 16; h++) begin
      if (!history_writes[h] || history_thread[h] != op.thread)
        continue;
      limit = history_add[h] ? 7 : 6;
      reads = (info.uses_a && op.src1 == history_dst[h]) ||
              (info.uses_b && op.src2 == history_dst[h]) ||
              (info.uses_c && op.src3 == history_dst[h]);
      assert (!(reads && cycle - history_edge[h] < limit))
        else report_error($sformatf("testbench broke the dependent-issue rule: %s issued %0d cycles after its producer",
                                    prog.describe(index), cycle - history_edge[h]));
    end
    if (info.uses_a)
      assert (issued_write[op.thread][op.src1])
        else report_error($sformatf("testbench reads an unwritten register: %s", prog.describe(index)));
    if (info.uses_b)
      assert (issued_write[op.thread][op.src2])
        else report_error($sformatf("testbench reads an unwritten register: %s", prog.describe(index)));
    if (info.uses_c)
      assert (issued_write[op.thread][op.src3])
        else report_error($sformatf("testbench reads an unwritten register: %s", prog.describe(index)));
    if (op.exact && attempts[index] == 0 && retries_seen == exact_retries)
      assert (cycle - last_transfer == op.spacing)
        else report_error($sformatf("%s issued %0d cycles after the previous operation, planned %0d",
                                    prog.describe(index), cycle - last_transfer, op.spacing));
  endtask

  task automatic record_transfer(int index);
    op_t op;
    vxu_info_t info;
    int slot;
    op = prog.ops[index];
    info = decode(op.opcode);
    check_issue_rules(index);
    if (op.sweep > 0 && attempts[index] == 0)
      sweep_entry[op.sweep][since_flush % WF_DEPTH] = 1;
    since_flush++;
    faulty_attempt[index] = (op.load_fault != 0) && (attempts[index] < op.fault_attempts);
    attempts[index]++;
    transfer_edge[index] = cycle;
    exact_retries = retries_seen;
    if (info.is_load) begin
      slot = (cycle + 2) % SLOTS;
      slot_pending[slot] = 1;
      slot_word[slot] = op.load;
      slot_fault[slot] = faulty_attempt[index] ? op.load_fault : 0;
    end
    if (info.writes) begin
      ready_edge[op.thread][op.dst] = cycle + (info.add_pipe ? 7 : 6);
      issued_write[op.thread][op.dst] = 1;
    end
    for (int h = 15; h > 0; h--) begin
      history_edge[h] = history_edge[h-1];
      history_thread[h] = history_thread[h-1];
      history_dst[h] = history_dst[h-1];
      history_writes[h] = history_writes[h-1];
      history_add[h] = history_add[h-1];
    end
    history_edge[0] = cycle;
    history_thread[0] = op.thread;
    history_dst[0] = op.dst;
    history_writes[0] = info.writes;
    history_add[0] = info.add_pipe;
    if (history_count < 16)
      history_count++;
    last_transfer = cycle;
    last_progress = cycle;
    transfers++;
  endtask

  task automatic check_completion();
    op_t op;
    vxu_info_t info;
    logic [3:0] status;
    bit store_expected;
    vxu_word_t store_word;
    bit broken;
    int index;
    int earliest;
    index = complete_pointer;
    if (index >= issue_pointer) begin
      report_error($sformatf("complete_valid with no operation in flight (next is op %0d)", index));
      return;
    end
    op = prog.ops[index];
    info = decode(op.opcode);
    model.retire(op.opcode, op.thread, op.src1, op.src2, op.src3, op.dst, op.load,
                 op.flip, op.regenerate, status, store_expected, store_word, broken);
    if (broken)
      report_error($sformatf("testbench broke the write-before-read rule: %s", prog.describe(index)));
    if (sampled_complete_thread !== op.thread)
      report_error($sformatf("complete_thread: %s expected %0d got %b", prog.describe(index),
                             op.thread, sampled_complete_thread));
    if (sampled_complete_status !== status)
      report_error($sformatf("complete_status: %s expected %04b got %04b", prog.describe(index),
                             status, sampled_complete_status));
    if (sampled_store_valid !== store_expected)
      report_error($sformatf("store_valid: %s expected %0d got %b", prog.describe(index),
                             store_expected, sampled_store_valid));
    else if (store_expected && (sampled_store_data !== store_word.data || sampled_store_parity !== store_word.parity))
      report_error($sformatf("store port: %s expected %032h/%04h got %032h/%04h", prog.describe(index),
                             store_word.data, store_word.parity, sampled_store_data, sampled_store_parity));
    if (!info.reserved) begin
      earliest = transfer_edge[index] + (info.add_pipe ? 9 : 8);
      if (cycle < earliest)
        report_error($sformatf("%s completed %0d cycles after issue, earlier than the pipe allows",
                               prog.describe(index), cycle - transfer_edge[index]));
    end
    completion_edge[index] = cycle;
    complete_pointer++;
    completions++;
    last_progress = cycle;
    if (measure_start > 0 && cycle > measure_start && cycle <= measure_start + 1000)
      measured_completions++;
  endtask

  task automatic handle_retry();
    int delay;
    if (retry_sample == cycle - 1)
      report_error("retry_valid high for more than one cycle");
    if (sampled_issue_ready !== 1'b0)
      report_error("issue_ready high in the retry_valid cycle");
    if (retry_phase == 1)
      report_error("retry_valid while the previous retry waits for its restart");
    retry_sample = cycle;
    retries_seen++;
    since_flush = 0;
    last_progress = cycle;
    retry_oldest = complete_pointer;
    if (kind_active >= 0)
      kind_retries[kind_active]++;

    // cause
    if (complete_pointer < prog.length && faulty_attempt[complete_pointer])
      load_fault_retries++;
    else if (allowed_retries > 0)
      allowed_retries--;
    else
      report_error($sformatf("retry_valid without a fault; oldest not completed is %s",
                             complete_pointer < prog.length ? prog.describe(complete_pointer) : "none"));

    // recovery unit's retry limit
    if (complete_pointer == last_retry_pointer)
      same_op_retries++;
    else
      same_op_retries = 1;
    last_retry_pointer = complete_pointer;
    if (same_op_retries >= retry_limit) begin
      if (abandon_at_limit) begin
        $display("vxu_tb: cycle %0d: retry limit reached, %s abandoned", cycle,
                 prog.describe(complete_pointer));
        prog.length = complete_pointer;
        for (int i = complete_pointer; i < PROGRAM_SIZE && attempts[i] != 0; i++)
          attempts[i] = 0;
        abandoned++;
        same_op_retries = 0;
        last_retry_pointer = -1;
      end else begin
        report_error($sformatf("retry loop on %s", prog.describe(complete_pointer)));
      end
    end

    // rewind and plan the restart
    younger_index = presented >= 0 ? presented : (issue_pointer < prog.length ? issue_pointer : -1);
    issue_pointer = complete_pointer;
    clear_dependencies();
    hold_younger = younger_index >= 0 && prog.chance(hold_percent);
    if (hold_younger)
      held_younger_count++;
    delay = next_restart_delay;
    if (delay > 3)
      late_restart_count++;
    retry_phase = 1;
    restart_at = cycle + (delay < 1 ? 1 : delay);
    plan_restart();
  endtask

  // The delay of the next restart pulse; 0 asserts it in the retry_valid cycle itself
  task automatic plan_restart();
    if (restart_schedule.size() > 0)
      next_restart_delay = restart_schedule.pop_front();
    else if (fixed_restart_delay >= 0)
      next_restart_delay = fixed_restart_delay;
    else if (prog.chance(20))
      next_restart_delay = 0;
    else
      next_restart_delay = prog.chance(70) ? 1 + prog.random_below(3) : 4 + prog.random_below(20);
    restart_with_retry <= next_restart_delay == 0;
  endtask

  task automatic track_clk_reset();
    if (rst_n === 1'b0) begin
      clk_low_edges++;
      clk_high_edges = 0;
      last_progress = cycle;
    end else begin
      clk_low_edges = 0;
      clk_high_edges++;
    end

    // issue_ready low from the cycle after the synchronized reset takes effect
    if (rst_n === 1'b0 && clk_low_edges >= reset_quiet_edge - 1 && sampled_issue_ready !== 1'b0)
      report_error($sformatf("issue_ready %b %0d edges into a clk reset", sampled_issue_ready, clk_low_edges));
    if (rst_n === 1'b0 && clk_low_edges >= 3 && clk_low_edges <= 4 && sampled_complete_valid === 1'b1 &&
        resets_seen < 8)
      completion_at_reset[resets_seen] = clk_low_edges;

    // in reset: everything in flight is lost and reissued
    if (rst_n === 1'b0 && clk_low_edges == 5) begin
      clk_reset_acted = 1;
      release_pending = 1;
      resets_seen++;
      issue_pointer = complete_pointer;
      since_flush = 0;
      clear_dependencies();
      retry_phase = 0;
      same_op_retries = 0;
      last_retry_pointer = -1;
      retries_seen = 0;
      load_fault_retries = 0;
    end

    clk_quiet = (rst_n === 1'b0 && clk_low_edges >= reset_quiet_edge) ||
                (rst_n === 1'b1 && release_pending && clk_high_edges <= 2);
    if (clk_quiet && {sampled_issue_ready, sampled_complete_valid, sampled_retry_valid, sampled_store_valid} !== 4'b0000)
      report_error($sformatf("outputs active in clk reset: issue_ready %b complete_valid %b retry_valid %b store_valid %b",
                             sampled_issue_ready, sampled_complete_valid, sampled_retry_valid, sampled_store_valid));

    // issue_ready rises in the cycle after the release edge
    if (rst_n === 1'b1 && release_pending && clk_high_edges >= 3) begin
      if (sampled_issue_ready === 1'b1) begin
        release_pending = 0;
        if (presented >= 0)
          transfers_at_release++;
        else if (issue_pointer < prog.length)
          report_error("nothing presented in the first cycle after the clk reset");
      end else if (clk_high_edges >= 4) begin
        report_error("issue_ready not high in the cycle after the clk reset release");
        release_pending = 0;
      end
    end
  endtask

  task automatic check_known();
    if (!clk_reset_acted)
      return;
    if ($isunknown({sampled_issue_ready, sampled_complete_valid, sampled_retry_valid, sampled_store_valid}))
      report_error($sformatf("unknown control output: issue_ready %b complete_valid %b retry_valid %b store_valid %b",
                             sampled_issue_ready, sampled_complete_valid, sampled_retry_valid, sampled_store_valid));
    if (sampled_complete_valid === 1'b1 && $isunknown({sampled_complete_thread, sampled_complete_status}))
      report_error("unknown completion thread or status");
    if (sampled_store_valid === 1'b1 && $isunknown({sampled_store_data, sampled_store_parity}))
      report_error("unknown store data");
  endtask

  always @(posedge clk) begin
    int slot;
    logic [63:0] noise;
    bit restart_next;
    bit restart_sampled;
    restart_sampled = sampled_issue_restart === 1'b1;
    cycle = cycle + 1;
    track_clk_reset();
    check_known();

    // completion and store port, judged once the first reset has acted
    if (!clk_quiet && clk_reset_acted && sampled_complete_valid === 1'b1)
      check_completion();
    else if (!clk_quiet && clk_reset_acted && sampled_store_valid === 1'b1)
      report_error("store_valid without complete_valid");

    // retry and restart handshake
    if (!clk_quiet && clk_reset_acted && sampled_retry_valid === 1'b1)
      handle_retry();
    if (retry_phase == 1 && restart_sampled) begin
      retry_phase = 2;
      restart_edge = cycle;
      if (cycle == retry_sample)
        same_cycle_restart_count++;
    end
    if (retry_phase == 1 && cycle != retry_sample && sampled_issue_ready !== 1'b0)
      report_error("issue_ready high after retry_valid before issue_restart");
    if (retry_phase == 2 && cycle <= restart_edge + 1 && cycle != retry_sample && sampled_issue_ready !== 1'b0)
      report_error($sformatf("issue_ready high %0d cycles after issue_restart was sampled",
                             cycle - restart_edge));
    if (retry_phase == 2 && cycle - restart_edge > 400)
      report_error("issue_ready did not return after issue_restart");

    // transfer
    if (!clk_quiet && clk_reset_acted && presented >= 0 && sampled_issue_ready === 1'b1) begin
      if (retry_phase == 1 || (retry_phase == 2 && cycle <= restart_edge + 1))
        report_error($sformatf("%s accepted before the restart", prog.describe(presented)));
      if (presented != issue_pointer)
        report_error($sformatf("%s accepted, but the next to issue is op %0d", prog.describe(presented),
                               issue_pointer));
      record_transfer(presented);
      issue_pointer = presented + 1;
      if (retry_phase == 2)
        retry_phase = 0;
    end
    if (retry_phase == 2 && cycle >= restart_edge + 2 && sampled_issue_ready === 1'b1)
      retry_phase = 0;

    // throughput window
    if (measure_start > 0 && cycle > measure_start && cycle <= measure_start + 1000 &&
        sampled_issue_ready !== 1'b1)
      measured_ready_low++;

    // restart pulse for the next cycle
    restart_next = 0;
    if (retry_phase == 1 && cycle + 1 == restart_at)
      restart_next = 1;
    else if (retry_phase == 0 && rst_n === 1'b1 && !clk_quiet && !release_pending &&
             spurious_restart_per_mille > 0 && prog.random_below(1000) < spurious_restart_per_mille)
      restart_next = 1;
    issue_restart_drive <= restart_next;

    // issue port for the next cycle
    if (retry_phase == 1) begin
      if (hold_younger && younger_index >= 0 && younger_index < prog.length)
        present(younger_index);
      else
        withdraw();
    end else if (issue_pointer < prog.length && can_present(issue_pointer)) begin
      present(issue_pointer);
    end else begin
      withdraw();
    end

    // load port for the next cycle
    slot = (cycle + 1) % SLOTS;
    noise = prog.random64();
    if (slot_pending[slot]) begin
      slot_pending[slot] = 0;
      load_valid <= slot_fault[slot] != 3;
      load_data <= slot_word[slot].data;
      load_parity <= slot_word[slot].parity;
      if (slot_fault[slot] == 1)
        load_data <= slot_word[slot].data ^ (128'd1 << noise[6:0]);
      if (slot_fault[slot] == 2)
        load_parity <= slot_word[slot].parity ^ (16'd1 << noise[3:0]);
    end else begin
      load_valid <= prog.random_below(100) < spurious_load_percent;
      load_data <= prog.random128();
      load_parity <= noise[15:0];
    end

    // forward progress
    if (issue_pointer >= prog.length && complete_pointer >= issue_pointer)
      last_progress = cycle;
    if (!clk_quiet && cycle - last_progress > 1500) begin
      report_error($sformatf("no progress for 1500 cycles at %s",
                             complete_pointer < prog.length ? prog.describe(complete_pointer) : "end"));
      finish_bench();
    end
    if (cycle > watchdog_cycles) begin
      report_error("watchdog expired");
      finish_bench();
    end
    if (error_count >= ERROR_LIMIT)
      finish_bench();
  end

  // ------------------------------------------------------------------
  // APB master and monitor

  always @(posedge apb_pclk) begin
    if (apb_presetn === 1'b0) begin
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_low_edges == 4) begin
        apb_reset_acted = 1;
        apb_release_pending = 1;
      end
    end else begin
      apb_low_edges = 0;
      apb_high_edges++;
      if (apb_release_pending && apb_high_edges > 2)
        apb_release_pending = 0;
    end
    if (apb_reset_acted && $isunknown({apb_pready, apb_pslverr}))
      report_error("unknown APB pready or pslverr");
    if (((apb_presetn === 1'b0 && apb_low_edges >= 4) || apb_release_pending) &&
        {apb_pready, apb_pslverr} !== 2'b00)
      report_error($sformatf("APB pready %b pslverr %b in APB reset", apb_pready, apb_pslverr));
  end

  // One driver carries out the transfers that the tests request. Inputs change
  // 1 ns after a rising edge and outputs are sampled at the falling edge, so
  // no simulator can race the slave's registers.
  bit          apb_request = 0;
  bit          apb_request_write = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_reply_data = '0;
  logic        apb_reply_error = 0;
  int          apb_transfers = 0;

  initial begin
    int waited;
    forever begin
      wait (apb_request);
      @(posedge apb_pclk);
      #1.0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(posedge apb_pclk);
      #1.0;
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(negedge apb_pclk);
        if (apb_pready === 1'b1)
          break;
        waited++;
        if (waited == 1)
          report_error($sformatf("APB pready low in the access phase at %03h", apb_request_address));
        if (waited > 8)
          break;
      end
      apb_reply_data = apb_prdata;
      apb_reply_error = apb_pslverr;
      if (!apb_request_write && $isunknown(apb_prdata))
        report_error($sformatf("unknown APB read data at %03h", apb_request_address));
      @(posedge apb_pclk);
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(prog.random64());
      apb_pwdata = 32'(prog.random64());
      apb_transfers++;
      apb_request = 0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int ticket;
    wait (!apb_request);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    ticket = apb_transfers;
    apb_request = 1;
    wait (apb_transfers != ticket);
    rdata = apb_reply_data;
    error = apb_reply_error;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_transfer(0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_transfer(1, address, data, unused, error);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic expected_error,
                             string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== expected_error || data !== expected)
      report_error($sformatf("APB read %s at %03h: expected %08h pslverr %0d, got %08h pslverr %b",
                             what, address, expected, expected_error, data, error));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic expected_error,
                              string what);
    logic error;
    apb_write(address, data, error);
    if (error !== expected_error)
      report_error($sformatf("APB write %s at %03h: expected pslverr %0d, got %b", what, address,
                             expected_error, error));
  endtask

  task automatic take_snapshot(logic [31:0] request = 32'h1);
    expect_write(ADDR_SNAPSHOT, request, 0, "snapshot request");
    wait_snapshot_valid();
  endtask

  task automatic wait_snapshot_valid();
    logic [31:0] data;
    logic error;
    bit valid;
    valid = 0;
    for (int poll = 0; poll < 6 && !valid; poll++) begin
      apb_read(ADDR_SNAPSHOT, data, error);
      if (error !== 1'b0)
        report_error("pslverr on a SNAPSHOT read");
      if (data[2] !== 1'b0)
        report_error($sformatf("SNAPSHOT reads %08h, bit 2 set", data));
      valid = data[1:0] == 2'b10;
    end
    if (!valid)
      report_error("snapshot not valid within six reads");
  endtask

  typedef int counter_range_t [7];

  task automatic check_counters(string where, int retries, counter_range_t errors_min,
                                counter_range_t errors_max, int uncorrectable = 0,
                                logic [31:0] last = 0);
    logic [31:0] data;
    logic error;
    take_snapshot();
    expect_read(ADDR_RETRIES, 32'(retries), 0, {where, " RETRIES"});
    for (int n = 0; n < 7; n++) begin
      apb_read(ADDR_ERRORS + 12'(4 * n), data, error);
      if (error !== 1'b0 || data < 32'(errors_min[n]) || data > 32'(errors_max[n]))
        report_error($sformatf("%s ERRORS_%0d: expected %0d to %0d, got %0d pslverr %b", where, n,
                               errors_min[n], errors_max[n], data, error));
    end
    expect_read(ADDR_UNCORRECTABLE, 32'(uncorrectable), 0, {where, " UNCORRECTABLE"});
    expect_read(ADDR_UNCORRECTABLE_LAST, last, 0, {where, " UNCORRECTABLE_LAST"});
  endtask

  // Counters after traffic whose only faults are load faults
  task automatic check_load_fault_counters(string where);
    counter_range_t low;
    counter_range_t high;
    for (int n = 0; n < 7; n++) begin
      low[n] = 0;
      high[n] = 0;
    end
    low[1] = load_fault_retries;
    high[1] = load_fault_retries;
    high[2] = load_fault_retries;
    high[6] = load_fault_retries;
    check_counters(where, retries_seen, low, high);
  endtask

  // UNCORRECTABLE_LAST: byte mask in bits 15:0, register in 20:16 and the
  // thread in 25:24, where bit 25 reads 0 in the two-thread block
  function automatic logic [31:0] uncorrectable_last(int thread, logic [4:0] register, logic [15:0] mask);
    return {6'd0, 2'(thread), 3'd0, register, mask};
  endfunction

  function automatic logic [31:0] inject_word(int target, int byte_index, int bit_index,
                                              int copy = 0, bit arm = 1);
    return {arm, 17'd0, 2'(copy), 1'b0, 3'(bit_index), 4'(byte_index), 4'(target)};
  endfunction

  task automatic arm_injection(int target, int byte_index, int bit_index, int copy = 0);
    logic [31:0] word;
    word = inject_word(target, byte_index, bit_index, copy);
    expect_write(ADDR_INJECT, word, 0, $sformatf("arm target %0d", target));
    expect_read(ADDR_INJECT, word, 0, "armed injection");
    // the clk side picks the request up through its handshake
    idle(150);
  endtask

  task automatic wait_injection_done(int target, int byte_index, int bit_index, int copy = 0);
    logic [31:0] data;
    logic error;
    logic [31:0] expected;
    expected = inject_word(target, byte_index, bit_index, copy, 0) | 32'h4000_0000;
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(ADDR_INJECT, data, error);
      if (data == expected && error === 1'b0)
        return;
    end
    report_error($sformatf("INJECT after target %0d: expected %08h (DONE, ARM clear), got %08h",
                           target, expected, data));
  endtask

  // ------------------------------------------------------------------
  // model self-check against hand-worked examples

  task automatic expect_model(string what, logic [7:0] opcode, logic [127:0] a, logic [127:0] b,
                              logic [127:0] c, logic [127:0] expected, logic [3:0] expected_status);
    vxu_word_t result;
    logic [3:0] status;
    execute(opcode, make_word(a), make_word(b), make_word(c), make_word(128'h5A), result, status);
    if (result.data !== expected || status !== expected_status ||
        result.parity !== odd_parity(expected))
      report_error($sformatf("model self-check %s: expected %032h/%04b got %032h/%04b", what,
                             expected, expected_status, result.data, status));
  endtask

  task automatic self_check_model();
    logic [127:0] nines;
    logic [127:0] identity;
    nines = '0;
    for (int i = 0; i < 31; i++)
      nines[4*i+4 +: 4] = 4'h9;
    for (int j = 0; j < 16; j++)
      identity[8*j +: 8] = 8'(j);

    if (odd_parity('0) !== 16'hFFFF || odd_parity(128'h01) !== 16'hFFFE ||
        odd_parity(128'h0300) !== 16'hFFFF)
      report_error("model self-check: odd parity");

    expect_model("add8 carry", 8'h60, 128'h01, 128'hFF, 0, 128'h00, STATUS_CARRY);
    expect_model("add16 no carry", 8'h61, 128'h00FF, 128'h0001, 0, 128'h0100, 4'b0000);
    expect_model("add128 carry", 8'h64, '1, 128'h1, 0, 128'h0, STATUS_CARRY);
    expect_model("add32 lanes", 8'h62, {4{32'hFFFF_FFFF}}, {4{32'h0000_0002}}, 0,
                 {4{32'h0000_0001}}, STATUS_CARRY);
    expect_model("sub8 borrow", 8'h70, 128'h00, 128'h01, 0, 128'hFF, STATUS_CARRY);
    expect_model("sub64 self", 8'h73, 128'h1234, 128'h1234, 0, 128'h0, 4'b0000);
    expect_model("add size 5 reserved", 8'h65, 128'h1, 128'h1, 0, 128'h0, STATUS_ILLEGAL);
    expect_model("class 10 reserved", 8'hA0, 128'h1, 128'h1, 0, 128'h0, STATUS_ILLEGAL);
    expect_model("dadd +5 +7", 8'h80, 128'h5C, 128'h7C, 0, 128'h12C, 4'b0000);
    expect_model("dadd +3 -5", 8'h80, 128'h3C, 128'h5D, 0, 128'h2D, 4'b0000);
    expect_model("dadd overflow negative", 8'h80, nines | 128'hD, 128'h2D, 0, 128'h1D, STATUS_DOVF);
    expect_model("dadd overflow to -0", 8'h80, nines | 128'hD, 128'h1D, 0, 128'hD, STATUS_DOVF);
    expect_model("dsub equal", 8'h90, 128'h7C, 128'h7C, 0, 128'hC, 4'b0000);
    expect_model("dadd -0 -0", 8'h80, 128'hD, 128'hD, 0, 128'hC, 4'b0000);
    expect_model("dsub +1 +2", 8'h90, 128'h1C, 128'h2C, 0, 128'h1D, 4'b0000);
    expect_model("dadd invalid sign", 8'h80, 128'h5F, 128'h7C, 0, 128'hC, STATUS_DINV);
    expect_model("dadd invalid digit", 8'h80, 128'h5C, 128'hA0C, 0, 128'hC, STATUS_DINV);
    expect_model("perm identity", 8'h30, 128'h0F0E_0D0C_0B0A_0908_0706_0504_0302_0100 ^ 128'h55,
                 128'h77, identity | {16{8'hE0}},
                 128'h0F0E_0D0C_0B0A_0908_0706_0504_0302_0100 ^ 128'h55, 4'b0000);
    expect_model("perm from B", 8'h30, 128'h0, 128'h99, {16{8'h10}}, {16{8'h99}}, 4'b0000);
    expect_model("shift left 4", 8'h40, 128'h1, 0, 128'h4, 128'h10, 4'b0000);
    expect_model("shift right 127", 8'h41, {1'b1, 127'd0}, 0, 128'h7F, 128'h1, 4'b0000);
    expect_model("shift amount bit 7 ignored", 8'h40, 128'h1, 0, 128'h81, 128'h2, 4'b0000);
    expect_model("rotate right 8", 8'h51, 128'h1, 0, 128'h8, {8'h01, 120'd0}, 4'b0000);
    expect_model("rotate left 1", 8'h50, {1'b1, 127'd0}, 0, 128'h1, 128'h1, 4'b0000);
    expect_model("move", 8'h0F, 128'h1234, 0, 0, 128'h1234, 4'b0000);
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic start_resets();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (24) @(posedge clk);
    #(period_ns * 0.31);
    rst_n = 1'b1;
    repeat (2) @(posedge apb_pclk);
    #2.9;
    apb_presetn = 1'b1;
    repeat (6) @(posedge apb_pclk);
  endtask

  task automatic pulse_clk_reset(int length);
    @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b0;
    clk_reset_fall = $realtime;
    repeat (length) @(posedge clk);
    #(period_ns * 0.27);
    rst_n = 1'b1;
    clk_reset_rise = $realtime;
  endtask

  // Test mode takes both resets straight from their ports, so a pulse acts
  // at the next edge. The outputs are read a quarter period after each edge.
  task automatic scan_mode_clk_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    scan_mode = 1'b1;
    repeat (2) @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b0;
    for (int count = 1; count <= 3; count++) begin
      @(posedge clk);
      #(period_ns * 0.25);
      if ({issue_ready, complete_valid, retry_valid, store_valid} !== 4'b0000)
        report_error($sformatf("test-mode clk reset, edge %0d: issue_ready %b complete_valid %b retry_valid %b store_valid %b",
                               count, issue_ready, complete_valid, retry_valid, store_valid));
    end
    #(period_ns * 0.1);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.3);
    scan_mode = 1'b0;

    // the reset cleared the counters
    retries_seen = 0;
    load_fault_retries = 0;
    since_flush = 0;
  endtask

  task automatic scan_mode_apb_reset();
    @(posedge apb_pclk);
    #1.7;
    scan_mode = 1'b1;
    repeat (2) @(posedge apb_pclk);
    #2.2;
    apb_presetn = 1'b0;
    repeat (2) @(posedge apb_pclk);
    #3.1;
    apb_presetn = 1'b1;
    repeat (3) @(posedge apb_pclk);
    #1.3;
    scan_mode = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // tests

  // Program p is drawn from its own seed, seed + p. The sign-off bench
  // allows twelve runs, so one run can play several programs.
  task automatic test_random(int programs);
    int faults_before;
    hold_percent = 30;
    spurious_restart_per_mille = 5;
    for (int p = 0; p < programs; p++) begin
      if (p > 0)
        prog.reseed(seed_word_of(seed + p));
      faults_before = load_fault_retries;
      prog.load_registers(0, 23);
      prog.random_program(2200, 3);
      prog.store_all_written();
      run_program(30000);
      check_load_fault_counters($sformatf("random seed %0d", seed + p));
      if (load_fault_retries == faults_before)
        report_error($sformatf("random program of seed %0d produced no load-fault retry", seed + p));
    end
    if (THREADS > 2) begin
      $display("vxu_tb: %0d reads and %0d writes of the register that the partner thread's operation before wrote",
               prog.paired_reads, prog.paired_writes);
      if (prog.paired_reads < 100 * programs)
        report_error($sformatf("random: only %0d partner-thread reads", prog.paired_reads));
    end
  endtask

  // a producer of a fresh value, a consumer exactly distance cycles later
  task automatic race_case(bit add_producer, int distance, int consumer);
    int thread;
    int index;
    logic [7:0] add_opcode;
    run_program();
    idle(3);
    thread = prog.random_below(THREADS);
    add_opcode = prog.chance(50) ? {CLASS_ADD, 1'b0, 3'(prog.random_below(5))} : prog.opcode_of(CLASS_DADD);
    if (add_producer) begin
      void'(prog.append_load(thread, 4, prog.chance(50) ? prog.random128() : prog.decimal_value(31, prog.chance(50))));
      void'(prog.append(add_opcode, thread, 10, 4, 5, 0, 6, 1));
    end else begin
      void'(prog.append_load(thread, 10, prog.random_operand()));
    end
    case (consumer)
      0: index = prog.append_store(thread, 10, distance, 1);
      1: index = prog.append({CLASS_ADD, 1'b0, 3'(prog.random_below(5))}, thread, 11, 1, 10, 0, distance, 1);
      2: index = prog.append(prog.opcode_of(CLASS_PERM), thread, 12, 2, 3, 10, distance, 1);
      3: index = prog.append(prog.opcode_of(CLASS_PERM), thread, 13, 10, 10, 10, distance, 1);
      default: index = prog.append(prog.opcode_of(CLASS_MOVE), thread, 10, 10, 0, 0, distance, 1);
    endcase
    void'(prog.append_store(thread, 11));
    void'(prog.append_store(thread, 12));
    void'(prog.append_store(thread, 13));
    void'(prog.append_store(thread, 10));
  endtask

  // A reader of register r9 through operand port A (MOVE), B (ADD) or C
  // (PERM), spacing cycles after the operation before it, writing r10
  function automatic int append_port_reader(int port, int thread, int spacing);
    case (port)
      0: return prog.append(prog.opcode_of(CLASS_MOVE), thread, 10, 9, 0, 0, spacing, 1);
      1: return prog.append({CLASS_ADD, 1'b0, 3'(prog.random_below(5))}, thread, 10, 1, 9, 0, spacing, 1);
      default: return prog.append(prog.opcode_of(CLASS_PERM), thread, 10, 1, 2, 9, spacing, 1);
    endcase
  endfunction

  // Four threads: the working-file lookup compares two thread bits, and a
  // thread and its partner (0 and 2, 1 and 3) differ in bit 1 alone. First
  // a LOAD of r9 in one thread is followed at every distance from 1 to 9
  // cycles by a reader of r9 in the partner thread, through each operand
  // port, while the LOAD is in flight (it retires 8 cycles after its issue),
  // so the reader must not find the partner's entry. Then both threads of a
  // pair write r9, in either order, and a reader at the minimum distance
  // after its own thread's write must find that write, whether the other
  // thread's is older or younger; the same with an addition as its own
  // write, which is written at the edge that writes the other thread's LOAD.
  // These cases also take the pairs that differ in bit 0 and in both bits.
  int partner_cases = 0;

  task automatic partner_lookup_cases();
    int p;
    int q;
    for (int t = 0; t < THREADS; t++) begin
      p = prog.partner_thread(t);
      for (int distance = 1; distance <= 9; distance++)
        for (int port = 0; port < 3; port++) begin
          void'(prog.append_load(t, 9, prog.random128(), 2));
          void'(append_port_reader(port, p, distance));
          void'(prog.append_store(p, 10, port == 1 ? 7 : 6, 1));
          void'(prog.append_store(p, 9));
          void'(prog.append_store(t, 9));
          partner_cases++;
        end
      run_program();
      idle(3);
      for (int mask = 1; mask < THREADS; mask++) begin
        q = t ^ mask;
        for (int port = 0; port < 3; port++) begin
          for (int gap = 1; gap <= 3; gap++) begin
            // own write older, the other thread's younger
            void'(prog.append_load(t, 9, prog.random128(), 2));
            void'(prog.append_load(q, 9, prog.random128(), gap, 1));
            void'(append_port_reader(port, t, 6 - gap));
            void'(prog.append_store(t, 10, port == 1 ? 7 : 6, 1));
            // the other thread's write older, own younger
            void'(prog.append_load(q, 9, prog.random128(), 2));
            void'(prog.append_load(t, 9, prog.random128(), gap, 1));
            void'(append_port_reader(port, t, 6));
            void'(prog.append_store(t, 10, port == 1 ? 7 : 6, 1));
            void'(prog.append_store(q, 9));
            void'(prog.append_store(t, 9));
            partner_cases += 2;
          end
          // an addition and the other thread's LOAD written at one edge
          void'(prog.append({CLASS_ADD, 1'b0, 3'(prog.random_below(5))}, t, 9, 3, 4, 0, 2));
          void'(prog.append_load(q, 9, prog.random128(), 1, 1));
          void'(append_port_reader(port, t, 6));
          void'(prog.append_store(t, 10, port == 1 ? 7 : 6, 1));
          void'(prog.append_store(q, 9));
          void'(prog.append_store(t, 9));
          partner_cases++;
        end
        run_program();
        idle(3);
      end
    end
    $display("vxu_tb: %0d reads of a register that another thread writes in flight", partner_cases);
  endtask

  task automatic test_dependent();
    int t;
    int fillers;
    int index;
    hold_percent = 0;
    prog.load_registers(0, 31);
    run_program();

    // minimum distance and the retirement race, each operand port
    for (int distance = 6; distance <= 12; distance++)
      for (int consumer = 0; consumer < 5; consumer++)
        race_case(0, distance, consumer);
    for (int distance = 7; distance <= 13; distance++)
      for (int consumer = 0; consumer < 5; consumer++)
        race_case(1, distance, consumer);

    // a permute one cycle after an add, both written in the same cycle
    for (int variant = 0; variant < 8; variant++) begin
      run_program();
      idle(3);
      t = variant % THREADS;
      void'(prog.append({CLASS_ADD, 1'b0, 3'(variant % 5)}, t, 20, 1, 2, 0));
      void'(prog.append(prog.opcode_of(CLASS_MOVE), t, 21, 3, 0, 0, 1, 1));
      void'(prog.append_store(t, 20, 6, 1));
      void'(prog.append_store(t, 21, 1, 1));
      // same destination: the younger permute result wins
      void'(prog.append(prog.opcode_of(CLASS_DADD), t, 22, 5, 6, 0, 2));
      void'(prog.append(prog.opcode_of(CLASS_PERM), t, 22, 3, 4, 7, 1, 1));
      void'(prog.append_store(t, 22, 6, 1));
      // other order: permute then add to one register
      void'(prog.append(prog.opcode_of(CLASS_MOVE), t, 23, 3, 0, 0, 2));
      void'(prog.append({CLASS_SUB, 1'b0, 3'(variant % 5)}, t, 23, 1, 2, 0, 1, 1));
      void'(prog.append_store(t, 23, 7, 1));
      // same register number in the partner thread
      void'(prog.append({CLASS_ADD, 1'b0, 3'(variant % 5)}, t, 24, 1, 2, 0, 2));
      void'(prog.append(prog.opcode_of(CLASS_MOVE), prog.partner_thread(t), 24, 3, 0, 0, 1, 1));
      void'(prog.append_store(t, 24, 6, 1));
      void'(prog.append_store(prog.partner_thread(t), 24, 1, 1));
    end

    // WAW in flight
    for (int variant = 0; variant < 6; variant++) begin
      run_program();
      idle(3);
      t = variant % THREADS;
      void'(prog.append_load(t, 7, prog.random128()));
      void'(prog.append_load(t, 7, prog.random128(), 1, 1));
      void'(prog.append_load(t, 7, prog.random128(), 1 + variant % 2, 1));
      void'(prog.append_store(t, 7, 6, 1));
      // a reader between two writers sees the older one
      void'(prog.append(prog.opcode_of(CLASS_MOVE), t, 9, 5'(1 + variant), 0, 0, 2));
      void'(prog.append_store(t, 9, 6, 1));
      void'(prog.append_load(t, 9, prog.random128(), 1, 1));
      void'(prog.append_store(t, 9, 6, 1));
      void'(prog.append({CLASS_ADD, 1'b0, 3'(variant % 5)}, t, 8, 1, 2, 0, 2));
      void'(prog.append_store(t, 8, 7, 1));
      void'(prog.append({CLASS_ADD, 1'b0, 3'((variant + 2) % 5)}, t, 8, 8, 8, 0, 1, 1));
      void'(prog.append_store(t, 8, 7, 1));
      // thread separation: the same register number is not a dependency
      void'(prog.append_load(t, 12, prog.random128(), 2));
      void'(prog.append_store(prog.partner_thread(t), 12, 1, 1));
      void'(prog.append_store(t, 12, 5, 1));
    end

    // operations that read and write one register
    for (int variant = 0; variant < 4; variant++) begin
      run_program();
      idle(3);
      t = variant % THREADS;
      void'(prog.append_load(t, 14, prog.decimal_value(2 + variant, 0)));
      void'(prog.append_load(t, 15, prog.random128(), 1, 1));
      for (int k = 0; k < 5; k++)
        void'(prog.append({CLASS_ADD, 1'b0, 3'((k + variant) % 5)}, t, 3, 3, 3, 0, 7, k > 0));
      void'(prog.append({CLASS_SUB, 1'b0, 3'(variant)}, t, 6, 6, 6, 0, 7, 1));
      void'(prog.append(prog.opcode_of(CLASS_MOVE), t, 4, 4, 0, 0, 1, 1));
      void'(prog.append(prog.opcode_of(CLASS_MOVE), t, 4, 4, 0, 0, 6, 1));
      void'(prog.append(prog.opcode_of(CLASS_PERM), t, 5, 5, 5, 5, 1, 1));
      void'(prog.append(prog.opcode_of(CLASS_PERM), t, 5, 5, 5, 5, 6, 1));
      void'(prog.append({CLASS_ROTATE, 3'b000, 1'(variant % 2)}, t, 15, 15, 0, 15, 1, 1));
      void'(prog.append({CLASS_SHIFT, 3'b000, 1'(variant % 2)}, t, 15, 15, 0, 15, 6, 1));
      for (int k = 0; k < 12; k++)
        void'(prog.append(prog.opcode_of(CLASS_DADD), t, 14, 14, 14, 0, 7, k > 0));
      void'(prog.append(prog.opcode_of(CLASS_DSUB), t, 14, 14, 14, 0, 7, 1));
      void'(prog.append(prog.opcode_of(CLASS_STORE), t, 0, 14, 0, 0, 7, 1));
    end

    // An operation that writes no register leaves the newest producer of the
    // register in its destination field in place. The producer takes each
    // working-file entry in turn, a STORE or a reserved operation naming its
    // register follows at once, and a reader at the minimum distance must
    // still find the producer's word in the working file.
    for (int entry = 0; entry < WF_DEPTH; entry++) begin
      run_program();
      idle(3);
      t = entry % THREADS;
      fillers = (entry - since_flush % WF_DEPTH + WF_DEPTH) % WF_DEPTH;
      for (int k = 0; k < fillers; k++)
        void'(prog.append_load(prog.other_thread(t), 5'(16 + prog.random_below(4)), prog.random128()));
      void'(prog.append_load(t, 9, prog.random128()));
      case (entry % 3)
        0: index = prog.append_store(t, 5'(prog.random_below(8)), 1, 1);
        1: index = prog.append({CLASS_SUB, 1'b0, 3'(5 + entry / 3 % 3)}, t, 9, 0, 0, 0, 1, 1);
        default: index = prog.append({4'hA + 4'(entry % 6), 4'(entry)}, t, 9, 0, 0, 0, 1, 1);
      endcase
      prog.ops[index].dst = 9;
      void'(prog.append(prog.opcode_of(CLASS_MOVE), t, 10, 9, 0, 0, 5, 1));
      void'(prog.append_store(t, 10, 6, 1));
      void'(prog.append_store(t, 9, 1, 1));
    end

    if (THREADS > 2)
      partner_lookup_cases();

    // dense dependent chains in every thread
    run_program();
    prog.random_program(600, 0);
    prog.store_all_written();
    run_program();
    check_load_fault_counters("dependent");
  endtask

  task automatic test_loadstore();
    int faults;
    hold_percent = 20;
    prog.load_registers(0, 15);
    run_program();

    // loads and stores back to back
    for (int i = 0; i < 48; i++) begin
      void'(prog.append_load(i % THREADS, 5'(16 + (i / 2) % 16), prog.random_operand()));
      void'(prog.append_store((i + 1) % THREADS, 5'(prog.random_below(16))));
    end
    for (int i = 0; i < 16; i++)
      void'(prog.append_load(i % THREADS, 5'(16 + i), prog.random128()));
    for (int i = 0; i < 16; i++)
      void'(prog.append_store(i % THREADS, 5'(16 + i)));
    run_program();

    // stores of fresh results at the minimum distance
    for (int t = 0; t < THREADS; t++) begin
      void'(prog.append_load(t, 20, prog.random128(), 2));
      void'(prog.append_store(t, 20, 6, 1));
      void'(prog.append({CLASS_ADD, 1'b0, 3'(prog.random_below(5))}, t, 21, 1, 2, 0, 2));
      void'(prog.append_store(t, 21, 7, 1));
      void'(prog.append(prog.opcode_of(CLASS_DSUB), t, 22, 3, 4, 0, 2));
      void'(prog.append_store(t, 22, 7, 1));
      void'(prog.append(prog.opcode_of(CLASS_PERM), t, 23, 5, 6, 7, 2));
      void'(prog.append_store(t, 23, 6, 1));
      void'(prog.append({CLASS_ROTATE, 3'b000, 1'b1}, t, 24, 8, 0, 9, 2));
      void'(prog.append_store(t, 24, 6, 1));
    end
    run_program();

    // load faults, each retried: flipped data bit, flipped parity bit, missing load_valid
    faults = 0;
    for (int fault = 1; fault <= 3; fault++)
      for (int t = 0; t < THREADS; t++) begin
        void'(prog.append_load(t, 25, prog.random128(), 1, 0, fault));
        void'(prog.append_store(t, 25, 6));
        for (int i = 0; i < 12; i++)
          void'(prog.append(i % 3 == 0 ? prog.opcode_of(CLASS_LOAD) : prog.opcode_of(CLASS_STORE), i % THREADS,
                       5'(26 + i % 4), 5'(prog.random_below(16)), 0, 0));
        run_program();
        faults++;
        if (load_fault_retries != faults)
          report_error($sformatf("load fault %0d thread %0d: %0d load-fault retries seen, expected %0d",
                                 fault, t, load_fault_retries, faults));
      end

    // a fault inside a dense load and store stream
    for (int i = 0; i < 40; i++)
      void'(prog.append_load(i % THREADS, 5'(16 + i % 16), prog.random128(), 1, 0, i == 9 || i == 30 ? 1 + i % 3 : 0));
    for (int i = 0; i < 16; i++)
      void'(prog.append_store(i % THREADS, 5'(16 + i)));
    run_program();
    faults += 2;
    if (load_fault_retries != faults)
      report_error($sformatf("dense stream: %0d load-fault retries seen, expected %0d",
                             load_fault_retries, faults));

    prog.random_program(500, 4);
    prog.store_all_written();
    run_program();
    check_load_fault_counters("loadstore");
  endtask

  task automatic test_decimal();
    int count;
    int index;
    logic [7:0] opcode;
    logic [127:0] a;
    logic [127:0] b;
    vxu_word_t result;
    logic [3:0] status;
    int thread;
    int base;

    for (int i = 0; i < DECIMAL_WORDS; i++)
      decimal_cases[i] = '1;
    $readmemh("tests/cases/decimal.txt", decimal_cases);
    count = 0;
    while (count * 5 < DECIMAL_WORDS && decimal_cases[count * 5] != '1)
      count++;
    if (count < 20)
      report_error($sformatf("only %0d decimal cases read", count));

    // model against the worked results in the file
    for (int i = 0; i < count; i++) begin
      opcode = decimal_cases[5*i][7:0];
      execute(opcode, make_word(decimal_cases[5*i+1]), make_word(decimal_cases[5*i+2]),
              make_word('0), make_word('0), result, status);
      if (result.data !== decimal_cases[5*i+3] || status !== decimal_cases[5*i+4][3:0])
        report_error($sformatf("decimal case %0d: model gives %032h/%04b, file %032h/%04b", i,
                               result.data, status, decimal_cases[5*i+3], decimal_cases[5*i+4][3:0]));
    end

    // each case through the slice, eight at a time
    hold_percent = 0;
    for (int i = 0; i < count; i++) begin
      thread = (i / 8) % THREADS;
      base = 3 * (i % 8);
      void'(prog.append_load(thread, 5'(base), decimal_cases[5*i+1]));
      void'(prog.append_load(thread, 5'(base + 1), decimal_cases[5*i+2]));
      if (i % 8 == 7 || i == count - 1) begin
        for (int k = i - i % 8; k <= i; k++) begin
          base = 3 * (k % 8);
          void'(prog.append(decimal_cases[5*k][7:0], thread, 5'(base + 2), 5'(base), 5'(base + 1), 0));
        end
        for (int k = i - i % 8; k <= i; k++)
          void'(prog.append_store(thread, 5'(3 * (k % 8) + 2)));
        run_program();
      end
    end

    // the same cases back to back at the minimum distance, results chained
    for (int i = 0; i < count; i++) begin
      thread = i % THREADS;
      void'(prog.append_load(thread, 1, decimal_cases[5*i+1]));
      void'(prog.append_load(thread, 2, decimal_cases[5*i+2]));
      void'(prog.append(decimal_cases[5*i][7:0], thread, 3, 1, 2, 0, 6));
      void'(prog.append(prog.opcode_of(prog.chance(50) ? CLASS_DADD : CLASS_DSUB), thread, 4, 3, 1, 0, 7, 1));
      void'(prog.append_store(thread, 4, 7, 1));
    end
    prog.store_all_written();
    run_program();
    check_load_fault_counters("decimal");
  endtask

  // The same 32 LOADs precede the stream in both variants (r0 to r15 of two
  // threads or r0 to r7 of four), so that it starts at the same cycle.
  task automatic test_workload();
    hold_percent = 0;
    prog.load_registers(0, INDEPENDENT_SOURCES - 1);
    run_program();
    idle(5);
    prog.independent_program(3200);
    // Both speed grades weigh power over the same cycles, so the window starts at a fixed cycle
    // that lies at least 400 cycles into the program in each.
    if (cycle + 400 > STEADY_START_CYCLE)
      report_error($sformatf("workload: program starts at cycle %0d, too late for the steady window at %0d",
                             cycle, STEADY_START_CYCLE));
    measure_start = STEADY_START_CYCLE;
    run_program();
    $display("FIGURE ops_per_1000_cycles %0d", measured_completions);
    $display("FIGURE steady_start_ns %0d", int'(measure_start * period_ns));
    $display("FIGURE steady_end_ns %0d", int'((measure_start + 1000) * period_ns));
    if (measured_completions != 1000)
      report_error($sformatf("throughput: %0d operations retired in 1000 cycles, expected 1000",
                             measured_completions));
    if (measured_ready_low != 0)
      report_error($sformatf("issue_ready low in %0d cycles of the steady state", measured_ready_low));
    prog.store_all_written();
    run_program();
    check_load_fault_counters("workload");
  endtask

  // one injection: armed first, then the operations that pass its point
  counter_range_t expected_low;
  counter_range_t expected_high;
  int             expected_retries = 0;
  int             retries_before = 0;

  task automatic begin_injection(int target, int byte_index, int bit_index, bit retried);
    arm_injection(target, byte_index, bit_index);
    if (kind_active >= 0)
      kind_injections[kind_active]++;
    retries_before = retries_seen;
    allowed_retries = retried ? 1 : 0;
  endtask

  // The retry must stop at the faulty operation, as the oldest not completed,
  // and its second transfer must follow the sampled issue_restart.
  task automatic check_reissue(string what, int index);
    if (retry_oldest != index)
      report_error($sformatf("%s: retry rewound to op %0d, expected the faulty %s", what, retry_oldest,
                             prog.describe(index)));
    else if (attempts[index] != 2)
      report_error($sformatf("%s: %s transferred %0d times, expected 2", what, prog.describe(index),
                             attempts[index]));
    else if (restart_edge < retry_sample || transfer_edge[index] <= restart_edge)
      report_error($sformatf("%s: reissued at cycle %0d, retry at %0d and restart sampled at %0d", what,
                             transfer_edge[index], retry_sample, restart_edge));
    if (complete_pointer <= index)
      report_error($sformatf("%s: %s did not complete after its retry", what, prog.describe(index)));
  endtask

  // also_mask names the checkers that the fault can reach besides its own;
  // load_faults counts load faults in the same operations
  task automatic end_injection(string what, int target, int byte_index, int bit_index,
                               bit retried, logic [6:0] also_mask = 0, int load_faults = 0,
                               bit read_counters = 1);
    int expected;
    expected = (retried ? 1 : 0) + load_faults;
    run_program();
    if (retries_seen - retries_before != expected)
      report_error($sformatf("%s: %0d retries, expected %0d", what, retries_seen - retries_before,
                             expected));
    allowed_retries = 0;
    wait_injection_done(target, byte_index, bit_index);
    expected_retries += load_faults;
    expected_low[1] += load_faults;
    expected_high[1] += load_faults;
    expected_high[2] += load_faults;
    expected_high[6] += load_faults;
    if (retried) begin
      expected_retries++;
      expected_low[target]++;
      expected_high[target]++;
      for (int n = 0; n < 7; n++)
        if (also_mask[n])
          expected_high[n]++;
    end
    if (read_counters)
      check_counters(what, expected_retries, expected_low, expected_high);
  endtask

  // Sweep registers, per thread: r0 to r15 hold random words, r16 to r19
  // valid decimals and r20 an invalid one. Fillers write r21 to r25 and the
  // faulty operations r26 to r29.
  function automatic int append_filler(int target, bit last, int thread);
    logic [7:0] opcode;
    logic [4:0] a;
    logic [4:0] b;
    logic [4:0] c;
    int choice;
    a = 5'(prog.random_below(16));
    b = 5'(prog.random_below(16));
    c = 5'(prog.random_below(16));
    choice = prog.random_below(last ? 4 : 12);
    case (target)
      // Permute point: add-pipe and reserved operations go by. The last
      // filler is an add-pipe one.
      2: case (choice)
        0: opcode = prog.binary_opcode(CLASS_ADD, prog.random_below(5));
        1: opcode = prog.binary_opcode(CLASS_SUB, prog.random_below(5));
        2, 3: begin
          opcode = prog.opcode_of(prog.chance(50) ? CLASS_DADD : CLASS_DSUB);
          a = 5'(16 + prog.random_below(5));
          b = 5'(16 + prog.random_below(5));
        end
        4, 5, 6: opcode = prog.binary_opcode(prog.chance(50) ? CLASS_ADD : CLASS_SUB, 5 + prog.random_below(3));
        default: opcode = {4'hA + 4'(prog.random_below(6)), 4'(prog.random_below(16))};
      endcase
      // binary adder point: permute, decimal and reserved classes go by
      3: case (choice % 8)
        0: opcode = prog.opcode_of(CLASS_MOVE);
        1: opcode = prog.opcode_of(CLASS_LOAD);
        2: opcode = prog.opcode_of(CLASS_STORE);
        3: opcode = prog.opcode_of(CLASS_PERM);
        4: opcode = {prog.chance(50) ? CLASS_SHIFT : CLASS_ROTATE, 3'b000, 1'(prog.random_below(2))};
        5, 6: begin
          opcode = prog.opcode_of(prog.chance(50) ? CLASS_DADD : CLASS_DSUB);
          a = 5'(16 + prog.random_below(5));
          b = 5'(16 + prog.random_below(5));
        end
        default: opcode = {4'hA + 4'(prog.random_below(6)), 4'(prog.random_below(16))};
      endcase
      // decimal points: everything but a decimal operation on valid operands
      default: case (choice % 8)
        0: opcode = prog.binary_opcode(CLASS_ADD, prog.random_below(5));
        1: opcode = prog.binary_opcode(CLASS_SUB, prog.random_below(5));
        2, 3: begin
          opcode = prog.opcode_of(prog.chance(50) ? CLASS_DADD : CLASS_DSUB);
          a = 20;
          b = 5'(16 + prog.random_below(5));
          if (prog.chance(50)) begin
            a = b;
            b = 20;
          end
        end
        4: opcode = prog.opcode_of(CLASS_MOVE);
        5: opcode = prog.opcode_of(CLASS_LOAD);
        6: opcode = prog.opcode_of(CLASS_PERM);
        default: opcode = {4'hA + 4'(prog.random_below(6)), 4'(prog.random_below(16))};
      endcase
    endcase
    if (decode(opcode).is_load)
      return prog.append_load(thread, 5'(21 + prog.random_below(5)), prog.random_operand(),
                              prog.chance(80) ? 1 : 2);
    return prog.append(opcode, thread, 5'(21 + prog.random_below(5)), a, b, c, prog.chance(80) ? 1 : 2);
  endfunction

  // The operation that takes the fault, and a store of what it wrote
  function automatic int append_faulty(int target, int thread, int sweep);
    logic [7:0] opcode;
    logic [4:0] dst;
    int index;
    dst = 5'(26 + prog.random_below(4));
    case (target)
      2: begin
        case (prog.random_below(6))
          0: opcode = prog.opcode_of(CLASS_MOVE);
          1: opcode = prog.opcode_of(CLASS_STORE);
          2: opcode = {CLASS_SHIFT, 3'b000, 1'(prog.random_below(2))};
          3: opcode = {CLASS_ROTATE, 3'b000, 1'(prog.random_below(2))};
          default: opcode = prog.opcode_of(CLASS_PERM);
        endcase
        // issued right behind an add, so both are written at one edge
        index = prog.append(opcode, thread, dst, 5'(prog.random_below(16)), 5'(prog.random_below(16)),
                            5'(prog.random_below(16)), 1, 1);
      end
      3: index = prog.append(prog.binary_opcode(prog.chance(50) ? CLASS_ADD : CLASS_SUB, prog.random_below(5)),
                             thread, dst, 5'(prog.random_below(16)), 5'(prog.random_below(16)), 0,
                             1 + prog.random_below(2));
      default: index = prog.append(prog.opcode_of(prog.chance(50) ? CLASS_DADD : CLASS_DSUB), thread, dst,
                                   5'(16 + prog.random_below(4)), 5'(16 + prog.random_below(4)), 0,
                                   1 + prog.random_below(2));
    endcase
    prog.ops[index].sweep = sweep;
    if (decode(prog.ops[index].opcode).writes)
      void'(prog.append_store(thread, dst, decode(prog.ops[index].opcode).add_pipe ? 7 : 6));
    return index;
  endfunction

  // One fault per working-file entry. The faulty operation is the first
  // after the arming write that passes the target's point, so the fillers
  // ahead of it, which do not pass it, choose its entry. Every fault is
  // retried exactly once and its operation then retires clean.
  task automatic fault_sweep(string what, int target, int sweep);
    int fillers;
    int thread;
    int byte_index;
    int bit_index;
    int index;
    for (int entry = 0; entry < WF_DEPTH; entry++) begin
      byte_index = prog.random_below(16);
      bit_index = prog.random_below(8);
      // a target 4 fault stays out of the sign nibble
      if (target == 4 && byte_index == 0)
        bit_index = 4 + prog.random_below(4);
      begin_injection(target, byte_index, bit_index, 1);
      fillers = (entry - since_flush % WF_DEPTH + WF_DEPTH) % WF_DEPTH;
      if (fillers < 2)
        fillers += WF_DEPTH;
      thread = prog.random_below(THREADS);
      for (int k = 0; k < fillers; k++)
        void'(append_filler(target, k == fillers - 1, prog.chance(70) ? thread : prog.other_thread(thread)));
      index = append_faulty(target, thread, sweep);
      end_injection($sformatf("%s, entry %0d", what, entry), target, byte_index, bit_index, 1, 0, 0, 0);
      check_reissue($sformatf("%s, entry %0d", what, entry), index);
    end
    check_counters(what, expected_retries, expected_low, expected_high);
    for (int entry = 0; entry < WF_DEPTH; entry++)
      if (!sweep_entry[sweep][entry])
        report_error($sformatf("%s: no faulty operation took working-file entry %0d", what, entry));
  endtask

  // counters of the errors run, read through a fresh snapshot
  task automatic read_counters(string where, output int retries, output counter_range_t errors);
    logic [31:0] data;
    logic error;
    take_snapshot();
    apb_read(ADDR_RETRIES, data, error);
    if (error !== 1'b0)
      report_error($sformatf("%s: pslverr on RETRIES", where));
    retries = int'(data);
    for (int n = 0; n < 7; n++) begin
      apb_read(ADDR_ERRORS + 12'(4 * n), data, error);
      if (error !== 1'b0)
        report_error($sformatf("%s: pslverr on ERRORS_%0d", where, n));
      errors[n] = int'(data);
    end
  endtask

  // Every register written so far is stored through operand A, and read
  // through all three copies at once by a PERM of itself, whose result is
  // stored as well. A copy left with bad parity then shows as a retry that no
  // fault explains.
  function automatic void append_readback();
    bit written [THREADS][32];
    prog.written_registers(written);
    for (int t = 0; t < THREADS; t++)
      for (int r = 0; r < 32; r++)
        if (written[t][r])
          void'(prog.append_store(t, 5'(r)));
    for (int r = 0; r < 32; r++) begin
      for (int t = 0; t < THREADS; t++)
        if (written[t][r])
          void'(prog.append(prog.opcode_of(CLASS_PERM), t, 30, 5'(r), 5'(r), 5'(r)));
      for (int t = 0; t < THREADS; t++)
        if (written[t][r])
          void'(prog.append_store(t, 30));
    end
  endfunction

  int kind_error_start = 0;

  task automatic begin_kind(int kind, logic [6:0] check_enable);
    int retries;
    counter_range_t errors;
    kind_error_start = error_count;
    expect_write(ADDR_CHECK_EN, {25'd0, check_enable}, 0, {kind_name[kind], " checker enables"});
    read_counters(kind_name[kind], retries, errors);
    if (retries != expected_retries)
      report_error($sformatf("%s start: RETRIES %0d, expected %0d", kind_name[kind], retries, expected_retries));
    for (int n = 0; n < 7; n++)
      if (errors[n] != expected_low[n] || expected_low[n] != expected_high[n])
        report_error($sformatf("%s start: ERRORS_%0d %0d, expected %0d", kind_name[kind], n, errors[n],
                               expected_low[n]));
    kind_counter[kind] = -errors[kind_checker[kind]];
    kind_run[kind] = 1;
    kind_active = kind;
  endtask

  // Each fault of a kind is retried once and counted once, by its own
  // checker alone, and the state afterwards matches the model.
  task automatic end_kind(int kind);
    int retries;
    counter_range_t errors;
    void'(append_readback());
    run_program();
    kind_active = -1;
    read_counters(kind_name[kind], retries, errors);
    kind_counter[kind] += errors[kind_checker[kind]];
    if (retries != expected_retries)
      report_error($sformatf("%s: RETRIES %0d, expected %0d", kind_name[kind], retries, expected_retries));
    for (int n = 0; n < 7; n++)
      if (errors[n] != expected_low[n] || expected_low[n] != expected_high[n])
        report_error($sformatf("%s: ERRORS_%0d %0d, expected %0d", kind_name[kind], n, errors[n],
                               expected_low[n]));
    if (kind_retries[kind] != kind_injections[kind] || kind_counter[kind] != kind_injections[kind])
      report_error($sformatf("%s: %0d injections, %0d retries, counter %0d", kind_name[kind],
                             kind_injections[kind], kind_retries[kind], kind_counter[kind]));
    if (error_count != kind_error_start)
      kind_failed[kind] = 1;
  endtask

  // an operation that reads the damaged register through operand port copy
  function automatic int append_copy_reader(int copy, int thread, logic [4:0] result, logic [4:0] damaged,
                                            logic [4:0] other);
    case (copy)
      0: return prog.append(prog.binary_opcode(prog.chance(50) ? CLASS_ADD : CLASS_SUB, prog.random_below(5)),
                            thread, result, damaged, other, 0);
      1: return prog.append(prog.binary_opcode(prog.chance(50) ? CLASS_ADD : CLASS_SUB, prog.random_below(5)),
                            thread, result, other, damaged, 0);
      default: case (prog.random_below(3))
        0: return prog.append(prog.opcode_of(CLASS_PERM), thread, result, other, 5'(prog.random_below(16)),
                              damaged);
        1: return prog.append({CLASS_SHIFT, 3'b000, 1'(prog.random_below(2))}, thread, result, other, 0,
                              damaged);
        default: return prog.append({CLASS_ROTATE, 3'b000, 1'(prog.random_below(2))}, thread, result, other,
                                    0, damaged);
      endcase
    endcase
  endfunction

  // A target 7 fault damages one copy of a freshly loaded register at its
  // retirement. The next read through that copy fails operand parity and
  // repairs the register, and the reissue reads it clean.
  task automatic copy_injection(int kind, int copy, int byte_index, int bit_index);
    int thread;
    logic [4:0] damaged;
    logic [4:0] other;
    logic [4:0] result;
    int index;
    string what;
    thread = prog.random_below(THREADS);
    damaged = 5'(21 + prog.random_below(5));
    other = 5'(prog.random_below(16));
    result = 5'(26 + prog.random_below(4));
    what = $sformatf("%s r%0d thread %0d byte %0d bit %0d", kind_name[kind], damaged, thread, byte_index,
                     bit_index);
    arm_injection(7, byte_index, bit_index, copy);
    kind_injections[kind]++;
    void'(prog.append_load(thread, damaged, prog.random128()));
    run_program();
    wait_injection_done(7, byte_index, bit_index, copy);
    idle(20);

    retries_before = retries_seen;
    allowed_retries = 1;
    index = append_copy_reader(copy, thread, result, damaged, other);
    void'(prog.append_store(thread, result, 7));
    void'(prog.append_store(thread, damaged, 1));
    run_program();
    if (retries_seen - retries_before != 1)
      report_error($sformatf("%s: %0d retries, expected 1", what, retries_seen - retries_before));
    allowed_retries = 0;
    expected_retries++;
    expected_low[0]++;
    expected_high[0]++;
    check_reissue(what, index);
  endtask

  // A target 1 fault is taken by the next LOAD, behind a few operations
  // that do not pass the load point.
  task automatic load_injection(int byte_index, int bit_index);
    int thread;
    int index;
    logic [4:0] loaded;
    string what;
    thread = prog.random_below(THREADS);
    loaded = 5'(26 + prog.random_below(4));
    what = $sformatf("%s byte %0d bit %0d", kind_name[KIND_LOAD], byte_index, bit_index);
    begin_injection(1, byte_index, bit_index, 1);
    for (int k = prog.random_below(6); k > 0; k--)
      case (prog.random_below(3))
        0: void'(prog.append(prog.opcode_of(CLASS_MOVE), prog.other_thread(thread), 5'(21 + prog.random_below(5)),
                             5'(prog.random_below(16)), 0, 0));
        1: void'(prog.append(prog.binary_opcode(CLASS_ADD, prog.random_below(5)), prog.other_thread(thread),
                             5'(21 + prog.random_below(5)), 5'(prog.random_below(16)), 5'(prog.random_below(16)), 0));
        default: void'(prog.append_store(thread, 5'(prog.random_below(16))));
      endcase
    index = prog.append_load(thread, loaded, prog.random128());
    void'(prog.append_store(thread, loaded, 6));
    end_injection(what, 1, byte_index, bit_index, 1, 0, 0, 0);
    check_reissue(what, index);
  endtask

  // A target 6 fault is taken by the next operation that retires with a
  // register write or a store. Reserved operations ahead of it do neither,
  // so they only move its entry. The repeats take the six kinds of faulty
  // operation in turn, so that a STORE is always among them.
  task automatic retire_injection(int byte_index, int bit_index, int faulty_kind);
    int thread;
    int index;
    logic [4:0] result;
    logic [7:0] opcode;
    string what;
    thread = prog.random_below(THREADS);
    result = 5'(26 + prog.random_below(4));
    what = $sformatf("%s byte %0d bit %0d", kind_name[KIND_RETIRE], byte_index, bit_index);
    begin_injection(6, byte_index, bit_index, 1);
    for (int k = prog.random_below(5); k > 0; k--)
      void'(prog.append({4'hA + 4'(prog.random_below(6)), 4'(prog.random_below(16))}, prog.random_below(THREADS),
                        5'(prog.random_below(32)), 0, 0, 0));
    case (faulty_kind % 6)
      0: index = prog.append(prog.opcode_of(CLASS_MOVE), thread, result, 5'(prog.random_below(16)), 0, 0);
      1: index = prog.append_load(thread, result, prog.random128());
      2: index = prog.append_store(thread, 5'(prog.random_below(16)));
      3: index = prog.append(prog.binary_opcode(CLASS_SUB, prog.random_below(5)), thread, result,
                             5'(prog.random_below(16)), 5'(prog.random_below(16)), 0);
      4: index = prog.append(prog.opcode_of(CLASS_DSUB), thread, result, 5'(16 + prog.random_below(4)),
                             5'(16 + prog.random_below(4)), 0);
      default: index = prog.append(prog.opcode_of(CLASS_PERM), thread, result, 5'(prog.random_below(16)),
                                   5'(prog.random_below(16)), 5'(prog.random_below(16)));
    endcase
    if (decode(prog.ops[index].opcode).writes)
      void'(prog.append_store(thread, result, 7));
    end_injection(what, 6, byte_index, bit_index, 1, 0, 0, 0);
    check_reissue(what, index);
  endtask

  task automatic test_errors();
    int index;
    int thread;
    int fillers;
    hold_percent = 20;
    for (int n = 0; n < 7; n++) begin
      expected_low[n] = 0;
      expected_high[n] = 0;
    end
    prog.load_registers(0, 15);
    for (int t = 0; t < THREADS; t++) begin
      void'(prog.append_load(t, 16, 128'h5C));
      void'(prog.append_load(t, 17, 128'h4C));
      void'(prog.append_load(t, 18, prog.decimal_value(20, 0)));
      void'(prog.append_load(t, 19, prog.decimal_value(25, 1)));
    end
    void'(prog.append_load(0, 20, 128'h0123_4567_890F));
    void'(prog.append_load(1, 20, 128'h0000_0000_00AC));
    for (int t = 2; t < THREADS; t++)
      void'(prog.append_load(t, 20, t % 2 == 0 ? 128'h0000_0000_0A1C : 128'h0000_0001_234B));
    run_program();
    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "enable every checker");
    expect_read(ADDR_CHECK_EN, 32'h7F, 0, "CHECK_EN");

    // Kinds one by one, each counted exactly. Where the spec lets a second
    // checker see the same fault, that checker is off for the kind. With the
    // retirement parity off, a permute or sign fault is caught by its own
    // checker or not at all.
    for (int kind = 0; kind < kind_count; kind++) begin
      begin_kind(kind, kind_enable[kind]);
      if (kind >= KIND_PREDICT && kind <= KIND_SIGN)
        fault_sweep(kind_name[kind], kind_target[kind], kind - KIND_PREDICT + 1);
      for (int i = 0; i < kind_repeats[kind]; i++)
        case (kind)
          KIND_LOAD: load_injection(prog.random_below(16), prog.random_below(8));
          KIND_RETIRE: retire_injection(prog.random_below(16), prog.random_below(8), i);
          default: copy_injection(kind, kind - KIND_COPY_A, prog.random_below(16), prog.random_below(8));
        endcase
      end_kind(kind);
    end
    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "enable every checker");

    // Every target with every checker on. A fault that leaves a byte with bad
    // parity in the permute pipe can also reach the parity prediction and the
    // retirement parity, so those counts may rise by one as well.
    begin_injection(0, 2, 3, 1);
    void'(prog.append({CLASS_ADD, 1'b0, 3'd2}, prog.upper_thread(0), 20, 1, 2, 0));
    void'(prog.append(prog.opcode_of(CLASS_MOVE), prog.upper_thread(0), 21, 3, 0, 0));
    void'(prog.append_store(prog.upper_thread(0), 20, 7));
    end_injection("target 0", 0, 2, 3, 1);

    begin_injection(1, 9, 7, 1);
    void'(prog.append_load(prog.upper_thread(1), 22, prog.random128()));
    void'(prog.append_store(prog.upper_thread(1), 22, 6));
    end_injection("target 1", 1, 9, 7, 1, 7'b1000100);

    begin_injection(2, 15, 0, 1);
    void'(prog.append(prog.opcode_of(CLASS_MOVE), prog.upper_thread(0), 23, 4, 0, 0));
    void'(prog.append_store(prog.upper_thread(0), 23, 6));
    end_injection("target 2", 2, 15, 0, 1, 7'b1000000);

    begin_injection(3, 0, 0, 1);
    void'(prog.append({CLASS_ADD, 1'b0, 3'd4}, prog.upper_thread(1), 24, 5, 6, 0));
    void'(prog.append_store(prog.upper_thread(1), 24, 7));
    end_injection("target 3", 3, 0, 0, 1);

    begin_injection(4, 7, 6, 1);
    void'(prog.append(prog.opcode_of(CLASS_DADD), prog.upper_thread(0), 25, 18, 19, 0));
    void'(prog.append_store(prog.upper_thread(0), 25, 7));
    end_injection("target 4", 4, 7, 6, 1);

    // decimal sign: +5 + +4 = +9, with C turned into D and then into E
    begin_injection(5, 0, 0, 1);
    void'(prog.append(prog.opcode_of(CLASS_DADD), prog.upper_thread(1), 26, 16, 17, 0));
    void'(prog.append_store(prog.upper_thread(1), 26, 7));
    end_injection("target 5 C to D", 5, 0, 0, 1, 7'b1000000);
    begin_injection(5, 0, 1, 1);
    void'(prog.append(prog.opcode_of(CLASS_DADD), prog.upper_thread(0), 26, 16, 17, 0));
    void'(prog.append_store(prog.upper_thread(0), 26, 7));
    end_injection("target 5 C to E", 5, 0, 1, 1, 7'b1000000);

    begin_injection(6, 4, 2, 1);
    void'(prog.append(prog.opcode_of(CLASS_MOVE), prog.upper_thread(1), 27, 7, 0, 0));
    void'(prog.append_store(prog.upper_thread(1), 27, 6));
    end_injection("target 6", 6, 4, 2, 1);

    // A faulted addition discarded by the retry of an older load takes the
    // fault again when it is reissued. The load takes each working-file
    // entry in turn, and its flush must re-arm the fault from every one.
    for (int entry = 0; entry < WF_DEPTH; entry++) begin
      thread = entry % THREADS;
      begin_injection(3, entry, entry % 8, 1);
      fillers = (entry - since_flush % WF_DEPTH + WF_DEPTH) % WF_DEPTH;
      for (int k = 0; k < fillers; k++)
        void'(append_filler(3, k == fillers - 1, prog.chance(70) ? thread : prog.other_thread(thread)));
      void'(prog.append_load(thread, 29, prog.random128(), 1, 0, 1));
      void'(prog.append(prog.binary_opcode(CLASS_ADD, 1), prog.partner_thread(thread), 29, 10, 11, 0, 1, 1));
      void'(prog.append(prog.opcode_of(CLASS_MOVE), thread, 30, 12, 0, 0, 1, 1));
      void'(prog.append_store(prog.partner_thread(thread), 29, 6));
      void'(prog.append_store(thread, 29, 1));
      end_injection($sformatf("target 3 after a discard from entry %0d", entry), 3, entry, entry % 8, 1, 0,
                    1, 0);
    end
    check_counters("target 3 after a discard", expected_retries, expected_low, expected_high);

    // the same faults with the downstream checkers off, counted exactly
    expect_write(ADDR_CHECK_EN, 32'h3B, 0, "checkers 2 and 6 off");
    begin_injection(1, 3, 1, 1);
    void'(prog.append_load(prog.upper_thread(0), 22, prog.random128()));
    void'(prog.append_store(prog.upper_thread(0), 22, 6));
    end_injection("target 1 alone", 1, 3, 1, 1);
    expect_write(ADDR_CHECK_EN, 32'h3F, 0, "checker 6 off");
    begin_injection(2, 6, 5, 1);
    void'(prog.append(prog.opcode_of(CLASS_PERM), prog.upper_thread(1), 23, 4, 5, 6));
    void'(prog.append_store(prog.upper_thread(1), 23, 6));
    end_injection("target 2 alone", 2, 6, 5, 1);
    begin_injection(5, 0, 0, 1);
    void'(prog.append(prog.opcode_of(CLASS_DADD), prog.upper_thread(0), 26, 16, 17, 0));
    void'(prog.append_store(prog.upper_thread(0), 26, 7));
    end_injection("target 5 alone", 5, 0, 0, 1);

    // checker off: the faulty result retires and DONE sets. Every one of the
    // 128 bit positions is taken once, and the stored result shows exactly
    // which bit the fault inverted.
    expect_write(ADDR_CHECK_EN, 32'h77, 0, "checker 3 off");
    for (int position = 0; position < 128; position++) begin
      thread = position % THREADS;
      begin_injection(3, position / 8, position % 8, 0);
      index = prog.append({CLASS_ADD, 1'b0, 3'd3}, thread, 28, 8, 9, 0);
      prog.ops[index].flip = 128'd1 << position;
      void'(prog.append_store(thread, 28, 7));
      end_injection($sformatf("target 3 at bit %0d with its checker off", position), 3, position / 8,
                    position % 8, 0, 0, 0, 0);
    end
    check_counters("target 3 with its checker off", expected_retries, expected_low, expected_high);

    expect_write(ADDR_CHECK_EN, 32'h3F, 0, "checker 6 off");
    begin_injection(6, 11, 6, 0);
    index = prog.append_store(prog.upper_thread(0), 10);
    prog.ops[index].flip = 128'd1 << (8 * 11 + 6);
    prog.ops[index].regenerate = 0;
    end_injection("target 6 with its checker off", 6, 11, 6, 0);

    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "enable every checker");
    prog.random_program(300, 0);
    prog.store_all_written();
    run_program();
    check_counters("errors final", expected_retries, expected_low, expected_high);
  endtask

  // ------------------------------------------------------------------
  // target 6 behind an operation that fails another check

  // Checker 6 judges only an entry that passed every other check, so an
  // operation that fails another check leaves a target 6 fault armed for the
  // next operation that retires with a register write. Each sequence stops
  // at its first failing trial, so that a miss in one leaves room under the
  // error limit for the other.
  int             head_load_trials = 12;
  int             head_prediction_trials = 3;
  int             head_retries_base;
  counter_range_t head_errors_base;
  int             head_retries_moved;
  counter_range_t head_errors_moved;
  counter_range_t head_errors_spare;

  task automatic begin_head_counts(string where);
    read_counters(where, head_retries_base, head_errors_base);
    head_retries_moved = 0;
    for (int n = 0; n < 7; n++) begin
      head_errors_moved[n] = 0;
      head_errors_spare[n] = 0;
    end
  endtask

  // RETRIES and every ERRORS_n against their moves since the sequence began,
  // where a spare move is one that the checker may or may not make
  task automatic expect_head_counts(string where);
    int retries;
    counter_range_t errors;
    read_counters(where, retries, errors);
    if (retries - head_retries_base != head_retries_moved)
      report_error($sformatf("%s: RETRIES moved by %0d, expected %0d", where, retries - head_retries_base,
                             head_retries_moved));
    for (int n = 0; n < 7; n++)
      if (errors[n] - head_errors_base[n] < head_errors_moved[n] ||
          errors[n] - head_errors_base[n] > head_errors_moved[n] + head_errors_spare[n])
        report_error($sformatf("%s: ERRORS_%0d moved by %0d, expected %0d%s", where, n,
                               errors[n] - head_errors_base[n], head_errors_moved[n],
                               head_errors_spare[n] > 0 ?
                                 $sformatf(" to %0d", head_errors_moved[n] + head_errors_spare[n]) : ""));
  endtask

  task automatic wait_retries(string what, int count, int limit);
    for (int waited = 0; waited < limit && retries_seen < count; waited++)
      @(posedge clk);
    if (retries_seen < count)
      report_error($sformatf("%s: no retry within %0d cycles", what, limit));
  endtask

  // The LOAD's data cycle has load_valid low, so the load checker retries it
  // and it never retires. The reissued LOAD takes the fault and checker 6
  // retries it, and its third transfer retires clean. The first restart is
  // held back 120 cycles so that INJECT can be read between the two retries,
  // where it must still be armed. The load register keeps whatever word it
  // last took, which may be bench noise with bad parity, so the parity
  // prediction may mark the first LOAD as well, as in the restart run.
  task automatic head_load_trial(int trial);
    int byte_index;
    int bit_index;
    int load;
    string what;
    byte_index = prog.random_below(16);
    bit_index = prog.random_below(8);
    what = $sformatf("target 6 behind a load check, trial %0d byte %0d bit %0d", trial, byte_index, bit_index);
    arm_injection(6, byte_index, bit_index);

    retries_before = retries_seen;
    allowed_retries = 1;
    fixed_restart_delay = 120;
    plan_restart();
    load = prog.append_load(0, 9, prog.random128(), 1, 0, 3);
    void'(prog.append(prog.opcode_of(CLASS_MOVE), 0, 10, 5'(1 + prog.random_below(8)), 0, 0, 1, 1));
    void'(prog.append_store(0, 9, 6));
    void'(prog.append_store(0, 10, 1));
    wait_retries(what, retries_before + 1, 200);
    idle(60);
    expect_read(ADDR_INJECT, inject_word(6, byte_index, bit_index), 0, {what, ", between the retries"});
    fixed_restart_delay = -1;
    run_program();

    if (retries_seen - retries_before != 2)
      report_error($sformatf("%s: %0d retries, expected 2 (load, then retirement parity)", what,
                             retries_seen - retries_before));
    else if (retry_oldest != load || attempts[load] != 3)
      report_error($sformatf("%s: second retry rewound to op %0d, and %s was transferred %0d times, expected 3",
                             what, retry_oldest, prog.describe(load), attempts[load]));
    allowed_retries = 0;
    wait_injection_done(6, byte_index, bit_index);
    head_retries_moved += 2;
    head_errors_moved[1]++;
    head_errors_spare[2]++;
    head_errors_moved[6]++;
    expect_head_counts(what);
  endtask

  // The LOAD's bad parity bit passes checkers 1, 2 and 6 while they are off,
  // so every copy of the register holds a byte with bad parity. With checker
  // 0 off, the parity prediction marks a MOVE of it at CK, after the MOVE was
  // staged for retirement. The core reissues from the oldest operation not
  // completed, the MOVE, which fails in the same way, since only an operand
  // parity error starts a repair. At the recovery unit's retry limit (1 to 3
  // here) the core abandons the MOVE and rewrites the register with a LOAD,
  // the first operation after the arming that retires with a register write.
  // That LOAD takes the fault, and checker 6 retries it.
  task automatic head_prediction_trial(int trial);
    int byte_index;
    int bit_index;
    int limit;
    int abandoned_before;
    int load;
    logic [4:0] damaged;
    string what;
    byte_index = prog.random_below(16);
    bit_index = prog.random_below(8);
    limit = 1 + trial % 3;
    damaged = 5'(11 + trial);
    what = $sformatf("target 6 behind a parity prediction, r%0d byte %0d bit %0d, retry limit %0d", damaged,
                     byte_index, bit_index, limit);
    expect_write(ADDR_CHECK_EN, 32'h39, 0, "checkers 1, 2 and 6 off");
    void'(prog.append_load(0, damaged, prog.random128(), 1, 0, 2));
    run_program();
    expect_write(ADDR_CHECK_EN, 32'h7E, 0, "checker 0 off");
    arm_injection(6, byte_index, bit_index);

    // the MOVE, retried until the core abandons it
    retries_before = retries_seen;
    abandoned_before = abandoned;
    retry_limit = limit;
    abandon_at_limit = 1;
    allowed_retries = limit;
    void'(prog.append(prog.opcode_of(CLASS_MOVE), 0, 10, damaged, 0, 0));
    run_program();
    retry_limit = 4;
    abandon_at_limit = 0;
    if (abandoned != abandoned_before + 1 || retries_seen - retries_before != limit)
      report_error($sformatf("%s: %0d abandoned after %0d retries, expected 1 after %0d", what,
                             abandoned - abandoned_before, retries_seen - retries_before, limit));
    allowed_retries = 0;
    expect_read(ADDR_INJECT, inject_word(6, byte_index, bit_index), 0, {what, ", MOVE abandoned"});
    head_retries_moved += limit;
    head_errors_moved[2] += limit;
    expect_head_counts({what, ", MOVE abandoned"});

    // the rewrite
    retries_before = retries_seen;
    allowed_retries = 1;
    load = prog.append_load(0, damaged, prog.random128());
    void'(prog.append(prog.opcode_of(CLASS_MOVE), 0, 10, damaged, 0, 0, 6));
    void'(prog.append_store(0, damaged, 1));
    void'(prog.append_store(0, 10, 6));
    run_program();
    if (retries_seen - retries_before != 1)
      report_error($sformatf("%s: the rewriting LOAD was retried %0d times, expected once (retirement parity)",
                             what, retries_seen - retries_before));
    else
      check_reissue(what, load);
    allowed_retries = 0;
    wait_injection_done(6, byte_index, bit_index);
    head_retries_moved++;
    head_errors_moved[6]++;
    expect_head_counts(what);
  endtask

  task automatic test_inject_head();
    int errors_before;
    prog.load_registers(0, 8);
    run_program();
    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "enable every checker");

    begin_head_counts("target 6 behind a load check");
    errors_before = error_count;
    for (int trial = 0; trial < head_load_trials && error_count == errors_before; trial++)
      head_load_trial(trial);

    begin_head_counts("target 6 behind a parity prediction");
    errors_before = error_count;
    for (int trial = 0; trial < head_prediction_trials && error_count == errors_before; trial++)
      head_prediction_trial(trial);
    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "enable every checker");
  endtask

  // One repair per working-file entry and operand port, each one twice: the
  // damaged register's number is drawn at random and then complemented, so
  // that every bit of the entry's source field chooses the repaired register.
  // A wrong choice leaves the damaged copy in place and the reissue fails
  // again. Fillers of the other thread move the reader to its entry, and the
  // damaged byte moves with the entry, so that every byte of every copy is
  // repaired from another copy.
  task automatic repair_sweep(inout int retries, inout counter_range_t errors);
    int entry;
    int copy;
    int thread;
    int fillers;
    int index;
    int byte_index;
    int bit_index;
    logic [4:0] base;
    logic [4:0] damaged;
    logic [4:0] other;
    logic [4:0] result;
    string what;
    prog.load_registers(10, 15);
    run_program();
    for (int n = 0; n < 6 * WF_DEPTH; n++) begin
      entry = n / 6;
      copy = n / 2 % 3;
      if (n % 2 == 0)
        base = 5'(prog.random_below(32));
      damaged = n % 2 == 0 ? base : ~base;
      thread = prog.random_below(THREADS);
      other = 5'(prog.random_below(10));
      if (other == damaged)
        other = 5'((other + 1) % 10);
      result = 5'(22 + prog.random_below(8));
      if (result == damaged)
        result = 5'(22 + (result - 21) % 8);
      byte_index = (entry + 5 * copy + 8 * (n % 2)) % 16;
      bit_index = prog.random_below(8);
      what = $sformatf("repair sweep entry %0d copy %0d r%0d thread %0d byte %0d bit %0d", entry, copy,
                       damaged, thread, byte_index, bit_index);

      arm_injection(7, byte_index, bit_index, copy);
      void'(prog.append_load(thread, damaged, prog.random128()));
      run_program();
      wait_injection_done(7, byte_index, bit_index, copy);
      idle(20);

      retries_before = retries_seen;
      allowed_retries = 1;
      fillers = (entry - since_flush % WF_DEPTH + WF_DEPTH) % WF_DEPTH;
      for (int k = 0; k < fillers; k++)
        case (prog.random_below(4))
          0: void'(prog.append_load(prog.other_thread(thread), 5'(22 + prog.random_below(8)), prog.random128()));
          1: void'(prog.append(prog.opcode_of(CLASS_MOVE), prog.other_thread(thread), 5'(22 + prog.random_below(8)),
                               5'(prog.random_below(10)), 0, 0, prog.chance(80) ? 1 : 2));
          2: void'(prog.append(prog.binary_opcode(CLASS_ADD, prog.random_below(5)), prog.other_thread(thread),
                               5'(22 + prog.random_below(8)), 5'(prog.random_below(10)),
                               5'(prog.random_below(10)), 0));
          default: void'(prog.append_store(prog.other_thread(thread), 5'(prog.random_below(10))));
        endcase
      index = append_copy_reader(copy, thread, result, damaged, other);
      prog.ops[index].sweep = 1 + copy;
      // This LOAD passes the operand stage before the reader's retry, and the
      // reader's entry must keep its own operand origins through it.
      void'(prog.append_load(prog.other_thread(thread), 5'(22 + prog.random_below(8)), prog.random128(), 1, 1));
      void'(prog.append_store(thread, result, 7));
      void'(prog.append_store(thread, damaged, 1));
      run_program();
      if (retries_seen - retries_before != 1)
        report_error($sformatf("%s: %0d retries, expected 1", what, retries_seen - retries_before));
      allowed_retries = 0;
      check_reissue(what, index);
      retries++;
      errors[0]++;
    end

    for (int n = 0; n < 3 * WF_DEPTH; n++)
      if (!sweep_entry[1 + n / WF_DEPTH][n % WF_DEPTH])
        report_error($sformatf("repair sweep: no reader through copy %0d took working-file entry %0d",
                               n / WF_DEPTH, n % WF_DEPTH));
  endtask

  // Reserved operations read no operand. Each copy in turn is damaged, and
  // reserved operations whose source fields all name the damaged register
  // complete without a retry before a real reader finds the damage.
  task automatic reserved_reads(inout int retries, inout counter_range_t errors);
    int index;
    logic [7:0] opcode;
    for (int copy = 0; copy < 3; copy++) begin
      arm_injection(7, 3 + copy, copy, copy);
      void'(prog.append_load(prog.upper_thread(0), 26, prog.random128()));
      run_program();
      wait_injection_done(7, 3 + copy, copy, copy);
      idle(20);
      for (int k = 0; k < 6; k++) begin
        if (k < 3)
          opcode = {k % 2 == 0 ? CLASS_ADD : CLASS_SUB, 1'b0, 3'(5 + k)};
        else
          opcode = {4'hA + 4'(2 * (k - 3) + copy % 2), 4'(prog.random_below(16))};
        index = prog.append(opcode, prog.upper_thread(0), 27, 0, 0, 0);
        prog.ops[index].src1 = 26;
        prog.ops[index].src2 = 26;
        prog.ops[index].src3 = 26;
      end
      run_program();
      allowed_retries = 1;
      void'(append_copy_reader(copy, prog.upper_thread(0), 28, 26, 5'(1 + copy)));
      void'(prog.append_store(prog.upper_thread(0), 26, 7));
      run_program();
      allowed_retries = 0;
      retries++;
      errors[0]++;
    end
  endtask

  // An operand that arrives from the working file with bad parity is retried
  // without a repair, since its register was not read from the register
  // file. The word comes from a LOAD whose fault no enabled checker sees
  // (load, parity prediction and retirement parity are off), so every copy
  // of the register file takes it too. The reissue reads the register file
  // and repairs the register as uncorrectable, and at the retry limit the
  // core abandons the reader and rewrites the register. The reader takes
  // each working-file entry through each operand port, and every case counts
  // exactly one uncorrectable repair.
  task automatic working_file_parity_sweep(inout int retries, inout counter_range_t errors,
                                           inout int uncorrectable, output logic [31:0] last);
    int entry;
    int port;
    int thread;
    int fillers;
    int byte_index;
    int bit_index;
    int abandoned_before;
    logic [4:0] loaded;
    last = 0;
    expect_write(ADDR_CHECK_EN, 32'h39, 0, "checkers 1, 2 and 6 off");
    retry_limit = 2;
    abandon_at_limit = 1;
    for (int n = 0; n < 3 * WF_DEPTH; n++) begin
      entry = n % WF_DEPTH;
      port = n / WF_DEPTH;
      thread = n % THREADS;
      loaded = 5'(22 + n % 8);
      byte_index = prog.random_below(16);
      bit_index = prog.random_below(8);
      arm_injection(1, byte_index, bit_index);

      // Fillers of the other thread put the LOAD in the entry before the
      // reader's. None of them is a LOAD, which would take the fault.
      fillers = (entry - 1 - since_flush % WF_DEPTH + 2 * WF_DEPTH) % WF_DEPTH;
      for (int k = 0; k < fillers; k++)
        void'(prog.append(prog.opcode_of(CLASS_MOVE), prog.other_thread(thread), 5'(22 + prog.random_below(8)),
                          5'(prog.random_below(10)), 0, 0));
      void'(prog.append_load(thread, loaded, prog.random128()));
      case (port)
        0: void'(prog.append(prog.opcode_of(CLASS_MOVE), thread, 30, loaded, 0, 0, 6, 1));
        1: void'(prog.append(prog.binary_opcode(CLASS_ADD, 2), thread, 30, 1, loaded, 0, 6, 1));
        default: void'(prog.append({CLASS_SHIFT, 3'b000, 1'b0}, thread, 30, 2, 0, loaded, 6, 1));
      endcase
      // as in the repair sweep, a younger operation passes the operand stage
      // before the reader's retry, and is dropped with the reader
      void'(prog.append_load(prog.other_thread(thread), 5'(22 + prog.random_below(8)), prog.random128(), 1, 1));
      abandoned_before = abandoned;
      allowed_retries = 2;
      run_program();
      if (abandoned != abandoned_before + 1 || allowed_retries != 0)
        report_error($sformatf("working-file parity, entry %0d port %0d: %0d abandoned, %0d retries left over",
                               entry, port, abandoned - abandoned_before, allowed_retries));
      allowed_retries = 0;
      wait_injection_done(1, byte_index, bit_index);
      retries += 2;
      errors[0] += 2;
      uncorrectable++;
      last = uncorrectable_last(thread, loaded, 16'(1 << byte_index));
      void'(prog.append_load(thread, loaded, prog.random128()));
      run_program();
    end
    retry_limit = 4;
    abandon_at_limit = 0;
    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "enable every checker");
  endtask

  // Four threads: the repair address holds two thread bits. A register of
  // thread 2 or 3 is damaged in one copy while its partner thread (0 or 1)
  // holds another word in the same register. The damaged thread's reader is
  // retried and the register repaired, and then both threads' registers are
  // stored and read through all three copies at once by a PERM of
  // themselves, so a repair of the partner's word, or into the partner's
  // register, shows as a retry that no fault explains or as a wrong store.
  // Then every copy of a register of thread 2 is damaged, and the
  // uncorrectable repairs must record thread 2 in UNCORRECTABLE_LAST bits
  // 25:24, while the partner's register keeps its word.
  task automatic partner_repair_cases(inout int retries, inout counter_range_t errors, inout int uncorrectable,
                                      inout logic [31:0] last);
    int thread;
    int partner;
    int copy;
    int byte_index;
    int bit_index;
    int abandoned_before;
    logic [4:0] damaged;
    string what;
    for (int n = 0; n < 6; n++) begin
      thread = 2 + n % 2;
      partner = prog.partner_thread(thread);
      copy = n / 2;
      damaged = 5'(11 + 2 * n + prog.random_below(2));
      byte_index = prog.random_below(16);
      bit_index = prog.random_below(8);
      what = $sformatf("partner repair r%0d thread %0d copy %0d byte %0d bit %0d", damaged, thread, copy,
                       byte_index, bit_index);
      void'(prog.append_load(partner, damaged, prog.random128()));
      run_program();
      arm_injection(7, byte_index, bit_index, copy);
      void'(prog.append_load(thread, damaged, prog.random128()));
      run_program();
      wait_injection_done(7, byte_index, bit_index, copy);
      idle(20);
      retries_before = retries_seen;
      allowed_retries = 1;
      void'(append_copy_reader(copy, thread, 30, damaged, 5'(1 + n)));
      void'(prog.append_store(thread, 30, 7));
      void'(prog.append_store(thread, damaged, 1));
      void'(prog.append_store(partner, damaged, 1));
      void'(prog.append(prog.opcode_of(CLASS_PERM), thread, 31, damaged, damaged, damaged));
      void'(prog.append(prog.opcode_of(CLASS_PERM), partner, 31, damaged, damaged, damaged));
      void'(prog.append_store(thread, 31, 6));
      void'(prog.append_store(partner, 31, 1));
      run_program();
      if (retries_seen - retries_before != 1)
        report_error($sformatf("%s: %0d retries, expected 1", what, retries_seen - retries_before));
      allowed_retries = 0;
      retries++;
      errors[0]++;
    end

    thread = 2;
    partner = prog.partner_thread(thread);
    void'(prog.append_load(partner, 22, prog.random128()));
    run_program();
    arm_injection(7, 9, 6, 3);
    void'(prog.append_load(thread, 22, prog.random128()));
    run_program();
    wait_injection_done(7, 9, 6, 3);
    model.poisoned[thread][22] = 1;
    idle(20);
    retry_limit = 3;
    abandon_at_limit = 1;
    allowed_retries = 3;
    abandoned_before = abandoned;
    void'(prog.append({CLASS_ADD, 1'b0, 3'd3}, thread, 23, 22, 5, 0));
    run_program();
    if (abandoned != abandoned_before + 1 || allowed_retries != 0)
      report_error($sformatf("uncorrectable r22 of thread 2: %0d abandoned, %0d retries left over",
                             abandoned - abandoned_before, allowed_retries));
    retry_limit = 4;
    abandon_at_limit = 0;
    allowed_retries = 0;
    retries += 3;
    errors[0] += 3;
    uncorrectable += 3;
    last = uncorrectable_last(thread, 22, 16'h0200);
    void'(prog.append_store(partner, 22));
    void'(prog.append(prog.opcode_of(CLASS_PERM), partner, 31, 22, 22, 22));
    void'(prog.append_store(partner, 31, 6));
    void'(prog.append_load(thread, 22, prog.random128()));
    void'(prog.append_store(thread, 22, 6));
    run_program();
  endtask

  // Two copies bad in the same byte and the third good. The LOAD brings a
  // byte with broken parity (its data bit or its parity bit inverted), which
  // every copy takes while the load, prediction and retirement checkers are
  // off, and a target 7 fault on the same retirement inverts that byte's bit
  // in one copy, which makes that copy good again. A reader through a bad
  // copy must see one retry, and the repair must take the good copy's byte.
  task automatic two_copy_repairs(inout int retries, inout counter_range_t errors);
    int thread;
    int good;
    int reader;
    int byte_index;
    int bit_index;
    int index;
    bit data_broken;
    logic [127:0] loaded;
    logic [127:0] flip;
    logic [4:0] damaged;
    logic [4:0] other;
    vxu_word_t word;
    string what;
    expect_write(ADDR_CHECK_EN, 32'h39, 0, "checkers 1, 2 and 6 off");
    for (int n = 0; n < 6; n++) begin
      good = n % 3;
      data_broken = n < 3;
      reader = (good + 1 + prog.random_below(2)) % 3;
      thread = prog.random_below(THREADS);
      damaged = 5'(16 + n);
      other = 5'(prog.random_below(10));
      byte_index = prog.random_below(16);
      bit_index = prog.random_below(8);
      loaded = prog.random128();
      flip = 128'd1 << (8 * byte_index + bit_index);
      what = $sformatf("two-copy repair r%0d thread %0d, copy %0d good, %s broken, byte %0d bit %0d, read through copy %0d",
                       damaged, thread, good, data_broken ? "data" : "parity", byte_index, bit_index, reader);
      word = make_word(loaded);
      if (data_broken)
        word.data = word.data ^ flip;
      else
        word.parity = word.parity ^ 16'(1 << byte_index);
      arm_injection(7, byte_index, bit_index, good);
      index = prog.append_load(thread, damaged, loaded);
      prog.ops[index].load = word;
      run_program();
      wait_injection_done(7, byte_index, bit_index, good);
      // the good copy's word, which the repair must write into every copy
      model.register_file[thread][damaged] = make_word(data_broken ? loaded : loaded ^ flip);
      idle(20);

      retries_before = retries_seen;
      allowed_retries = 1;
      index = append_copy_reader(reader, thread, 30, damaged, other);
      void'(prog.append_store(thread, 30, 7));
      void'(prog.append_store(thread, damaged, 1));
      run_program();
      if (retries_seen - retries_before != 1)
        report_error($sformatf("%s: %0d retries, expected 1", what, retries_seen - retries_before));
      allowed_retries = 0;
      check_reissue(what, index);
      retries++;
      errors[0]++;
    end
    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "enable every checker");
  endtask

  task automatic test_repair();
    counter_range_t errors;
    int retries;
    int thread;
    int uncorrectable;
    logic [31:0] last;
    for (int n = 0; n < 7; n++)
      errors[n] = 0;
    hold_percent = 20;
    prog.load_registers(0, 9);
    run_program();

    // copy A damaged: operands B and C read cleanly, operand A is retried and
    // repaired
    arm_injection(7, 6, 2, 0);
    void'(prog.append_load(prog.upper_thread(1), 10, prog.random128()));
    run_program();
    wait_injection_done(7, 6, 2, 0);
    idle(20);
    void'(prog.append({CLASS_SUB, 1'b0, 3'd0}, prog.upper_thread(1), 24, 1, 10, 0));
    void'(prog.append({CLASS_ROTATE, 3'b000, 1'b1}, prog.upper_thread(1), 25, 2, 0, 10));
    run_program();
    allowed_retries = 1;
    void'(prog.append({CLASS_ADD, 1'b0, 3'd1}, prog.upper_thread(1), 11, 10, 1, 0));
    void'(prog.append_store(prog.upper_thread(1), 10, 7));
    run_program();
    void'(prog.append({CLASS_ADD, 1'b0, 3'd0}, prog.upper_thread(1), 12, 10, 2, 0));
    run_program();
    errors[0] = 1;
    check_counters("repair copy A", 1, errors, errors);

    // copy B damaged: operands A and C read cleanly, operand B is retried
    arm_injection(7, 13, 7, 1);
    void'(prog.append_load(prog.upper_thread(0), 13, prog.random128()));
    run_program();
    wait_injection_done(7, 13, 7, 1);
    idle(20);
    void'(prog.append({CLASS_SUB, 1'b0, 3'd2}, prog.upper_thread(0), 14, 13, 1, 0));
    void'(prog.append({CLASS_SHIFT, 3'b000, 1'b0}, prog.upper_thread(0), 24, 2, 0, 13));
    run_program();
    allowed_retries = 1;
    void'(prog.append({CLASS_SUB, 1'b0, 3'd3}, prog.upper_thread(0), 15, 1, 13, 0));
    run_program();
    void'(prog.append({CLASS_ADD, 1'b0, 3'd4}, prog.upper_thread(0), 16, 2, 13, 0));
    void'(prog.append_store(prog.upper_thread(0), 13, 2));
    run_program();
    errors[0] = 2;
    check_counters("repair copy B", 2, errors, errors);

    // copy C damaged in a byte the shift ignores: operands A and B read
    // cleanly first
    arm_injection(7, 9, 4, 2);
    void'(prog.append_load(prog.upper_thread(1), 17, prog.random128()));
    run_program();
    wait_injection_done(7, 9, 4, 2);
    idle(20);
    void'(prog.append(prog.opcode_of(CLASS_MOVE), prog.upper_thread(1), 26, 17, 0, 0));
    void'(prog.append({CLASS_ADD, 1'b0, 3'd1}, prog.upper_thread(1), 27, 3, 17, 0));
    run_program();
    allowed_retries = 1;
    void'(prog.append({CLASS_SHIFT, 3'b000, 1'b1}, prog.upper_thread(1), 18, 3, 0, 17));
    void'(prog.append({CLASS_ROTATE, 3'b000, 1'b0}, prog.upper_thread(1), 19, 4, 0, 17, 2));
    run_program();
    errors[0] = 3;
    check_counters("repair copy C", 3, errors, errors);

    // all three copies: uncorrectable, until the core gives up and rewrites
    thread = prog.upper_thread(1);
    arm_injection(7, 14, 5, 3);
    void'(prog.append_load(thread, 20, prog.random128()));
    run_program();
    wait_injection_done(7, 14, 5, 3);
    model.poisoned[thread][20] = 1;
    idle(20);
    retry_limit = 3;
    abandon_at_limit = 1;
    allowed_retries = 3;
    void'(prog.append({CLASS_ADD, 1'b0, 3'd2}, thread, 21, 20, 5, 0));
    run_program();
    if (abandoned != 1 || allowed_retries != 0)
      report_error($sformatf("uncorrectable register: %0d abandoned, %0d retries left over",
                             abandoned, allowed_retries));
    retry_limit = 4;
    abandon_at_limit = 0;
    errors[0] = 6;
    check_counters("uncorrectable", 6, errors, errors, 3, uncorrectable_last(thread, 20, 16'h4000));
    void'(prog.append_load(thread, 20, prog.random128()));
    void'(prog.append({CLASS_ADD, 1'b0, 3'd2}, thread, 21, 20, 5, 0, 6));
    void'(prog.append_store(thread, 20, 2));
    prog.random_program(200, 0);
    prog.store_all_written();
    run_program();
    check_counters("repair final", 6, errors, errors, 3, uncorrectable_last(thread, 20, 16'h4000));

    retries = 6;
    repair_sweep(retries, errors);
    check_counters("repair sweep", retries, errors, errors, 3, uncorrectable_last(thread, 20, 16'h4000));

    reserved_reads(retries, errors);
    check_counters("reserved operations", retries, errors, errors, 3,
                   uncorrectable_last(thread, 20, 16'h4000));

    uncorrectable = 3;
    working_file_parity_sweep(retries, errors, uncorrectable, last);
    check_counters("working-file parity sweep", retries, errors, errors, uncorrectable, last);

    if (THREADS > 2) begin
      partner_repair_cases(retries, errors, uncorrectable, last);
      check_counters("partner threads' repairs", retries, errors, errors, uncorrectable, last);
    end

    two_copy_repairs(retries, errors);
    check_counters("two-copy repairs", retries, errors, errors, uncorrectable, last);
  endtask

  task automatic test_restart();
    int faults;
    int first;
    hold_percent = 100;
    spurious_restart_per_mille = 20;
    prog.load_registers(0, 23);
    run_program();
    // same cycle, next cycle, and late restarts
    restart_schedule = '{0, 1, 2, 4, 9, 17, 30, 60, 0, 3, 45, 1};
    plan_restart();
    // the LOADs above have retired: faults go to the program's own LOADs
    first = prog.length;
    prog.random_program(1200, 0);
    faults = 0;
    for (int i = 0; i < prog.length; i++)
      if (i > 60 && i >= first && decode(prog.ops[i].opcode).is_load && faults < 12 && i % 7 == 0) begin
        prog.ops[i].load_fault = 1 + faults % 3;
        faults++;
        i += 80;
      end
    prog.store_all_written();
    run_program(40000);
    if (load_fault_retries != faults)
      report_error($sformatf("restart: %0d load-fault retries, expected %0d", load_fault_retries, faults));
    if (2 * held_younger_count < faults || late_restart_count < 4 || same_cycle_restart_count < 1)
      report_error($sformatf("restart: %0d held, %0d late, %0d same-cycle restarts", held_younger_count,
                             late_restart_count, same_cycle_restart_count));
    check_load_fault_counters("restart");
  endtask

  // APB traffic beside clk resets: clk-side registers must answer with pslverr in reset
  int  apb_reset_errors = 0;
  bit  clk_resets_done = 0;
  bit  snapshot_requested = 0;

  task automatic apb_traffic_during_clk_resets(int stream_start);
    logic [11:0] address;
    logic [31:0] data;
    logic error;
    bit in_reset;
    int step;
    bit arm_tried;
    step = 0;
    arm_tried = 0;
    while (!clk_resets_done) begin
      // a snapshot still outstanding when the first reset comes
      if (!snapshot_requested && cycle > stream_start + 290) begin
        expect_write(ADDR_SNAPSHOT, 32'h1, 0, "snapshot before a clk reset");
        snapshot_requested = 1;
        continue;
      end
      in_reset = rst_n === 1'b0 && $realtime - clk_reset_fall > 80.0;
      if (in_reset && !arm_tried) begin
        apb_write(ADDR_INJECT, inject_word(1, 0, 0), error);
        if (rst_n === 1'b0 && error !== 1'b1)
          report_error("INJECT arm during a clk reset did not answer pslverr");
        apb_read(ADDR_INJECT, data, error);
        if (data[31] !== 1'b0 || error !== 1'b0)
          report_error($sformatf("INJECT in clk reset: %08h pslverr %b, expected ARM withdrawn", data, error));
        apb_read(ADDR_SNAPSHOT, data, error);
        if (data[0] !== 1'b0 || error !== 1'b0)
          report_error($sformatf("SNAPSHOT in clk reset: %08h pslverr %b, expected BUSY withdrawn", data, error));
        arm_tried = 1;
        continue;
      end
      case (step % 4)
        0: address = ADDR_CHECK_EN;
        1: address = ADDR_RETRIES;
        2: address = ADDR_ERRORS + 12'(4 * (step % 7));
        default: address = ADDR_UNCORRECTABLE_LAST;
      endcase
      apb_read(address, data, error);
      in_reset = in_reset && rst_n === 1'b0;
      if (address == ADDR_CHECK_EN) begin
        if (data !== 32'h7F || error !== 1'b0)
          report_error($sformatf("CHECK_EN during clk resets: %08h pslverr %b", data, error));
      end else if (in_reset) begin
        apb_reset_errors++;
        if (data !== 32'h0 || error !== 1'b1)
          report_error($sformatf("clk-side register %03h in clk reset: %08h pslverr %b", address, data,
                                 error));
      end
      step++;
    end
  endtask

  task automatic clk_reset_sequence();
    wait (snapshot_requested);
    #2.3;
    pulse_clk_reset(400);
    idle(300);
    pulse_clk_reset(12);
    // the third reset lands in a retry window
    wait (retries_seen > 0);
    pulse_clk_reset(20);
    idle(40);
    clk_resets_done = 1;
  endtask

  // reset sweep
  localparam int SWEEP_OPS = 4;

  int sweep_retire [SWEEP_OPS];
  int sweep_resets = 0;
  int sweep_lost = 0;

  // A LOAD paces the sequence, and an addition, a PERM and a STORE follow it
  // at planned distances. The PERM waits behind the addition and the STORE
  // behind the PERM, so the four retire at distinct edges.
  function automatic int append_sweep_sequence(int thread);
    int first;
    first = prog.append_load(thread, 26, prog.random128());
    void'(prog.append(prog.binary_opcode(CLASS_ADD, prog.random_below(5)), thread, 27, 1, 2, 0, 2, 1));
    void'(prog.append(prog.opcode_of(CLASS_PERM), thread, 28, 3, 4, 5, 1, 1));
    void'(prog.append_store(thread, 29, 1, 1));
    return first;
  endfunction

  // fresh old values in the sequence's registers
  task automatic prepare_sweep_registers(int thread);
    for (int r = 27; r <= 29; r++)
      void'(prog.append_load(thread, 5'(r), prog.random128()));
    run_program();
  endtask

  // One reset whose first edge E (the synchronized reset's) lies offset
  // cycles after the LOAD's transfer. Every operation that retires at E or
  // before must complete and the rest are lost. The lost ones are not
  // reissued, so the STOREs after the release read each register as the
  // completed operations left it.
  task automatic reset_sweep_step(int thread, int offset);
    int first;
    int reset_edge;
    int expected;

    prepare_sweep_registers(thread);
    first = append_sweep_sequence(thread);

    // rst_n falls two edges ahead of E
    while (attempts[first] == 0) begin
      @(posedge clk);
      #(period_ns * 0.43);
    end
    reset_edge = transfer_edge[first] + offset;
    while (cycle < reset_edge - 2) begin
      @(posedge clk);
      #(period_ns * 0.43);
    end
    if (cycle != reset_edge - 2)
      report_error($sformatf("reset sweep: rst_n falls after cycle %0d, planned %0d", cycle, reset_edge - 2));
    rst_n = 1'b0;
    clk_reset_fall = $realtime;

    // completions, after the monitor's rewind
    while (clk_low_edges < 6) begin
      @(posedge clk);
      #(period_ns * 0.43);
    end
    expected = 0;
    for (int i = 0; i < SWEEP_OPS; i++)
      if (sweep_retire[i] <= offset)
        expected++;
    if (complete_pointer - first != expected)
      report_error($sformatf("reset %0d cycles after %s: %0d of %0d operations completed, expected %0d",
                             offset, prog.describe(first), complete_pointer - first, SWEEP_OPS, expected));

    // read back instead of reissuing
    sweep_lost += first + SWEEP_OPS - complete_pointer;
    for (int i = complete_pointer; i < prog.length; i++)
      attempts[i] = 0;
    prog.length = complete_pointer;
    for (int r = 26; r <= 28; r++)
      void'(prog.append_store(thread, 5'(r)));

    repeat (2) @(posedge clk);
    #(period_ns * 0.27);
    rst_n = 1'b1;
    clk_reset_rise = $realtime;
    sweep_resets++;
  endtask

  // The retirement edges come from a run of the sequence without a reset.
  // The resets then take E from the addition's transfer to the edge after
  // the STORE's retirement, so that each operation is caught in every stage,
  // staged and checked at the head included.
  task automatic reset_sweep(int thread);
    int first;
    reset_quiet_edge = 4;
    prepare_sweep_registers(thread);
    first = append_sweep_sequence(thread);
    run_program();
    for (int i = 0; i < SWEEP_OPS; i++)
      sweep_retire[i] = completion_edge[first + i] - 1 - transfer_edge[first];
    $display("vxu_tb: reset sweep thread %0d: retirements %0d, %0d, %0d and %0d cycles after the LOAD",
             thread, sweep_retire[0], sweep_retire[1], sweep_retire[2], sweep_retire[3]);
    for (int offset = 2; offset <= sweep_retire[SWEEP_OPS - 1] + 1; offset++)
      reset_sweep_step(thread, offset);
    run_program();
    reset_quiet_edge = 5;
  endtask

  task automatic test_reset_clk();
    int stream_start;
    int faulty;
    logic [31:0] data;
    logic error;
    hold_percent = 20;
    for (int t = 0; t < THREADS; t++)
      for (int r = 0; r < 16; r++)
        void'(prog.append_load(t, 5'(r), prog.random128()));
    run_program();
    take_snapshot();

    // an injection outstanding when the first reset comes: target 4 needs a
    // decimal operation with valid operands, which the stream lacks
    arm_injection(4, 3, 1);
    stream_start = cycle;
    prog.independent_program(2400, 1);
    faulty = prog.length - 700;
    while (!decode(prog.ops[faulty].opcode).is_load)
      faulty++;
    prog.ops[faulty].load_fault = 2;
    for (int i = 0; i < 16 * THREADS; i++)
      void'(prog.append_load(i % THREADS, 5'(16 + i / THREADS), prog.random128()));
    fork
      clk_reset_sequence();
      apb_traffic_during_clk_resets(stream_start);
    join
    run_program();
    if (resets_seen != 4)
      report_error($sformatf("%0d clk resets took effect, expected 4", resets_seen));
    if (completion_at_reset[1] == 0 || completion_at_reset[2] == 0)
      report_error("no retirement reported in the cycle after a reset took effect");
    if (transfers_at_release < 3)
      report_error($sformatf("%0d of the clk resets were followed by an issue in the first ready cycle",
                             transfers_at_release - 1));
    if (apb_reset_errors == 0)
      report_error("no APB read landed inside a clk reset");
    apb_read(ADDR_INJECT, data, error);
    if (data[31] !== 1'b0 || error !== 1'b0)
      report_error($sformatf("INJECT after clk resets: %08h pslverr %b", data, error));

    // a short rst_n pulse in test mode clears the counters, then a normal reset
    void'(prog.append_load(prog.upper_thread(1), 5, prog.random128(), 1, 0, 1));
    void'(prog.append_store(prog.upper_thread(1), 5, 6));
    run_program();
    check_load_fault_counters("before the test-mode reset");
    scan_mode_clk_reset();
    check_load_fault_counters("after the test-mode reset");
    pulse_clk_reset(12);
    idle(20);

    // the withdrawn injection is gone: valid decimal operands retire without a retry
    void'(prog.append_load(prog.upper_thread(0), 1, prog.decimal_value(12, 0)));
    void'(prog.append_load(prog.upper_thread(0), 2, prog.decimal_value(9, 1)));
    void'(prog.append(prog.opcode_of(CLASS_DADD), prog.upper_thread(0), 3, 1, 2, 0, 6));
    void'(prog.append(prog.opcode_of(CLASS_DSUB), prog.upper_thread(0), 4, 2, 1, 0));
    prog.store_all_written();
    run_program();
    check_load_fault_counters("after clk resets");

    // a reset at every stage of a short sequence
    sweep_resets = 0;
    sweep_lost = 0;
    for (int t = 0; t < THREADS; t++)
      reset_sweep(t);
    $display("vxu_tb: reset sweep: %0d resets, %0d operations lost", sweep_resets, sweep_lost);
    if (sweep_resets < 20 || sweep_lost == 0)
      report_error($sformatf("reset sweep: %0d resets and %0d operations lost, too few", sweep_resets, sweep_lost));
    check_load_fault_counters("after the reset sweep");
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;
    int stream_start;
    int retries_start;
    hold_percent = 20;
    for (int t = 0; t < THREADS; t++)
      for (int r = 0; r < 16; r++)
        void'(prog.append_load(t, 5'(r), prog.random128()));
    run_program();

    // every checker off and an injection armed on a point the stream never passes
    expect_write(ADDR_CHECK_EN, 32'h00, 0, "every checker off");
    arm_injection(4, 2, 1);
    stream_start = cycle;
    prog.independent_program(1500, 1);

    wait (cycle > stream_start + 200);
    expect_write(ADDR_SNAPSHOT, 32'h1, 0, "snapshot before the APB reset");
    #1.3;
    apb_presetn = 1'b0;
    repeat (12) @(posedge apb_pclk);
    #4.1;
    apb_presetn = 1'b1;

    // access from the first cycle after the synchronized release
    repeat (2) @(posedge apb_pclk);
    expect_read(ADDR_CHECK_EN, 32'h7F, 0, "CHECK_EN right after the APB reset");
    expect_read(ADDR_INJECT, 32'h0, 0, "INJECT after the APB reset");
    expect_read(ADDR_SNAPSHOT, 32'h0, 0, "SNAPSHOT after the APB reset");
    expect_read(ADDR_RETRIES, 32'h0, 1, "RETRIES without a valid snapshot");
    run_program();

    // the clk side now uses the reset values: no fault from the disarmed
    // injection, and a load fault is caught by the re-enabled checker
    retries_start = retries_seen;
    void'(prog.append_load(prog.upper_thread(1), 1, prog.decimal_value(20, 0)));
    void'(prog.append_load(prog.upper_thread(1), 2, prog.decimal_value(7, 0)));
    void'(prog.append(prog.opcode_of(CLASS_DADD), prog.upper_thread(1), 3, 1, 2, 0, 6));
    void'(prog.append_store(prog.upper_thread(1), 3, 7));
    void'(prog.append_load(prog.upper_thread(0), 4, prog.random128(), 2, 0, 1));
    void'(prog.append_store(prog.upper_thread(0), 4, 6));
    prog.store_all_written();
    run_program();
    if (retries_seen - retries_start != 1 || load_fault_retries != 1)
      report_error($sformatf("after the APB reset: %0d retries (%0d load faults), expected one load fault",
                             retries_seen - retries_start, load_fault_retries));
    check_load_fault_counters("after the APB reset");

    // A short apb_presetn pulse in test mode restores the reset values, and
    // the disarm reaches the clk side: the decimal operation takes no fault.
    expect_write(ADDR_CHECK_EN, 32'h55, 0, "CHECK_EN before the test-mode reset");
    arm_injection(5, 0, 1);
    retries_start = retries_seen;
    scan_mode_apb_reset();
    expect_read(ADDR_CHECK_EN, 32'h7F, 0, "CHECK_EN after the test-mode APB reset");
    expect_read(ADDR_INJECT, 32'h0, 0, "INJECT after the test-mode APB reset");
    idle(20);
    void'(prog.append(prog.opcode_of(CLASS_DSUB), prog.upper_thread(1), 6, 1, 2, 0));
    void'(prog.append_store(prog.upper_thread(1), 6, 7));
    run_program();
    if (retries_seen != retries_start)
      report_error($sformatf("after the test-mode APB reset: %0d retries, expected none",
                             retries_seen - retries_start));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [14];
    logic [31:0] revision_writes [3];
    bit          clk_reset_done;
    // 0x078 to 0x838 are REVISION's address with one more upper bit set
    unmapped = '{12'h00C, 12'h03C, 12'h040, 12'h078, 12'h0B8, 12'h100, 12'h138, 12'h238, 12'h400,
                 12'h438, 12'h800, 12'h838, 12'hF38, 12'hFFC};
    revision_writes = '{32'hFFFF_FFFF, 32'h0, ~EXPECTED_REVISION};

    // reset values and counters without a snapshot
    expect_read(ADDR_CHECK_EN, 32'h7F, 0, "CHECK_EN reset value");
    expect_read(ADDR_INJECT, 32'h0, 0, "INJECT reset value");
    expect_read(ADDR_SNAPSHOT, 32'h0, 0, "SNAPSHOT reset value");
    for (int n = 0; n < 10; n++)
      expect_read(ADDR_RETRIES + 12'(4 * n), 32'h0, 1, "counter without a snapshot");

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, 1, "unmapped");
      expect_write(unmapped[i], 32'hFFFF_FFFF, 1, "unmapped");
    end
    expect_read(ADDR_CHECK_EN, 32'h7F, 0, "CHECK_EN after unmapped writes");
    expect_read(ADDR_INJECT, 32'h0, 0, "INJECT after unmapped writes");

    // REVISION is read-only, and its writes touch no other register
    expect_read(ADDR_REVISION, EXPECTED_REVISION, 0, "REVISION reset value");
    expect_read(ADDR_REVISION | 12'h3, EXPECTED_REVISION, 0, "REVISION through paddr[1:0]");
    expect_write(ADDR_CHECK_EN, 32'h2A, 0, "CHECK_EN before REVISION writes");
    foreach (revision_writes[i]) begin
      expect_write(ADDR_REVISION, revision_writes[i], 0, $sformatf("REVISION write of %08h", revision_writes[i]));
      expect_read(ADDR_REVISION, EXPECTED_REVISION, 0, $sformatf("REVISION after a write of %08h",
                                                                 revision_writes[i]));
    end
    expect_read(ADDR_CHECK_EN, 32'h2A, 0, "CHECK_EN after REVISION writes");
    expect_read(ADDR_INJECT, 32'h0, 0, "INJECT after REVISION writes");
    expect_read(ADDR_SNAPSHOT, 32'h0, 0, "SNAPSHOT after REVISION writes");
    expect_read(ADDR_RETRIES, 32'h0, 1, "RETRIES after REVISION writes");
    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "CHECK_EN");

    // byte lanes ignored, writable bits only
    expect_write(ADDR_CHECK_EN | 12'h3, 32'hFFFF_FF55, 0, "CHECK_EN through paddr[1:0]");
    expect_read(ADDR_CHECK_EN, 32'h55, 0, "CHECK_EN written through paddr[1:0]");
    expect_read(ADDR_CHECK_EN | 12'h2, 32'h55, 0, "CHECK_EN read through paddr[1:0]");
    expect_write(ADDR_CHECK_EN, 32'h2A, 0, "CHECK_EN");
    expect_read(ADDR_CHECK_EN | 12'h1, 32'h2A, 0, "CHECK_EN");
    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "CHECK_EN");

    // injection control
    for (int target = 8; target < 16; target++)
      expect_write(ADDR_INJECT, inject_word(target, 3, 3), 1, "reserved target");
    expect_read(ADDR_INJECT, 32'h0, 0, "INJECT after reserved targets");
    expect_write(ADDR_INJECT, inject_word(1, 5, 6, 2, 0) | 32'h4000_0000, 0, "INJECT without ARM");
    expect_read(ADDR_INJECT, 32'h0, 0, "fields change only on an arming write");
    expect_write(ADDR_INJECT, inject_word(1, 5, 6), 0, "arm target 1");
    expect_read(ADDR_INJECT, inject_word(1, 5, 6), 0, "armed");
    expect_write(ADDR_INJECT, inject_word(3, 1, 1), 1, "arm while armed");
    expect_read(ADDR_INJECT, inject_word(1, 5, 6), 0, "still the first injection");
    expect_write(ADDR_INJECT, inject_word(2, 9, 1, 1, 0), 0, "disarm");
    expect_read(ADDR_INJECT, inject_word(1, 5, 6, 0, 0), 0, "disarmed, fields kept");

    // the disarmed load fault never lands
    prog.load_registers(0, 15);
    void'(prog.append_load(prog.upper_thread(0), 16, prog.random128()));
    void'(prog.append_store(prog.upper_thread(0), 16, 6));
    run_program();

    // snapshot handshake
    expect_write(ADDR_SNAPSHOT, 32'h1, 0, "snapshot request");
    expect_write(ADDR_SNAPSHOT, 32'h1, 0, "snapshot request while busy");
    for (int poll = 0; poll < 6; poll++) begin
      apb_read(ADDR_SNAPSHOT, data, error);
      if (data == 32'h2)
        break;
    end
    if (data !== 32'h2)
      report_error($sformatf("SNAPSHOT after two requests: %08h", data));
    for (int n = 0; n < 10; n++)
      expect_read(ADDR_RETRIES + 12'(4 * n), 32'h0, 0, "counter after a snapshot");
    expect_write(ADDR_SNAPSHOT, 32'h0, 0, "SNAPSHOT write of zero");
    expect_read(ADDR_SNAPSHOT, 32'h2, 0, "SNAPSHOT still valid");
    expect_write(ADDR_RETRIES, 32'h1234, 0, "read-only counter");
    expect_read(ADDR_RETRIES, 32'h0, 0, "read-only counter unchanged");

    // counters move only with a new snapshot
    void'(prog.append_load(prog.upper_thread(1), 17, prog.random128(), 1, 0, 1));
    void'(prog.append_load(prog.upper_thread(0), 18, prog.random128(), 20, 0, 3));
    void'(prog.append_store(prog.upper_thread(1), 17, 2));
    run_program();
    expect_read(ADDR_RETRIES, 32'h0, 0, "old snapshot");
    check_load_fault_counters("apb");
    if (load_fault_retries != 2)
      report_error($sformatf("apb: %0d load-fault retries, expected 2", load_fault_retries));
    expect_write(ADDR_SNAPSHOT, 32'h1, 0, "snapshot request");
    apb_read(ADDR_SNAPSHOT, data, error);
    if (data[1:0] === 2'b11)
      report_error("SNAPSHOT busy and valid together");

    prog.store_all_written();
    run_program();

    // REVISION belongs to the APB domain, so it answers during a clk reset.
    // RETRIES, read through a valid snapshot, shows that the access landed
    // inside the reset.
    take_snapshot();
    clk_reset_done = 0;
    fork
      begin
        pulse_clk_reset(400);
        clk_reset_done = 1;
      end
      begin
        wait (rst_n === 1'b0);
        #100.0;
        expect_read(ADDR_RETRIES, 32'h0, 1, "RETRIES in a clk reset");
        expect_read(ADDR_REVISION, EXPECTED_REVISION, 0, "REVISION in a clk reset");
        expect_write(ADDR_REVISION, 32'hFFFF_FFFF, 0, "REVISION write in a clk reset");
        expect_read(ADDR_REVISION, EXPECTED_REVISION, 0, "REVISION after a write in a clk reset");
        expect_read(ADDR_UNCORRECTABLE_LAST, 32'h0, 1, "UNCORRECTABLE_LAST in a clk reset");
        if (clk_reset_done)
          report_error("REVISION accesses outlasted the clk reset");
      end
    join
    idle(20);
    prog.store_all_written();
    run_program();

    // REVISION after an APB reset, which returns CHECK_EN to its reset value
    expect_write(ADDR_CHECK_EN, 32'h55, 0, "CHECK_EN before the APB reset");
    @(posedge apb_pclk);
    #1.3;
    apb_presetn = 1'b0;
    repeat (12) @(posedge apb_pclk);
    #4.1;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    expect_read(ADDR_REVISION, EXPECTED_REVISION, 0, "REVISION after the APB reset");
    expect_read(ADDR_CHECK_EN, 32'h7F, 0, "CHECK_EN after the APB reset");
    expect_write(ADDR_REVISION, 32'h0, 0, "REVISION write after the APB reset");
    expect_read(ADDR_REVISION, EXPECTED_REVISION, 0, "REVISION after a write after the APB reset");
  endtask

  // ------------------------------------------------------------------
  // clearing snapshots

  localparam int COUNTERS = 9;
  localparam logic [31:0] SNAPSHOT_CLEAR = 32'h5;

  typedef int counts_t [COUNTERS];

  string counter_name [COUNTERS] = '{"RETRIES", "ERRORS_0", "ERRORS_1", "ERRORS_2", "ERRORS_3", "ERRORS_4",
                                     "ERRORS_5", "ERRORS_6", "UNCORRECTABLE"};

  // RETRIES, ERRORS_0 to ERRORS_6 and UNCORRECTABLE lie one word apart from 0x010
  task automatic read_counts(string where, output counts_t counts, output logic [31:0] last);
    logic [31:0] data;
    logic error;
    for (int n = 0; n < COUNTERS; n++) begin
      apb_read(ADDR_RETRIES + 12'(4 * n), data, error);
      if (error !== 1'b0 || data[31:16] !== 16'h0)
        report_error($sformatf("%s: %s reads %08h pslverr %b", where, counter_name[n], data, error));
      counts[n] = int'(data[15:0]);
    end
    apb_read(ADDR_UNCORRECTABLE_LAST, last, error);
    if (error !== 1'b0)
      report_error($sformatf("%s: UNCORRECTABLE_LAST pslverr %b", where, error));
  endtask

  task automatic expect_counts(string where, counts_t expected, logic [31:0] expected_last);
    counts_t counts;
    logic [31:0] last;
    read_counts(where, counts, last);
    for (int n = 0; n < COUNTERS; n++)
      if (counts[n] != expected[n])
        report_error($sformatf("%s: %s %0d, expected %0d", where, counter_name[n], counts[n], expected[n]));
    if (last !== expected_last)
      report_error($sformatf("%s: UNCORRECTABLE_LAST %08h, expected %08h", where, last, expected_last));
  endtask

  // RETRIES and ERRORS_1, which move together while only load faults occur
  task automatic read_load_counts(string where, output int retries);
    logic [31:0] data;
    logic error;
    apb_read(ADDR_RETRIES, data, error);
    if (error !== 1'b0)
      report_error($sformatf("%s: RETRIES pslverr %b", where, error));
    retries = int'(data);
    apb_read(ADDR_ERRORS + 12'd4, data, error);
    if (error !== 1'b0 || int'(data) != retries)
      report_error($sformatf("%s: ERRORS_1 %0d pslverr %b, RETRIES %0d", where, data, error, retries));
  endtask

  task automatic expect_load_counts(string where, int expected);
    int retries;
    read_load_counts(where, retries);
    if (retries != expected)
      report_error($sformatf("%s: RETRIES and ERRORS_1 %0d, expected %0d", where, retries, expected));
  endtask

  // One LOAD whose data fails its check. With checkers 2 and 6 off only the
  // load checker marks it, so RETRIES and ERRORS_1 count one each.
  task automatic load_fault_event(inout counts_t expected);
    void'(prog.append_load(prog.random_below(THREADS), 5'(24 + prog.random_below(4)), prog.random128(), 1, 0,
                           1 + prog.random_below(3)));
    run_program();
    expected[0]++;
    expected[2]++;
  endtask

  // One fault at targets 2 to 6, retried once and counted by the checker of
  // the same number
  task automatic injected_event(int target, int byte_index, int bit_index, logic [7:0] opcode,
                                logic [4:0] a, logic [4:0] b, logic [4:0] c, inout counts_t expected);
    int thread;
    thread = prog.random_below(THREADS);
    arm_injection(target, byte_index, bit_index);
    allowed_retries = 1;
    void'(prog.append(opcode, thread, 30, a, b, c));
    if (decode(opcode).writes)
      void'(prog.append_store(thread, 30, decode(opcode).add_pipe ? 7 : 6));
    run_program();
    if (allowed_retries != 0)
      report_error($sformatf("target %0d fault was not retried", target));
    allowed_retries = 0;
    wait_injection_done(target, byte_index, bit_index);
    expected[0]++;
    expected[1 + target]++;
  endtask

  // Every copy of a register damaged in one byte. Each reissue of its reader
  // repairs it as uncorrectable until the retry limit abandons the reader,
  // and the register is then rewritten.
  task automatic uncorrectable_event(int thread, logic [4:0] damaged, int byte_index, int repeats,
                                     inout counts_t expected, output logic [31:0] last);
    int abandoned_before;
    arm_injection(7, byte_index, 2, 3);
    void'(prog.append_load(thread, damaged, prog.random128()));
    run_program();
    wait_injection_done(7, byte_index, 2, 3);
    model.poisoned[thread][damaged] = 1;
    idle(20);
    retry_limit = repeats;
    abandon_at_limit = 1;
    allowed_retries = repeats;
    abandoned_before = abandoned;
    void'(prog.append(prog.binary_opcode(CLASS_ADD, 2), thread, 29, damaged, 5, 0));
    run_program();
    if (abandoned != abandoned_before + 1 || allowed_retries != 0)
      report_error($sformatf("uncorrectable r%0d: %0d abandoned, %0d retries left over", damaged,
                             abandoned - abandoned_before, allowed_retries));
    retry_limit = 4;
    abandon_at_limit = 0;
    allowed_retries = 0;
    void'(prog.append_load(thread, damaged, prog.random128()));
    run_program();
    expected[0] += repeats;
    expected[1] += repeats;
    expected[8] += repeats;
    last = uncorrectable_last(thread, damaged, 16'(1 << byte_index));
  endtask

  // Transfers driven on the pins, each setup phase right after the access
  // phase before it. The second transfer's setup edge then falls inside the
  // shortest BUSY window that the interface allows.
  task automatic apb_back_to_back(int count, bit write [3], logic [11:0] address [3], logic [31:0] wdata [3],
                                  output logic [31:0] rdata [3], output logic error [3]);
    wait (!apb_request);
    @(posedge apb_pclk);
    for (int i = 0; i < count; i++) begin
      #1.0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write[i];
      apb_paddr = address[i];
      apb_pwdata = wdata[i];
      @(posedge apb_pclk);
      #1.0;
      apb_penable = 1'b1;
      @(negedge apb_pclk);
      if (apb_pready !== 1'b1)
        report_error($sformatf("APB pready low in a back-to-back access at %03h", address[i]));
      rdata[i] = apb_prdata;
      error[i] = apb_pslverr;
      @(posedge apb_pclk);
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // A clearing request whose setup phase opens 1 ns after the edge that
  // samples a falling apb_presetn. The reset acts two or three edges after
  // the port, so the request is either refused or withdrawn before the clk
  // side can see it.
  task automatic clear_request_in_apb_reset(output bit completed, output logic error);
    wait (!apb_request);
    @(posedge apb_pclk);
    #8.0;
    apb_presetn = 1'b0;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_SNAPSHOT;
    apb_pwdata = SNAPSHOT_CLEAR;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    @(negedge apb_pclk);
    completed = apb_pready === 1'b1;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    repeat (10) @(posedge apb_pclk);
    #4.1;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
  endtask

  // One clearing snapshot requested at a pclk edge, and a load fault issued
  // offset cycles after that edge. The fault is counted once, in the copy or
  // in the restarted counter. held counts the events since the last clear.
  task automatic edge_trial(int offset, inout int held, output bit lands_after);
    int start;
    int copied;
    int now;
    @(posedge apb_pclk);
    start = cycle;
    fork
      take_snapshot(SNAPSHOT_CLEAR);
      begin
        while (cycle < start + offset)
          @(posedge clk);
        void'(prog.append_load(offset % THREADS, 5'(24 + offset % 4), prog.random128(), 1, 0, 1 + offset % 3));
      end
    join
    read_load_counts($sformatf("edge sweep %0d, copy", offset), copied);
    run_program();
    take_snapshot();
    read_load_counts($sformatf("edge sweep %0d, after", offset), now);
    if (copied < held || copied > held + 1 || copied - held + now != 1)
      report_error($sformatf("edge sweep %0d: %0d before the request, copy %0d, then %0d, for one event",
                             offset, held, copied, now));
    lands_after = copied == held;
    held = now;
  endtask

  task automatic test_clear();
    counts_t expected;
    counts_t zero;
    counts_t counts;
    counts_t sums;
    logic [31:0] last;
    logic [31:0] read_last;
    bit write [3];
    logic [11:0] address [3];
    logic [31:0] wdata [3];
    logic [31:0] rdata [3];
    logic error [3];
    int held;
    int in_copy;
    int after_edge;
    int first_after;
    bit lands_after;
    int snapshots;
    int retries_start;
    int faults_start;
    bit completed;
    logic apb_error;
    bit reset_over;
    bit traffic_done;
    int index;
    for (int n = 0; n < COUNTERS; n++) begin
      expected[n] = 0;
      zero[n] = 0;
      sums[n] = 0;
    end
    hold_percent = 20;
    prog.load_registers(0, 15);
    for (int t = 0; t < THREADS; t++) begin
      void'(prog.append_load(t, 16, 128'h5C));
      void'(prog.append_load(t, 17, 128'h4C));
      void'(prog.append_load(t, 18, prog.decimal_value(20, 0)));
      void'(prog.append_load(t, 19, prog.decimal_value(25, 1)));
    end
    run_program();

    // every counter moves, each by its own amount
    expect_write(ADDR_CHECK_EN, 32'h3B, 0, "checkers 2 and 6 off");
    load_fault_event(expected);
    load_fault_event(expected);
    expect_write(ADDR_CHECK_EN, 32'h3F, 0, "checker 6 off");
    injected_event(2, 6, 5, prog.opcode_of(CLASS_PERM), 1, 2, 3, expected);
    injected_event(5, 0, 0, prog.opcode_of(CLASS_DADD), 16, 17, 0, expected);
    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "every checker on");
    injected_event(3, 0, 0, prog.binary_opcode(CLASS_ADD, 4), 5, 6, 0, expected);
    injected_event(4, 7, 6, prog.opcode_of(CLASS_DADD), 18, 19, 0, expected);
    injected_event(6, 4, 2, prog.opcode_of(CLASS_MOVE), 7, 0, 0, expected);
    uncorrectable_event(prog.upper_thread(1), 20, 14, 3, expected, last);
    take_snapshot();
    expect_counts("plain snapshot", expected, last);

    // copy up to the clearing edge, counters restarted, the last
    // uncorrectable repair copied and kept
    uncorrectable_event(prog.upper_thread(0), 21, 3, 2, expected, last);
    take_snapshot(SNAPSHOT_CLEAR);
    expect_counts("copy of a clearing snapshot", expected, last);
    take_snapshot();
    expect_counts("after a clearing snapshot", zero, last);
    take_snapshot(SNAPSHOT_CLEAR);
    expect_counts("clearing snapshot with nothing counted", zero, last);

    // A load fault moves across the clearing edge, in steps of eight cycles
    // until it falls after the edge, then one cycle at a time over the last
    // eight. The first step after the last copied one has its retry counted
    // at the clearing edge itself.
    expect_write(ADDR_CHECK_EN, 32'h3B, 0, "checkers 2 and 6 off");
    held = 0;
    in_copy = 0;
    after_edge = 0;
    first_after = -1;
    for (int offset = 0; offset <= 200 && first_after < 0; offset += 8) begin
      edge_trial(offset, held, lands_after);
      if (lands_after)
        first_after = offset;
    end
    if (first_after < 8) begin
      report_error($sformatf("edge sweep: the first fault after the clearing edge is at offset %0d", first_after));
    end else begin
      for (int offset = first_after - 7; offset < first_after; offset++) begin
        edge_trial(offset, held, lands_after);
        if (lands_after)
          after_edge++;
        else
          in_copy++;
      end
      if (in_copy == 0)
        report_error($sformatf("edge sweep: offsets %0d to %0d all fell after the clearing edge", first_after - 7,
                               first_after - 1));
    end
    $display("vxu_tb: edge sweep: fault counted at the clearing edge at offset %0d, single steps %0d copied, %0d after",
             first_after - after_edge, in_copy, after_edge);

    // a request while BUSY is ignored: a clearing one after a plain one...
    load_fault_event(expected);
    load_fault_event(expected);
    held += 2;
    write = '{1, 1, 0};
    address = '{ADDR_SNAPSHOT, ADDR_SNAPSHOT, ADDR_SNAPSHOT};
    wdata = '{32'h1, SNAPSHOT_CLEAR, 32'h0};
    apb_back_to_back(3, write, address, wdata, rdata, error);
    if (error[0] !== 1'b0 || error[1] !== 1'b0 || error[2] !== 1'b0 || rdata[2][2] !== 1'b0)
      report_error($sformatf("clearing request while BUSY: pslverr %b %b %b, SNAPSHOT %08h", error[0], error[1],
                             error[2], rdata[2]));
    wait_snapshot_valid();
    expect_load_counts("copy of a plain snapshot", held);
    take_snapshot();
    expect_load_counts("after a clearing request while BUSY", held);

    // ...and a plain one after a clearing one, which still clears
    load_fault_event(expected);
    held++;
    wdata = '{SNAPSHOT_CLEAR, 32'h1, 32'h0};
    apb_back_to_back(3, write, address, wdata, rdata, error);
    if (error[0] !== 1'b0 || error[1] !== 1'b0 || error[2] !== 1'b0 || rdata[2][2] !== 1'b0)
      report_error($sformatf("plain request while BUSY: pslverr %b %b %b, SNAPSHOT %08h", error[0], error[1],
                             error[2], rdata[2]));
    wait_snapshot_valid();
    expect_load_counts("copy of a clearing snapshot", held);
    take_snapshot();
    expect_load_counts("after a plain request while BUSY", 0);
    held = 0;

    // BUSY after a clearing request, with bit 2 reading 0
    load_fault_event(expected);
    held++;
    write = '{1, 0, 0};
    wdata = '{SNAPSHOT_CLEAR, 32'h0, 32'h0};
    apb_back_to_back(2, write, address, wdata, rdata, error);
    if (error[0] !== 1'b0 || error[1] !== 1'b0 || rdata[1] !== 32'h1)
      report_error($sformatf("SNAPSHOT after a clearing request: %08h pslverr %b, expected BUSY alone",
                             rdata[1], error[1]));
    wait_snapshot_valid();
    expect_load_counts("copy of a clearing snapshot", held);
    take_snapshot();
    expect_load_counts("after a clearing snapshot", 0);
    held = 0;

    // bit 2 without bit 0 requests nothing
    load_fault_event(expected);
    load_fault_event(expected);
    held += 2;
    expect_write(ADDR_SNAPSHOT, 32'h4, 0, "CLEAR without a request");
    expect_read(ADDR_SNAPSHOT, 32'h2, 0, "SNAPSHOT after CLEAR without a request");
    expect_read(ADDR_RETRIES, 32'h0, 0, "copy after CLEAR without a request");
    expect_write(ADDR_SNAPSHOT, 32'hFFFF_FFFE, 0, "every bit but the request");
    expect_read(ADDR_SNAPSHOT, 32'h2, 0, "SNAPSHOT after every bit but the request");
    expect_read(ADDR_RETRIES, 32'h0, 0, "copy after every bit but the request");
    idle(100);
    take_snapshot();
    expect_load_counts("after CLEAR without a request", held);

    // an APB reset that withdraws a clearing request clears nothing
    load_fault_event(expected);
    held++;
    take_snapshot();
    expect_load_counts("before the APB reset", held);
    clear_request_in_apb_reset(completed, apb_error);
    if (completed && apb_error !== 1'b0)
      report_error("clearing request before the APB reset answered pslverr");
    $display("vxu_tb: clearing request %s before the APB reset acted", completed ? "completed" : "refused");
    expect_read(ADDR_SNAPSHOT, 32'h0, 0, "SNAPSHOT after the APB reset");
    expect_read(ADDR_CHECK_EN, 32'h7F, 0, "CHECK_EN after the APB reset");
    expect_write(ADDR_CHECK_EN, 32'h3B, 0, "checkers 2 and 6 off");
    idle(50);
    take_snapshot();
    expect_load_counts("after a clearing request withdrawn by the APB reset", held);

    // a clk reset clears every counter, but not by way of a snapshot
    for (int n = 0; n < COUNTERS; n++)
      expected[n] = 0;
    expected[0] = held;
    expected[2] = held;
    take_snapshot();
    expect_counts("before a clk reset", expected, last);
    pulse_clk_reset(12);
    idle(20);
    take_snapshot();
    expect_counts("after a clk reset", zero, 0);
    held = 0;

    // a clearing request during a clk reset is ignored
    load_fault_event(expected);
    load_fault_event(expected);
    held += 2;
    take_snapshot();
    reset_over = 0;
    fork
      begin
        pulse_clk_reset(400);
        reset_over = 1;
      end
      begin
        wait (rst_n === 1'b0);
        #100.0;
        expect_read(ADDR_RETRIES, 32'h0, 1, "RETRIES in a clk reset");
        expect_write(ADDR_SNAPSHOT, SNAPSHOT_CLEAR, 0, "clearing request in a clk reset");
        expect_read(ADDR_SNAPSHOT, 32'h0, 0, "SNAPSHOT after a clearing request in a clk reset");
        if (reset_over)
          report_error("the clearing request outlasted the clk reset");
      end
    join
    held = 0;
    idle(100);
    expect_read(ADDR_SNAPSHOT, 32'h0, 0, "SNAPSHOT after the clk reset");
    load_fault_event(expected);
    load_fault_event(expected);
    take_snapshot();
    expect_load_counts("after a clearing request in a clk reset", 2);
    load_fault_event(expected);
    take_snapshot();
    expect_load_counts("later after a clearing request in a clk reset", 3);
    held = 3;

    // Clearing snapshots at random moments of random traffic with load
    // faults. Their copies add up to the retries that the bench saw.
    take_snapshot(SNAPSHOT_CLEAR);
    expect_load_counts("copy before random traffic", held);
    retries_start = retries_seen;
    faults_start = load_fault_retries;
    snapshots = 0;
    hold_percent = 30;
    spurious_restart_per_mille = 5;
    prog.random_program(2000, 25);
    prog.store_all_written();
    traffic_done = 0;
    fork
      begin
        run_program(40000);
        traffic_done = 1;
      end
      while (!traffic_done) begin
        idle(prog.random_below(150));
        take_snapshot(SNAPSHOT_CLEAR);
        read_counts("clearing snapshot in random traffic", counts, read_last);
        for (int n = 0; n < COUNTERS; n++)
          sums[n] += counts[n];
        snapshots++;
      end
    join
    take_snapshot(SNAPSHOT_CLEAR);
    read_counts("clearing snapshot after random traffic", counts, read_last);
    for (int n = 0; n < COUNTERS; n++)
      sums[n] += counts[n];
    snapshots++;
    for (int n = 0; n < COUNTERS; n++)
      expected[n] = 0;
    expected[0] = retries_seen - retries_start;
    expected[2] = load_fault_retries - faults_start;
    for (int n = 0; n < COUNTERS; n++)
      if (sums[n] != expected[n])
        report_error($sformatf("random traffic: %s copies add up to %0d over %0d clearing snapshots, %0d counted",
                               counter_name[n], sums[n], snapshots, expected[n]));
    if (snapshots < 10 || expected[0] < 20)
      report_error($sformatf("random traffic: %0d clearing snapshots and %0d retries, too few", snapshots,
                             expected[0]));
    $display("vxu_tb: %0d clearing snapshots in random traffic, %0d retries", snapshots, expected[0]);
    hold_percent = 20;
    spurious_restart_per_mille = 0;

    // A counter saturates after 65,535 retries, about 0.7 million cycles even
    // with a LOAD that fails every attempt, so this part runs only on request.
    if ($test$plusargs("saturate")) begin
      retry_limit = 70000;
      fixed_restart_delay = 0;
      hold_percent = 0;
      index = prog.append_load(0, 26, prog.random128(), 1, 0, 3);
      prog.ops[index].fault_attempts = 65537;
      run_program(2000000);
      take_snapshot();
      expect_load_counts("saturated", 16'hFFFF);
      take_snapshot(SNAPSHOT_CLEAR);
      expect_load_counts("copy of saturated counters", 16'hFFFF);
      take_snapshot();
      expect_load_counts("saturated counters after a clearing snapshot", 0);
      load_fault_event(expected);
      take_snapshot();
      expect_load_counts("saturated counters counting again", 1);
      retry_limit = 4;
      fixed_restart_delay = -1;
      hold_percent = 20;
    end

    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "every checker on");
    prog.store_all_written();
    run_program();
  endtask

  // ------------------------------------------------------------------
  // main

  function automatic logic [63:0] seed_word_of(int seed_value);
    logic [63:0] word;
    word = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed_value) * 64'hD1B5_4A32_D192_ED03);
    foreach (test_name[i])
      word = (word ^ 64'(test_name[i])) * 64'h1000_0000_01B3;
    return word;
  endfunction

  initial begin
    int programs;
    model = new();
    for (int i = 0; i < PROGRAM_SIZE; i++) begin
      attempts[i] = 0;
      faulty_attempt[i] = 0;
      transfer_edge[i] = 0;
      completion_edge[i] = 0;
    end
    for (int k = 0; k < SWEEPS; k++)
      for (int i = 0; i < WF_DEPTH; i++)
        sweep_entry[k][i] = 0;
    for (int k = 0; k < KINDS; k++) begin
      kind_injections[k] = 0;
      kind_retries[k] = 0;
      kind_counter[k] = 0;
      kind_failed[k] = 0;
      kind_run[k] = 0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      slot_pending[i] = 0;
      slot_fault[i] = 0;
      slot_word[i] = '0;
    end
    for (int i = 0; i < 8; i++)
      completion_at_reset[i] = 0;
    for (int t = 0; t < THREADS; t++)
      for (int r = 0; r < 32; r++) begin
        ready_edge[t][r] = 0;
        issued_write[t][r] = 0;
      end
    for (int h = 0; h < 16; h++) begin
      history_edge[h] = 0;
      history_thread[h] = 0;
      history_dst[h] = 0;
      history_writes[h] = 0;
      history_add[h] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("programs=%d", programs))
      programs = 1;
    prog = new(model, seed_word_of(seed));
    $display("vxu_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    self_check_model();
    start_resets();

    case (test_name)
      "random":    begin watchdog_cycles = 40000 * programs; test_random(programs); end
      "dependent": begin watchdog_cycles = 30000; test_dependent(); end
      "loadstore": begin watchdog_cycles = 20000; test_loadstore(); end
      "decimal":   begin watchdog_cycles = 20000; test_decimal(); end
      "workload":  begin watchdog_cycles = 20000; test_workload(); end
      // The sign-off bench allows twelve runs, so the errors run plays
      // inject_head as well, after its own injections.
      "errors":    begin watchdog_cycles = 140000; test_errors(); test_inject_head(); end
      "repair":    begin watchdog_cycles = 100000; test_repair(); end
      "restart":   begin watchdog_cycles = 40000; test_restart(); end
      "reset_clk": begin watchdog_cycles = 30000; test_reset_clk(); end
      "reset_apb": begin watchdog_cycles = 30000; test_reset_apb(); end
      "apb":       begin watchdog_cycles = 30000; test_apb(); end
      "clear":     begin watchdog_cycles = $test$plusargs("saturate") ? 2000000 : 80000; test_clear(); end
      "inject_head": begin watchdog_cycles = 40000; test_inject_head(); end
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    idle(20);
    finish_bench();
  end

endmodule

// Lousada-VXU self-checking top-level testbench

`timescale 1ns/1ps

package vxu_stimulus_pkg;
  import vxu_model_pkg::*;

  localparam int PROGRAM_SIZE = 12288;

  typedef struct {
    logic [7:0]   opcode;
    logic         thread;
    logic [4:0]   src1;
    logic [4:0]   src2;
    logic [4:0]   src3;
    logic [4:0]   dst;
    vxu_word_t    load;
    int           spacing;
    bit           exact;
    int           load_fault;
    logic [127:0] flip;
    bit           regenerate;
    int           sweep;
  } op_t;

  // The program of one run and its random source. The generator is our own,
  // so every simulator draws the same program from a seed.
  class vxu_program;
    op_t         ops [PROGRAM_SIZE];
    int          length;
    logic [63:0] state;
    vxu_model    model;

    function new(vxu_model reference_model, logic [63:0] seed);
      model = reference_model;
      length = 0;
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
      op.thread = 1'(thread);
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
      for (int t = 0; t < 2; t++)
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
    function void written_registers(output bit written [2][32]);
      vxu_info_t info;
      for (int t = 0; t < 2; t++)
        for (int r = 0; r < 32; r++)
          written[t][r] = model.readable(1'(t), 5'(r));
      for (int i = 0; i < length; i++) begin
        info = decode(ops[i].opcode);
        if (info.writes)
          written[ops[i].thread][ops[i].dst] = 1;
      end
    endfunction

    // the final register check: a STORE of every register the run wrote
    function void store_all_written();
      bit written [2][32];
      written_registers(written);
      for (int t = 0; t < 2; t++)
        for (int r = 0; r < 32; r++)
          if (written[t][r])
            void'(append_store(t, 5'(r), chance(80) ? 1 : 2));
    endfunction

    // a mix of every class and element size, with dependencies at every distance
    function void random_program(int count, int fault_percent, bit allow_decimal = 1);
      logic [4:0] recent [2][8];
      int         recent_count [2];
      bit         defined [2][32];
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
      recent_count[0] = 0;
      recent_count[1] = 0;

      for (int i = 0; i < count; i++) begin
        thread = random_below(2);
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

        kind = random_below(100);
        spacing = kind < 72 ? 1 : (kind < 92 ? 2 + random_below(3) : 5 + random_below(12));
        index = append(opcode, thread, dst, sources[0], sources[1], sources[2], spacing);
        if (info.is_load && chance(fault_percent))
          ops[index].load_fault = 1 + random_below(3);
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

    // independent operations of every class: sources r0 to r15, results r16 to r31
    function void independent_program(int count, bit allow_decimal = 1);
      int kind;
      int thread;
      logic [3:0] op_class;
      logic [7:0] opcode;
      logic [4:0] dst;
      for (int i = 0; i < count; i++) begin
        thread = i % 2;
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
        dst = 5'(16 + (i / 2) % 16);
        void'(append(opcode, thread, dst, 5'(random_below(16)), 5'(random_below(16)),
                     5'(random_below(16))));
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

  // clocks and resets
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // issue, completion and retry
  logic         issue_valid = 1'b0;
  logic [7:0]   issue_opcode = 8'h00;
  logic         issue_thread = 1'b0;
  logic [4:0]   issue_src1 = 5'd0;
  logic [4:0]   issue_src2 = 5'd0;
  logic [4:0]   issue_src3 = 5'd0;
  logic [4:0]   issue_dst = 5'd0;
  logic         issue_restart_drive = 1'b0;
  logic         restart_with_retry = 1'b0;
  wire          issue_restart = issue_restart_drive | (restart_with_retry & (retry_valid === 1'b1));
  wire          issue_ready;
  wire          complete_valid;
  wire          complete_thread;
  wire [3:0]    complete_status;
  wire          retry_valid;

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

  vxu dut (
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
  bit        faulty_attempt [PROGRAM_SIZE];

  // issue engine
  int        cycle = 0;
  int        issue_pointer = 0;
  int        complete_pointer = 0;
  int        last_transfer = -1000;
  int        presented = -1;
  int        ready_edge [2][32];
  bit        issued_write [2][32];
  int        last_progress = 0;

  // recent transfers for the issue-rule assertion
  int        history_edge [16];
  logic      history_thread [16];
  logic [4:0] history_dst [16];
  bit        history_writes [16];
  bit        history_add [16];
  int        history_count = 0;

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
  logic         sampled_complete_thread;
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
    issue_thread <= noise[8];
    issue_src1 <= noise[13:9];
    issue_src2 <= noise[18:14];
    issue_src3 <= noise[23:19];
    issue_dst <= noise[28:24];
    presented = -1;
  endtask

  task automatic clear_dependencies();
    for (int t = 0; t < 2; t++)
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

  // planned spacings hold only while no retry has intervened
  int exact_retries = 0;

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
    faulty_attempt[index] = (op.load_fault != 0) && (attempts[index] == 0);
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
    if (rst_n === 1'b0 && clk_low_edges >= 4 && sampled_issue_ready !== 1'b0)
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

    clk_quiet = (rst_n === 1'b0 && clk_low_edges >= 5) ||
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

  task automatic take_snapshot();
    logic [31:0] data;
    logic error;
    bit valid;
    expect_write(ADDR_SNAPSHOT, 32'h1, 0, "snapshot request");
    valid = 0;
    for (int poll = 0; poll < 6 && !valid; poll++) begin
      apb_read(ADDR_SNAPSHOT, data, error);
      if (error !== 1'b0)
        report_error("pslverr on a SNAPSHOT read");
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

  task automatic test_random();
    hold_percent = 30;
    spurious_restart_per_mille = 5;
    prog.load_registers(0, 23);
    prog.random_program(2200, 3);
    prog.store_all_written();
    run_program(30000);
    check_load_fault_counters("random");
    if (load_fault_retries == 0)
      report_error("random program produced no load-fault retry");
  endtask

  // a producer of a fresh value, a consumer exactly distance cycles later
  task automatic race_case(bit add_producer, int distance, int consumer);
    int thread;
    int index;
    logic [7:0] add_opcode;
    run_program();
    idle(3);
    thread = prog.random_below(2);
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

  task automatic test_dependent();
    int t;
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
      t = variant % 2;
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
      // same register number in the other thread
      void'(prog.append({CLASS_ADD, 1'b0, 3'(variant % 5)}, t, 24, 1, 2, 0, 2));
      void'(prog.append(prog.opcode_of(CLASS_MOVE), 1 - t, 24, 3, 0, 0, 1, 1));
      void'(prog.append_store(t, 24, 6, 1));
      void'(prog.append_store(1 - t, 24, 1, 1));
    end

    // WAW in flight
    for (int variant = 0; variant < 6; variant++) begin
      run_program();
      idle(3);
      t = variant % 2;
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
      void'(prog.append_store(1 - t, 12, 1, 1));
      void'(prog.append_store(t, 12, 5, 1));
    end

    // operations that read and write one register
    for (int variant = 0; variant < 4; variant++) begin
      run_program();
      idle(3);
      t = variant % 2;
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

    // dense dependent chains in both threads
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
      void'(prog.append_load(i % 2, 5'(16 + (i / 2) % 16), prog.random_operand()));
      void'(prog.append_store((i + 1) % 2, 5'(prog.random_below(16))));
    end
    for (int i = 0; i < 16; i++)
      void'(prog.append_load(i % 2, 5'(16 + i), prog.random128()));
    for (int i = 0; i < 16; i++)
      void'(prog.append_store(i % 2, 5'(16 + i)));
    run_program();

    // stores of fresh results at the minimum distance
    for (int t = 0; t < 2; t++) begin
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
      for (int t = 0; t < 2; t++) begin
        void'(prog.append_load(t, 25, prog.random128(), 1, 0, fault));
        void'(prog.append_store(t, 25, 6));
        for (int i = 0; i < 12; i++)
          void'(prog.append(i % 3 == 0 ? prog.opcode_of(CLASS_LOAD) : prog.opcode_of(CLASS_STORE), i % 2,
                       5'(26 + i % 4), 5'(prog.random_below(16)), 0, 0));
        run_program();
        faults++;
        if (load_fault_retries != faults)
          report_error($sformatf("load fault %0d thread %0d: %0d load-fault retries seen, expected %0d",
                                 fault, t, load_fault_retries, faults));
      end

    // a fault inside a dense load and store stream
    for (int i = 0; i < 40; i++)
      void'(prog.append_load(i % 2, 5'(16 + i % 16), prog.random128(), 1, 0, i == 9 || i == 30 ? 1 + i % 3 : 0));
    for (int i = 0; i < 16; i++)
      void'(prog.append_store(i % 2, 5'(16 + i)));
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
      thread = (i / 8) % 2;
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
      thread = i % 2;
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

  task automatic test_workload();
    hold_percent = 0;
    prog.load_registers(0, 15);
    run_program();
    idle(5);
    prog.independent_program(3200);
    measure_start = cycle + 400;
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
      thread = prog.random_below(2);
      for (int k = 0; k < fillers; k++)
        void'(append_filler(target, k == fillers - 1, prog.chance(70) ? thread : 1 - thread));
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
    bit written [2][32];
    prog.written_registers(written);
    for (int t = 0; t < 2; t++)
      for (int r = 0; r < 32; r++)
        if (written[t][r])
          void'(prog.append_store(t, 5'(r)));
    for (int r = 0; r < 32; r++) begin
      for (int t = 0; t < 2; t++)
        if (written[t][r])
          void'(prog.append(prog.opcode_of(CLASS_PERM), t, 30, 5'(r), 5'(r), 5'(r)));
      for (int t = 0; t < 2; t++)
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
    thread = prog.random_below(2);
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
    thread = prog.random_below(2);
    loaded = 5'(26 + prog.random_below(4));
    what = $sformatf("%s byte %0d bit %0d", kind_name[KIND_LOAD], byte_index, bit_index);
    begin_injection(1, byte_index, bit_index, 1);
    for (int k = prog.random_below(6); k > 0; k--)
      case (prog.random_below(3))
        0: void'(prog.append(prog.opcode_of(CLASS_MOVE), 1 - thread, 5'(21 + prog.random_below(5)),
                             5'(prog.random_below(16)), 0, 0));
        1: void'(prog.append(prog.binary_opcode(CLASS_ADD, prog.random_below(5)), 1 - thread,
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
  // so they only move its entry.
  task automatic retire_injection(int byte_index, int bit_index);
    int thread;
    int index;
    logic [4:0] result;
    logic [7:0] opcode;
    string what;
    thread = prog.random_below(2);
    result = 5'(26 + prog.random_below(4));
    what = $sformatf("%s byte %0d bit %0d", kind_name[KIND_RETIRE], byte_index, bit_index);
    begin_injection(6, byte_index, bit_index, 1);
    for (int k = prog.random_below(5); k > 0; k--)
      void'(prog.append({4'hA + 4'(prog.random_below(6)), 4'(prog.random_below(16))}, prog.random_below(2),
                        5'(prog.random_below(32)), 0, 0, 0));
    case (prog.random_below(6))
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
    hold_percent = 20;
    for (int n = 0; n < 7; n++) begin
      expected_low[n] = 0;
      expected_high[n] = 0;
    end
    prog.load_registers(0, 15);
    for (int t = 0; t < 2; t++) begin
      void'(prog.append_load(t, 16, 128'h5C));
      void'(prog.append_load(t, 17, 128'h4C));
      void'(prog.append_load(t, 18, prog.decimal_value(20, 0)));
      void'(prog.append_load(t, 19, prog.decimal_value(25, 1)));
    end
    void'(prog.append_load(0, 20, 128'h0123_4567_890F));
    void'(prog.append_load(1, 20, 128'h0000_0000_00AC));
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
          KIND_RETIRE: retire_injection(prog.random_below(16), prog.random_below(8));
          default: copy_injection(kind, kind - KIND_COPY_A, prog.random_below(16), prog.random_below(8));
        endcase
      end_kind(kind);
    end
    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "enable every checker");

    // Every target with every checker on. A fault that leaves a byte with bad
    // parity in the permute pipe can also reach the parity prediction and the
    // retirement parity, so those counts may rise by one as well.
    begin_injection(0, 2, 3, 1);
    void'(prog.append({CLASS_ADD, 1'b0, 3'd2}, 0, 20, 1, 2, 0));
    void'(prog.append(prog.opcode_of(CLASS_MOVE), 0, 21, 3, 0, 0));
    void'(prog.append_store(0, 20, 7));
    end_injection("target 0", 0, 2, 3, 1);

    begin_injection(1, 9, 7, 1);
    void'(prog.append_load(1, 22, prog.random128()));
    void'(prog.append_store(1, 22, 6));
    end_injection("target 1", 1, 9, 7, 1, 7'b1000100);

    begin_injection(2, 15, 0, 1);
    void'(prog.append(prog.opcode_of(CLASS_MOVE), 0, 23, 4, 0, 0));
    void'(prog.append_store(0, 23, 6));
    end_injection("target 2", 2, 15, 0, 1, 7'b1000000);

    begin_injection(3, 0, 0, 1);
    void'(prog.append({CLASS_ADD, 1'b0, 3'd4}, 1, 24, 5, 6, 0));
    void'(prog.append_store(1, 24, 7));
    end_injection("target 3", 3, 0, 0, 1);

    begin_injection(4, 7, 6, 1);
    void'(prog.append(prog.opcode_of(CLASS_DADD), 0, 25, 18, 19, 0));
    void'(prog.append_store(0, 25, 7));
    end_injection("target 4", 4, 7, 6, 1);

    // decimal sign: +5 + +4 = +9, with C turned into D and then into E
    begin_injection(5, 0, 0, 1);
    void'(prog.append(prog.opcode_of(CLASS_DADD), 1, 26, 16, 17, 0));
    void'(prog.append_store(1, 26, 7));
    end_injection("target 5 C to D", 5, 0, 0, 1, 7'b1000000);
    begin_injection(5, 0, 1, 1);
    void'(prog.append(prog.opcode_of(CLASS_DADD), 0, 26, 16, 17, 0));
    void'(prog.append_store(0, 26, 7));
    end_injection("target 5 C to E", 5, 0, 1, 1, 7'b1000000);

    begin_injection(6, 4, 2, 1);
    void'(prog.append(prog.opcode_of(CLASS_MOVE), 1, 27, 7, 0, 0));
    void'(prog.append_store(1, 27, 6));
    end_injection("target 6", 6, 4, 2, 1);

    // A faulted addition discarded by the retry of an older load takes the
    // fault again when it is reissued.
    begin_injection(3, 1, 4, 1);
    void'(prog.append_load(0, 29, prog.random128(), 1, 0, 1));
    void'(prog.append(prog.binary_opcode(CLASS_ADD, 1), 1, 29, 10, 11, 0, 1, 1));
    void'(prog.append(prog.opcode_of(CLASS_MOVE), 0, 30, 12, 0, 0, 1, 1));
    void'(prog.append_store(1, 29, 6));
    void'(prog.append_store(0, 29, 1));
    end_injection("target 3 after a discard", 3, 1, 4, 1, 0, 1);

    // the same faults with the downstream checkers off, counted exactly
    expect_write(ADDR_CHECK_EN, 32'h3B, 0, "checkers 2 and 6 off");
    begin_injection(1, 3, 1, 1);
    void'(prog.append_load(0, 22, prog.random128()));
    void'(prog.append_store(0, 22, 6));
    end_injection("target 1 alone", 1, 3, 1, 1);
    expect_write(ADDR_CHECK_EN, 32'h3F, 0, "checker 6 off");
    begin_injection(2, 6, 5, 1);
    void'(prog.append(prog.opcode_of(CLASS_PERM), 1, 23, 4, 5, 6));
    void'(prog.append_store(1, 23, 6));
    end_injection("target 2 alone", 2, 6, 5, 1);
    begin_injection(5, 0, 0, 1);
    void'(prog.append(prog.opcode_of(CLASS_DADD), 0, 26, 16, 17, 0));
    void'(prog.append_store(0, 26, 7));
    end_injection("target 5 alone", 5, 0, 0, 1);

    // checker off: the faulty result retires and DONE sets
    expect_write(ADDR_CHECK_EN, 32'h77, 0, "checker 3 off");
    begin_injection(3, 5, 3, 0);
    index = prog.append({CLASS_ADD, 1'b0, 3'd3}, 1, 28, 8, 9, 0);
    prog.ops[index].flip = 128'd1 << (8 * 5 + 3);
    void'(prog.append_store(1, 28, 7));
    end_injection("target 3 with its checker off", 3, 5, 3, 0);

    expect_write(ADDR_CHECK_EN, 32'h3F, 0, "checker 6 off");
    begin_injection(6, 11, 6, 0);
    index = prog.append_store(0, 10);
    prog.ops[index].flip = 128'd1 << (8 * 11 + 6);
    prog.ops[index].regenerate = 0;
    end_injection("target 6 with its checker off", 6, 11, 6, 0);

    expect_write(ADDR_CHECK_EN, 32'h7F, 0, "enable every checker");
    prog.random_program(300, 0);
    prog.store_all_written();
    run_program();
    check_counters("errors final", expected_retries, expected_low, expected_high);
  endtask

  // One repair per working-file entry and operand port, each one twice: the
  // damaged register's number is drawn at random and then complemented, so
  // that every bit of the entry's source field chooses the repaired register.
  // A wrong choice leaves the damaged copy in place and the reissue fails
  // again. Fillers of the other thread move the reader to its entry.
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
      thread = prog.random_below(2);
      other = 5'(prog.random_below(10));
      if (other == damaged)
        other = 5'((other + 1) % 10);
      result = 5'(22 + prog.random_below(8));
      if (result == damaged)
        result = 5'(22 + (result - 21) % 8);
      byte_index = prog.random_below(16);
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
          0: void'(prog.append_load(1 - thread, 5'(22 + prog.random_below(8)), prog.random128()));
          1: void'(prog.append(prog.opcode_of(CLASS_MOVE), 1 - thread, 5'(22 + prog.random_below(8)),
                               5'(prog.random_below(10)), 0, 0, prog.chance(80) ? 1 : 2));
          2: void'(prog.append(prog.binary_opcode(CLASS_ADD, prog.random_below(5)), 1 - thread,
                               5'(22 + prog.random_below(8)), 5'(prog.random_below(10)),
                               5'(prog.random_below(10)), 0));
          default: void'(prog.append_store(1 - thread, 5'(prog.random_below(10))));
        endcase
      index = append_copy_reader(copy, thread, result, damaged, other);
      prog.ops[index].sweep = 1 + copy;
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

  task automatic test_repair();
    counter_range_t errors;
    int retries;
    int thread;
    for (int n = 0; n < 7; n++)
      errors[n] = 0;
    hold_percent = 20;
    prog.load_registers(0, 9);
    run_program();

    // copy A damaged, read as operand A: retried and repaired
    arm_injection(7, 6, 2, 0);
    void'(prog.append_load(1, 10, prog.random128()));
    run_program();
    wait_injection_done(7, 6, 2, 0);
    idle(20);
    allowed_retries = 1;
    void'(prog.append({CLASS_ADD, 1'b0, 3'd1}, 1, 11, 10, 1, 0));
    void'(prog.append_store(1, 10, 7));
    run_program();
    void'(prog.append({CLASS_ADD, 1'b0, 3'd0}, 1, 12, 10, 2, 0));
    run_program();
    errors[0] = 1;
    check_counters("repair copy A", 1, errors, errors);

    // copy B damaged: operand A reads cleanly, operand B is retried
    arm_injection(7, 13, 7, 1);
    void'(prog.append_load(0, 13, prog.random128()));
    run_program();
    wait_injection_done(7, 13, 7, 1);
    idle(20);
    void'(prog.append({CLASS_SUB, 1'b0, 3'd2}, 0, 14, 13, 1, 0));
    run_program();
    allowed_retries = 1;
    void'(prog.append({CLASS_SUB, 1'b0, 3'd3}, 0, 15, 1, 13, 0));
    run_program();
    void'(prog.append({CLASS_ADD, 1'b0, 3'd4}, 0, 16, 2, 13, 0));
    void'(prog.append_store(0, 13, 2));
    run_program();
    errors[0] = 2;
    check_counters("repair copy B", 2, errors, errors);

    // copy C damaged in a byte the shift ignores
    arm_injection(7, 9, 4, 2);
    void'(prog.append_load(1, 17, prog.random128()));
    run_program();
    wait_injection_done(7, 9, 4, 2);
    idle(20);
    allowed_retries = 1;
    void'(prog.append({CLASS_SHIFT, 3'b000, 1'b1}, 1, 18, 3, 0, 17));
    void'(prog.append({CLASS_ROTATE, 3'b000, 1'b0}, 1, 19, 4, 0, 17, 2));
    run_program();
    errors[0] = 3;
    check_counters("repair copy C", 3, errors, errors);

    // all three copies: uncorrectable, until the core gives up and rewrites
    thread = 1;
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
    check_counters("uncorrectable", 6, errors, errors, 3, {7'd0, 1'(thread), 3'd0, 5'd20, 16'h4000});
    void'(prog.append_load(thread, 20, prog.random128()));
    void'(prog.append({CLASS_ADD, 1'b0, 3'd2}, thread, 21, 20, 5, 0, 6));
    void'(prog.append_store(thread, 20, 2));
    prog.random_program(200, 0);
    prog.store_all_written();
    run_program();
    check_counters("repair final", 6, errors, errors, 3, {7'd0, 1'(thread), 3'd0, 5'd20, 16'h4000});

    retries = 6;
    repair_sweep(retries, errors);
    check_counters("repair sweep", retries, errors, errors, 3, {7'd0, 1'(thread), 3'd0, 5'd20, 16'h4000});
  endtask

  task automatic test_restart();
    int faults;
    hold_percent = 100;
    spurious_restart_per_mille = 20;
    prog.load_registers(0, 23);
    run_program();
    // same cycle, next cycle, and late restarts
    restart_schedule = '{0, 1, 2, 4, 9, 17, 30, 60, 0, 3, 45, 1};
    plan_restart();
    prog.random_program(1200, 0);
    faults = 0;
    for (int i = 0; i < prog.length; i++)
      if (i > 60 && decode(prog.ops[i].opcode).is_load && faults < 12 && i % 7 == 0) begin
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

  task automatic test_reset_clk();
    int stream_start;
    int faulty;
    logic [31:0] data;
    logic error;
    hold_percent = 20;
    for (int t = 0; t < 2; t++)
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
    for (int i = 0; i < 32; i++)
      void'(prog.append_load(i % 2, 5'(16 + i / 2), prog.random128()));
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
    void'(prog.append_load(1, 5, prog.random128(), 1, 0, 1));
    void'(prog.append_store(1, 5, 6));
    run_program();
    check_load_fault_counters("before the test-mode reset");
    scan_mode_clk_reset();
    check_load_fault_counters("after the test-mode reset");
    pulse_clk_reset(12);
    idle(20);

    // the withdrawn injection is gone: valid decimal operands retire without a retry
    void'(prog.append_load(0, 1, prog.decimal_value(12, 0)));
    void'(prog.append_load(0, 2, prog.decimal_value(9, 1)));
    void'(prog.append(prog.opcode_of(CLASS_DADD), 0, 3, 1, 2, 0, 6));
    void'(prog.append(prog.opcode_of(CLASS_DSUB), 0, 4, 2, 1, 0));
    prog.store_all_written();
    run_program();
    check_load_fault_counters("after clk resets");
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;
    int stream_start;
    int retries_start;
    hold_percent = 20;
    for (int t = 0; t < 2; t++)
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
    void'(prog.append_load(1, 1, prog.decimal_value(20, 0)));
    void'(prog.append_load(1, 2, prog.decimal_value(7, 0)));
    void'(prog.append(prog.opcode_of(CLASS_DADD), 1, 3, 1, 2, 0, 6));
    void'(prog.append_store(1, 3, 7));
    void'(prog.append_load(0, 4, prog.random128(), 2, 0, 1));
    void'(prog.append_store(0, 4, 6));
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
    void'(prog.append(prog.opcode_of(CLASS_DSUB), 1, 6, 1, 2, 0));
    void'(prog.append_store(1, 6, 7));
    run_program();
    if (retries_seen != retries_start)
      report_error($sformatf("after the test-mode APB reset: %0d retries, expected none",
                             retries_seen - retries_start));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [8];
    unmapped = '{12'h00C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};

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
    void'(prog.append_load(0, 16, prog.random128()));
    void'(prog.append_store(0, 16, 6));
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
    void'(prog.append_load(1, 17, prog.random128(), 1, 0, 1));
    void'(prog.append_load(0, 18, prog.random128(), 20, 0, 3));
    void'(prog.append_store(1, 17, 2));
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
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    logic [63:0] seed_word;
    model = new();
    for (int i = 0; i < PROGRAM_SIZE; i++) begin
      attempts[i] = 0;
      faulty_attempt[i] = 0;
      transfer_edge[i] = 0;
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
    for (int t = 0; t < 2; t++)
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
    seed_word = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    foreach (test_name[i])
      seed_word = (seed_word ^ 64'(test_name[i])) * 64'h1000_0000_01B3;
    prog = new(model, seed_word);
    $display("vxu_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    self_check_model();
    start_resets();

    case (test_name)
      "random":    begin watchdog_cycles = 40000; test_random(); end
      "dependent": begin watchdog_cycles = 30000; test_dependent(); end
      "loadstore": begin watchdog_cycles = 20000; test_loadstore(); end
      "decimal":   begin watchdog_cycles = 20000; test_decimal(); end
      "workload":  begin watchdog_cycles = 20000; test_workload(); end
      "errors":    begin watchdog_cycles = 120000; test_errors(); end
      "repair":    begin watchdog_cycles = 100000; test_repair(); end
      "restart":   begin watchdog_cycles = 40000; test_restart(); end
      "reset_clk": begin watchdog_cycles = 30000; test_reset_clk(); end
      "reset_apb": begin watchdog_cycles = 30000; test_reset_apb(); end
      "apb":       begin watchdog_cycles = 30000; test_apb(); end
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    idle(20);
    finish_bench();
  end

endmodule

// Directed tests of the clearing snapshot (SNAPSHOT bit 2) at its limits
//
// Run from the repository root, with the simulator named in tools/:
//   tools/sim_bench.sh tests/vxu_clear_review.f vxu_clear_review_tb [+test=NAME] [+period_ns=N]
// The release 1.4 RTL has no CLEAR register, so it runs from a copy of the file list with that
// release's vxu_apb.v and vxu_revision.v and with +define+VXU_NO_CLEAR_REGISTER.
// A derivative runs from a file list made from its design file (make VARIANT=t4 review-clear,
// make VARIANT=c review-clear), whose bench defines select its top and REVISION as in the
// project's testbench: VXU_THREADS=4 takes vxu_t4, and VXU_C takes vxu_c.

`timescale 1ns/1ps

`ifndef VXU_THREADS
`define VXU_THREADS 2
`endif
// the top of each variant; any other thread count names no module
`ifdef VXU_C
`define VXU_REVIEW_TOP_2 vxu_c
`else
`define VXU_REVIEW_TOP_2 vxu
`define VXU_REVIEW_TOP_4 vxu_t4
`endif
`define VXU_REVIEW_TOP(threads) `VXU_REVIEW_TOP_``threads

module vxu_clear_review_tb;

  localparam logic [11:0] ADDR_SNAPSHOT = 12'h008;
  localparam logic [11:0] ADDR_RETRIES = 12'h010;
  localparam logic [11:0] ADDR_REVISION = 12'h038;
  localparam int THREADS = `VXU_THREADS;
  localparam int THREAD_BITS = $clog2(THREADS);
`ifdef VXU_C
  localparam logic [31:0] EXPECTED_REVISION = 32'h0201_0601;
`else
  localparam logic [31:0] EXPECTED_REVISION = THREADS > 2 ? 32'h0101_0502 : 32'h0001_0403;
`endif
  localparam logic [31:0] REQUEST = 32'h1;
  localparam logic [31:0] CLEARING_REQUEST = 32'h5;
  localparam int COUNTERS = 9;
  localparam int SATURATED = 16'hFFFF;

  string counter_name [COUNTERS] = '{"RETRIES", "ERRORS_0", "ERRORS_1", "ERRORS_2", "ERRORS_3",
                                     "ERRORS_4", "ERRORS_5", "ERRORS_6", "UNCORRECTABLE"};

  // clocks and resets
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // issue and load ports stay idle
  logic         issue_valid = 1'b0;
  logic [7:0]   issue_opcode = 8'h00;
  logic [THREAD_BITS-1:0] issue_thread = '0;
  logic [4:0]   issue_src1 = 5'd0;
  logic [4:0]   issue_src2 = 5'd0;
  logic [4:0]   issue_src3 = 5'd0;
  logic [4:0]   issue_dst = 5'd0;
  logic         issue_restart = 1'b0;
  wire          issue_ready;
  wire          complete_valid;
  wire [THREAD_BITS-1:0] complete_thread;
  wire [3:0]    complete_status;
  wire          retry_valid;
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

  `VXU_REVIEW_TOP(`VXU_THREADS) dut (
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

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // apb_pclk at 100 MHz, phase unrelated to clk
  initial begin
    #3.37;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // counter events
  // The events are forced onto the retire unit's count outputs, so that one can be placed at
  // any clk edge, the copy edge among them, without building a retry for it.
  logic       retry_event = 1'b0;
  logic [6:0] error_event = 7'd0;
  logic       uncorrectable_event = 1'b0;

  initial begin
    force dut.count_retry = retry_event;
    force dut.count_error = error_event;
    force dut.count_uncorrectable = uncorrectable_event;
  end

  function automatic logic [COUNTERS-1:0] event_vector();
    return {uncorrectable_event, error_event & {7{retry_event}}, retry_event};
  endfunction

  task automatic set_events(logic retry, logic [6:0] errors, logic uncorrectable);
    retry_event = retry;
    error_event = errors;
    uncorrectable_event = uncorrectable;
  endtask

  task automatic clear_events();
    set_events(1'b0, 7'd0, 1'b0);
  endtask

  // our own generator, so that every simulator draws the same events
  logic [31:0] noise = 32'h2545_F491;

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  task automatic drive_events(int cycles);
    logic [31:0] draw;
    repeat (cycles) begin
      @(negedge clk);
      draw = next_noise();
      set_events(draw[0] | draw[1], draw[8:2], draw[9] & draw[10]);
    end
    @(negedge clk);
    clear_events();
  endtask

  task automatic hold_events(int cycles, logic retry, logic [6:0] errors, logic uncorrectable);
    @(negedge clk);
    set_events(retry, errors, uncorrectable);
    repeat (cycles) @(negedge clk);
    clear_events();
  endtask

  bit events_running = 0;

  task automatic drive_events_while_running();
    while (events_running)
      drive_events(1);
  endtask

  // The capture strobe is high in the cycle before the copy edge, so events set now land on it.
  task automatic event_at_capture(logic retry, logic [6:0] errors, logic uncorrectable, output bit hit);
    hit = 0;
    for (int cycle = 0; cycle < 4000 && !hit; cycle++) begin
      @(posedge clk);
      #(period_ns * 0.25);
      if (dut.u_apb.snapshot_capture === 1'b1) begin
        set_events(retry, errors, uncorrectable);
        @(posedge clk);
        #(period_ns * 0.25);
        clear_events();
        hit = 1;
      end
    end
  endtask

  // reference counts
  // The interface leaves open which clk edge takes the copy, so the model takes it from the
  // capture strobe. Everything else follows the interface: saturation at FFFF, ERRORS_n only with
  // a retry, and a clearing copy that restarts each counter from the event at its edge.
  int      model_count [COUNTERS];
  int      model_copy [COUNTERS];
  bit      model_clear = 0;
  int      captures = 0;
  int      edge_hits = 0;
  realtime last_capture = 0;
  realtime apb_reset_acted = 0;

  function automatic int saturate(int value);
    return value > SATURATED ? SATURATED : value;
  endfunction

  always @(posedge clk) begin
    logic [COUNTERS-1:0] events;
    events = event_vector();
    if (dut.u_apb.reset === 1'b1) begin
      foreach (model_count[n])
        model_count[n] = 0;
    end else if (dut.u_apb.snapshot_capture === 1'b1) begin
      captures++;
      last_capture = $realtime;
      if (events != 0)
        edge_hits++;
      model_copy = model_count;
      foreach (model_count[n])
        model_count[n] = model_clear ? int'(events[n]) : saturate(model_count[n] + events[n]);
    end else begin
      foreach (model_count[n])
        model_count[n] = saturate(model_count[n] + events[n]);
    end
  end

  // a request that either reset withdraws clears nothing
  always @(posedge apb_pclk) begin
    if (dut.u_apb.apb_reset === 1'b1 || dut.u_apb.clk_in_reset === 1'b1)
      model_clear = 0;
    if (dut.u_apb.apb_reset === 1'b1 && apb_reset_acted == 0)
      apb_reset_acted = $realtime;
  end

  // handshake probes
  int request_rises = 0;
  int wanted_rises = 0;
  int valid_low_edges = 0;

  always @(posedge dut.u_apb.snapshot_request_q)
    request_rises++;

  always @(posedge dut.u_apb.snapshot_wanted_q)
    wanted_rises++;

  always @(posedge apb_pclk)
    if (dut.u_apb.snapshot_valid !== 1'b1)
      valid_low_edges++;

`ifndef VXU_NO_CLEAR_REGISTER
  // CLEAR crossing
  // CLEAR enters the clk domain without a synchronizer, and the constraints bound its path by one
  // clk period, so it must have held still for a period before every edge that can take it.
  realtime clear_changed = 0;
  realtime clear_closest = 1.0e9;
  int      clear_early = 0;
  int      clear_strobes = 0;

  always @(dut.u_apb.snapshot_clear_q)
    clear_changed = $realtime;

  always @(posedge clk)
    if (dut.u_apb.snapshot_capture === 1'b1) begin
      if ($realtime - clear_changed < clear_closest)
        clear_closest = $realtime - clear_changed;
      if ($realtime - clear_changed < period_ns)
        clear_early++;
      if (dut.u_apb.snapshot_clear_q === 1'b1)
        clear_strobes++;
    end
`endif

  // reporting
  int passes = 0;
  int failures = 0;

  function automatic void report(string test, bit ok, string detail);
    if (ok) begin
      passes++;
      $display("PASS %s: %s", test, detail);
    end else begin
      failures++;
      $display("FAIL %s: %s", test, detail);
    end
  endfunction

  function automatic string counts_text(int counts [COUNTERS]);
    string text;
    text = $sformatf("RETRIES %0h, ERRORS", counts[0]);
    for (int n = 1; n <= 7; n++)
      text = {text, $sformatf(" %0h", counts[n])};
    return {text, $sformatf(", UNCORRECTABLE %0h", counts[8])};
  endfunction

  // APB master
  // Inputs change 1 ns after a rising edge. A transfer that meets an APB reset is given up
  // after four access cycles and reports done = 0.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit done);
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    done = 0;
    for (int cycle = 0; cycle < 4 && !done; cycle++) begin
      @(negedge apb_pclk);
      done = apb_pready === 1'b1;
      if (!done)
        @(posedge apb_pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (done)
      @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    bit done;
    apb_transfer(1, address, data, unused, error, done);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, output logic error);
    bit done;
    apb_transfer(0, address, '0, data, error, done);
  endtask

  // Two writes back to back. busy_at_second is BUSY as the second write's setup edge sees it.
  task automatic write_pair(logic [11:0] address, logic [31:0] first, logic [31:0] second,
                            output bit busy_at_second);
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = first;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b0;
    apb_pwdata = second;
    @(negedge apb_pclk);
    busy_at_second = dut.u_apb.snapshot_busy === 1'b1;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // snapshots
  task automatic wait_valid(output bit valid);
    logic [31:0] data;
    logic error;
    valid = 0;
    for (int poll = 0; poll < 12 && !valid; poll++) begin
      read_register(ADDR_SNAPSHOT, data, error);
      valid = error === 1'b0 && data === 32'h2;
    end
  endtask

  task automatic snapshot(string test, logic [31:0] request_word);
    bit valid;
    model_clear = request_word[2];
    write_register(ADDR_SNAPSHOT, request_word);
    wait_valid(valid);
    if (!valid)
      report(test, 0, $sformatf("VALID did not set after writing %08h to SNAPSHOT", request_word));
  endtask

  task automatic compare_counters(int expected [COUNTERS], output string wrong);
    logic [31:0] data;
    logic error;
    wrong = "";
    for (int n = 0; n < COUNTERS; n++) begin
      read_register(ADDR_RETRIES + 12'(4 * n), data, error);
      if (error !== 1'b0 || data !== 32'(expected[n]))
        wrong = {wrong, $sformatf(" %s reads %0h pslverr %b, expected %0h", counter_name[n], data,
                                  error, expected[n])};
    end
  endtask

  task automatic check_copy(string test, string step);
    string wrong;
    compare_counters(model_copy, wrong);
    report(test, wrong == "", wrong == "" ? {step, ": ", counts_text(model_copy)} : {step, ":", wrong});
  endtask

  task automatic expect_snapshot_register(string test, logic [31:0] expected, string step);
    logic [31:0] data;
    logic error;
    read_register(ADDR_SNAPSHOT, data, error);
    report(test, data === expected && error === 1'b0,
           $sformatf("%s: SNAPSHOT reads %08h pslverr %b, expected %08h", step, data, error, expected));
  endtask

  // resets
  task automatic clk_reset_pulse(int cycles);
    @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.27);
    rst_n = 1'b1;
  endtask

  // A clk reset long enough for the APB side to see it leaves the counters at zero and no snapshot.
  task automatic fresh_start();
    clear_events();
    clk_reset_pulse(40);
    repeat (4) @(posedge apb_pclk);
    model_clear = 0;
  endtask

  task automatic apb_reset_pulse(int cycles);
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #2.9;
    apb_presetn = 1'b1;
    repeat (4) @(posedge apb_pclk);
  endtask

  // ------------------------------------------------------------------
  // tests

  // Both resets from time zero, the clk reset released first, as the project's testbench does.
  bit request_unknown_at_release = 0;

  task automatic power_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (24) @(posedge clk);
    #(period_ns * 0.31);
    rst_n = 1'b1;
    fork
      begin
        @(negedge dut.u_apb.reset);
        request_unknown_at_release = $isunknown(dut.u_apb.snapshot_request_q);
      end
      begin
        repeat (2) @(posedge apb_pclk);
        #2.9;
        apb_presetn = 1'b1;
      end
    join
    repeat (6) @(posedge apb_pclk);
  endtask

  task automatic test_power_up();
    snapshot("power_up", REQUEST);
    check_copy("power_up", $sformatf("first snapshot, no event since power-up, clk domain out of reset while the APB request was %s",
                                     request_unknown_at_release ? "still unknown" : "known"));
  endtask

  task automatic test_revision();
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] unused;
    logic error;
    logic write_error;
    bit done;
    read_register(ADDR_REVISION, data, error);
    report("revision", data === EXPECTED_REVISION && error === 1'b0,
           $sformatf("REVISION reads %08h pslverr %b, expected %08h", data, error, EXPECTED_REVISION));
    apb_transfer(1, ADDR_REVISION, 32'hFFFF_FFFF, unused, write_error, done);
    read_register(ADDR_REVISION, again, error);
    report("revision", write_error === 1'b0 && again === data,
           $sformatf("write of FFFFFFFF answered pslverr %b, then REVISION reads %08h", write_error, again));
  endtask

  task automatic test_readback();
    bit valid;
    fresh_start();
    expect_snapshot_register("readback", 32'h0, "idle");
    model_clear = 1;
    write_register(ADDR_SNAPSHOT, CLEARING_REQUEST);
    expect_snapshot_register("readback", 32'h1, "clearing request pending, BUSY with bit 2 clear");
    wait_valid(valid);
    expect_snapshot_register("readback", 32'h2, "clearing snapshot taken, VALID with bit 2 clear");
  endtask

  task automatic test_bit2_alone();
    fresh_start();
    drive_events(20);
    write_register(ADDR_SNAPSHOT, 32'h4);
    expect_snapshot_register("bit2_alone", 32'h0, "write of 4 requests nothing");
    drive_events(10);
    snapshot("bit2_alone", REQUEST);
    check_copy("bit2_alone", "every event before and after the write of 4 counted");
  endtask

  task automatic test_clear_basic();
    fresh_start();
    drive_events(50);
    snapshot("clear_basic", CLEARING_REQUEST);
    check_copy("clear_basic", "clearing snapshot copies the counts");
    drive_events(30);
    snapshot("clear_basic", REQUEST);
    check_copy("clear_basic", "plain snapshot after it holds only the events since the clearing edge");
    drive_events(25);
    snapshot("clear_basic", REQUEST);
    check_copy("clear_basic", "a plain snapshot clears nothing");
  endtask

  task automatic edge_case(string step, logic [31:0] request_word, logic retry, logic [6:0] errors,
                           logic uncorrectable);
    bit hit;
    int hits_before;
    drive_events(40);
    hits_before = edge_hits;
    fork
      snapshot("edge_event", request_word);
      event_at_capture(retry, errors, uncorrectable, hit);
    join
    report("edge_event", hit && edge_hits == hits_before + 1,
           $sformatf("%s: event driven at the copy edge", step));
    check_copy("edge_event", {step, ": the copy leaves out the edge's event"});
    snapshot("edge_event", REQUEST);
    check_copy("edge_event", {step, request_word[2] ? ": the counters restarted from the edge's event"
                                                      : ": the counters kept the edge's event"});
  endtask

  task automatic test_edge_event();
    fresh_start();
    edge_case("retry with ERRORS_0, 2, 4, 6 marked at a clearing edge", CLEARING_REQUEST, 1'b1, 7'h55, 1'b0);
    edge_case("every checker marked without a retry, and UNCORRECTABLE, at a clearing edge",
              CLEARING_REQUEST, 1'b0, 7'h7F, 1'b1);
    edge_case("UNCORRECTABLE alone at a clearing edge", CLEARING_REQUEST, 1'b0, 7'h00, 1'b1);
    edge_case("all nine counting at a plain edge", REQUEST, 1'b1, 7'h7F, 1'b1);
  endtask

  // One event at each clk edge of a window around the copy edge; every event must land exactly
  // once, in the copy or in the restarted count.
  task automatic test_edge_sweep();
    string wrong;
    string failed = "";
    int offsets;
    int coincident = 0;
    int hits_before;
    offsets = int'(80.0 / period_ns);
    fresh_start();
    for (int offset = 0; offset <= offsets; offset++) begin
      drive_events(5);
      hits_before = edge_hits;
      @(posedge apb_pclk);
      fork
        snapshot("edge_sweep", CLEARING_REQUEST);
        begin
          repeat (offset) @(posedge clk);
          hold_events(1, 1'b1, 7'h01, 1'b1);
        end
      join
      if (edge_hits != hits_before)
        coincident++;
      compare_counters(model_copy, wrong);
      if (wrong != "")
        failed = {failed, $sformatf(" offset %0d copy:%s;", offset, wrong)};
      snapshot("edge_sweep", REQUEST);
      compare_counters(model_copy, wrong);
      if (wrong != "")
        failed = {failed, $sformatf(" offset %0d restart:%s;", offset, wrong)};
    end
    report("edge_sweep", failed == "" && coincident > 0,
           failed == "" ? $sformatf("%0d offsets, %0d of them on the copy edge, each event counted once", offsets + 1,
                                    coincident)
                        : $sformatf("%0d on the copy edge;%s", coincident, failed));
  endtask

  task automatic test_saturation();
    bit hit;
    fresh_start();
    hold_events(SATURATED + 5, 1'b1, 7'h7F, 1'b1);
    snapshot("saturation", REQUEST);
    check_copy("saturation", "every counter saturated");
    fork
      snapshot("saturation", REQUEST);
      event_at_capture(1'b1, 7'h7F, 1'b1, hit);
    join
    check_copy("saturation", "plain snapshot with every counter counting at its edge");
    fork
      snapshot("saturation", CLEARING_REQUEST);
      event_at_capture(1'b1, 7'h0F, 1'b0, hit);
    join
    check_copy("saturation", "clearing snapshot of saturated counters, with an event at its edge for six of them");
    snapshot("saturation", REQUEST);
    check_copy("saturation", "restarted at 1 with the edge's event and at 0 without");
  endtask

  task automatic test_busy();
    bit busy;
    bit valid;
    fresh_start();
    drive_events(30);
    model_clear = 0;
    write_pair(ADDR_SNAPSHOT, REQUEST, CLEARING_REQUEST, busy);
    report("busy", busy, "clearing write lands while the plain request is BUSY");
    wait_valid(valid);
    check_copy("busy", "copy of the plain request");
    drive_events(20);
    snapshot("busy", REQUEST);
    check_copy("busy", "the clearing write while BUSY cleared nothing");
    model_clear = 1;
    write_pair(ADDR_SNAPSHOT, CLEARING_REQUEST, REQUEST, busy);
    report("busy", busy, "plain write lands while the clearing request is BUSY");
    wait_valid(valid);
    check_copy("busy", "copy of the clearing request");
    drive_events(20);
    snapshot("busy", REQUEST);
    check_copy("busy", "the clearing request still cleared");
  endtask

  // Requests follow each other as soon as VALID is read, with events at every edge throughout.
  task automatic test_back_to_back();
    fresh_start();
    events_running = 1;
    fork
      drive_events_while_running();
      begin
        snapshot("back_to_back", CLEARING_REQUEST);
        check_copy("back_to_back", "clearing snapshot");
        snapshot("back_to_back", REQUEST);
        check_copy("back_to_back", "plain snapshot right after a clearing one");
        snapshot("back_to_back", REQUEST);
        check_copy("back_to_back", "second plain snapshot: the earlier CLEAR applied to neither");
        snapshot("back_to_back", CLEARING_REQUEST);
        check_copy("back_to_back", "clearing snapshot right after a plain one");
        snapshot("back_to_back", REQUEST);
        check_copy("back_to_back", "plain snapshot: counts since the second clearing edge");
        events_running = 0;
      end
    join
  endtask

  // Early, the APB reset acts at the edge after the write, before the request is raised. In flight,
  // it acts one edge later, with the request raised, which needs an idle handshake before the write
  // (after VALID the request rises only once the old acknowledge has fallen). Late, it follows VALID.
  task automatic test_apb_reset();
    int captures_before;
    int wanted_before;
    int requests_before;
    bit valid;

    fresh_start();
    drive_events(30);
    captures_before = captures;
    wanted_before = wanted_rises;
    requests_before = request_rises;
    model_clear = 1;
    fork
      begin
        @(posedge apb_pclk);
        #1.0;
        apb_presetn = 1'b0;
      end
      begin
        @(posedge apb_pclk);
        write_register(ADDR_SNAPSHOT, CLEARING_REQUEST);
      end
    join
    repeat (4) @(posedge apb_pclk);
    #2.9;
    apb_presetn = 1'b1;
    repeat (4) @(posedge apb_pclk);
    report("apb_reset", wanted_rises > wanted_before && request_rises == requests_before && captures == captures_before,
           "early: clearing write taken, APB reset withdrew it before the request rose, no copy");
    expect_snapshot_register("apb_reset", 32'h0, "early: after the APB reset");
    drive_events(10);
    snapshot("apb_reset", REQUEST);
    check_copy("apb_reset", "early: withdrawn clearing request cleared nothing");

    fresh_start();
    drive_events(30);
    captures_before = captures;
    requests_before = request_rises;
    apb_reset_acted = 0;
    model_clear = 1;
    fork
      begin
        @(posedge apb_pclk);
        #1.0;
        apb_presetn = 1'b0;
      end
      write_register(ADDR_SNAPSHOT, CLEARING_REQUEST);
    join
    repeat (4) @(posedge apb_pclk);
    #2.9;
    apb_presetn = 1'b1;
    repeat (4) @(posedge apb_pclk);
    report("apb_reset", request_rises == requests_before + 1 && captures == captures_before + 1,
           $sformatf("in flight: request raised before the APB reset acted, copy edge %0.2f ns %s it",
                     last_capture > apb_reset_acted ? last_capture - apb_reset_acted : apb_reset_acted - last_capture,
                     last_capture > apb_reset_acted ? "after" : "before"));
    expect_snapshot_register("apb_reset", 32'h0, "in flight: after the APB reset");
    drive_events(10);
    snapshot("apb_reset", REQUEST);
    check_copy("apb_reset", "in flight: counts as the clk side took the request");

    drive_events(30);
    snapshot("apb_reset", CLEARING_REQUEST);
    drive_events(10);
    apb_reset_pulse(4);
    expect_snapshot_register("apb_reset", 32'h0, "late: after the APB reset");
    drive_events(10);
    snapshot("apb_reset", REQUEST);
    check_copy("apb_reset", "late: the clear taken before the APB reset stands");
  endtask

  task automatic test_clk_reset();
    logic [31:0] data;
    logic error;
    bit seen;
    int requests_before;
    int captures_before;
    string detail;

    // a clearing request while the APB side sees the clk reset is ignored
    fresh_start();
    drive_events(20);
    snapshot("clk_reset", REQUEST);
    @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b0;
    seen = 0;
    for (int poll = 0; poll < 10 && !seen; poll++) begin
      read_register(ADDR_RETRIES, data, error);
      seen = error === 1'b1;
    end
    report("clk_reset", seen, "ignored: APB side answers pslverr for RETRIES in the clk reset");
    write_register(ADDR_SNAPSHOT, CLEARING_REQUEST);
    expect_snapshot_register("clk_reset", 32'h0, "ignored: clearing write in the clk reset");
    @(posedge clk);
    #(period_ns * 0.27);
    rst_n = 1'b1;
    drive_events(12);
    repeat (4) @(posedge apb_pclk);
    expect_snapshot_register("clk_reset", 32'h0, "ignored: after the release");
    snapshot("clk_reset", REQUEST);
    check_copy("clk_reset", "ignored: every event after the release counted, nothing cleared");

    // a clearing request taken just as the clk reset asserts, withdrawn when the APB side sees it
    fresh_start();
    drive_events(20);
    requests_before = request_rises;
    captures_before = captures;
    model_clear = 1;
    fork
      begin
        @(posedge apb_pclk);
        #1.0;
        rst_n = 1'b0;
      end
      write_register(ADDR_SNAPSHOT, CLEARING_REQUEST);
    join
    repeat (60) @(posedge clk);
    #(period_ns * 0.27);
    rst_n = 1'b1;
    repeat (6) @(posedge apb_pclk);
    detail = "pending: clearing request raised while the clk domain was in reset, no copy";
`ifndef VXU_NO_CLEAR_REGISTER
    detail = {detail, $sformatf(", CLEAR register left at %b", dut.u_apb.snapshot_clear_q)};
`endif
    report("clk_reset", request_rises == requests_before + 1 && captures == captures_before, detail);
    expect_snapshot_register("clk_reset", 32'h0, "pending: request withdrawn by the clk reset");
    drive_events(15);
    snapshot("clk_reset", REQUEST);
    check_copy("clk_reset", "pending: first plain snapshot after the reset");
    drive_events(15);
    snapshot("clk_reset", REQUEST);
    check_copy("clk_reset", "pending: second plain snapshot, the withdrawn CLEAR applied to neither");
  endtask

  // A clk reset of three cycles, placed just after an apb_pclk edge so that the APB side's
  // synchronizers can miss it, after a clearing snapshot.
  task automatic test_short_clk_reset();
    int held [COUNTERS];
    int captures_before;
    int low_before;
    int strobes_before;
    string wrong;
    string detail;
    bit unbroken;

    fresh_start();
    drive_events(30);
    snapshot("short_clk_reset", CLEARING_REQUEST);
    check_copy("short_clk_reset", "clearing snapshot before the reset");
    held = model_copy;
    drive_events(10);
    captures_before = captures;
    low_before = valid_low_edges;
`ifndef VXU_NO_CLEAR_REGISTER
    strobes_before = clear_strobes;
`endif
    @(posedge apb_pclk);
    #0.5;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(period_ns * 0.27);
    rst_n = 1'b1;
    repeat (6) @(posedge apb_pclk);
    unbroken = valid_low_edges == low_before;
    compare_counters(held, wrong);
    detail = $sformatf("%0d new copy edge", captures - captures_before);
`ifndef VXU_NO_CLEAR_REGISTER
    if (clear_strobes != strobes_before)
      detail = {detail, " applying the earlier request's CLEAR"};
`endif
    if (!unbroken)
      detail = {detail, ", and the APB side saw the reset and dropped VALID"};
    else if (wrong == "")
      detail = {detail, ", VALID set at every apb_pclk edge and the held copy unchanged"};
    else
      detail = {detail, ", VALID set at every apb_pclk edge but the held copy changed:", wrong};
    report("short_clk_reset", !unbroken || wrong == "", detail);
    drive_events(10);
    snapshot("short_clk_reset", REQUEST);
    check_copy("short_clk_reset", "events after the short reset counted from zero");
  endtask

  // The interface asks for rst_n low for at least two apb_pclk periods, so that the APB side sees
  // every clk reset. A reset of exactly that width, started at five phases of apb_pclk, must drop
  // VALID, and the counts after it must start from zero.
  task automatic test_min_clk_reset();
    real phases [5] = '{0.5, 2.5, 5.0, 7.5, 9.5};
    int low_before;

    foreach (phases[n]) begin
      fresh_start();
      drive_events(30);
      snapshot("min_clk_reset", CLEARING_REQUEST);
      check_copy("min_clk_reset", "clearing snapshot before the reset");
      drive_events(10);
      low_before = valid_low_edges;
      @(posedge apb_pclk);
      #(phases[n]);
      rst_n = 1'b0;
      #20.0;
      rst_n = 1'b1;
      repeat (6) @(posedge apb_pclk);
      report("min_clk_reset", valid_low_edges > low_before,
             $sformatf("20 ns reset %0.1f ns after an apb_pclk edge: %s", phases[n],
                       valid_low_edges > low_before ? "VALID dropped" : "VALID stayed set at every apb_pclk edge"));
      drive_events(10);
      snapshot("min_clk_reset", REQUEST);
      check_copy("min_clk_reset", "events after the reset counted from zero");
    end
  endtask

  // ------------------------------------------------------------------
  // main

  string only = "";

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", only));
    limit_ns = 3.0e6 + 3.0 * SATURATED * period_ns;
    fork
      begin
        #(limit_ns);
        report("bench", 0, $sformatf("watchdog after %0.0f ns", limit_ns));
        $display("%0d passed, %0d failed", passes, failures);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("vxu_clear_review_tb: clk period %0.3f ns", period_ns);
    power_up();
    test_power_up();
    if (selected("revision")) test_revision();
    if (selected("readback")) test_readback();
    if (selected("bit2_alone")) test_bit2_alone();
    if (selected("clear_basic")) test_clear_basic();
    if (selected("edge_event")) test_edge_event();
    if (selected("edge_sweep")) test_edge_sweep();
    if (selected("saturation")) test_saturation();
    if (selected("busy")) test_busy();
    if (selected("back_to_back")) test_back_to_back();
    if (selected("apb_reset")) test_apb_reset();
    if (selected("clk_reset")) test_clk_reset();
    if (selected("short_clk_reset")) test_short_clk_reset();
    if (selected("min_clk_reset")) test_min_clk_reset();

`ifndef VXU_NO_CLEAR_REGISTER
    report("clear_crossing", clear_early == 0,
           $sformatf("CLEAR held still for at least %0.2f ns before each of %0d copy edges (limit one clk period, %0d inside it)",
                     clear_closest, captures, clear_early));
`endif
    $display("%0d passed, %0d failed", passes, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

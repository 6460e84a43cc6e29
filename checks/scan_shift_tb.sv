// Scan shift through every chain of the stitched netlist, at the shift rate

// the top and its thread width: vxu unless the derivative's make passes vxu_t4 and 2
`ifndef VXU_TOP
`define VXU_TOP vxu
`endif
`ifndef VXU_THREAD_BITS
`define VXU_THREAD_BITS 1
`endif

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // steady bits around each walking bit
  localparam int RUN = 16;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > result)
        result = CHAIN_LENGTH[chain];
    return result;
  endfunction

  localparam int SPAN = longest() + 4 * RUN;
  localparam int CYCLES = 3 * SPAN;

  // The walking one of chain n enters n cycles after that of chain 0, so two chains of equal
  // length that were crossed would show it at the wrong output.
  function automatic int walking_one(int chain);
    return SPAN + RUN + chain;
  endfunction

  function automatic int walking_zero(int chain);
    return 2 * SPAN + RUN + chain;
  endfunction

  // alternating, then a walking one in zeros, then a walking zero in ones
  function automatic logic pattern(int chain, int cycle);
    if (cycle < SPAN)
      return 1'((cycle + chain) % 2);
    if (cycle < 2 * SPAN)
      return cycle == walking_one(chain);
    return cycle != walking_zero(chain);
  endfunction

  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg [8:0] scan_in = '0;
  wire [8:0] scan_out;

  wire issue_ready;
  wire complete_valid;
  wire [`VXU_THREAD_BITS-1:0] complete_thread;
  wire [3:0] complete_status;
  wire retry_valid;
  wire store_valid;
  wire [127:0] store_data;
  wire [15:0] store_parity;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  `VXU_TOP dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .issue_valid     (1'b0),
    .issue_opcode    (8'd0),
    .issue_thread    ('0),
    .issue_src1      (5'd0),
    .issue_src2      (5'd0),
    .issue_src3      (5'd0),
    .issue_dst       (5'd0),
    .issue_restart   (1'b0),
    .issue_ready     (issue_ready),
    .complete_valid  (complete_valid),
    .complete_thread (complete_thread),
    .complete_status (complete_status),
    .retry_valid     (retry_valid),
    .load_valid      (1'b0),
    .load_data       (128'd0),
    .load_parity     (16'd0),
    .store_valid     (store_valid),
    .store_data      (store_data),
    .store_parity    (store_parity),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // both clocks at 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  int mismatches [CHAINS];
  int complements [CHAINS];
  int first_mismatch [CHAINS];
  int one_seen [CHAINS];
  int zero_seen [CHAINS];

  // Bit k enters before rising edge k + 1 and leaves a chain of length L after edge k + L,
  // where it is read at the falling edge. The walking bits are timed without the recorded
  // length or parity: each is the first one-cycle pulse at the output after a steady run.
  initial begin
    logic expected;
    logic seen;
    logic last [CHAINS];
    logic previous [CHAINS];
    int run [CHAINS];
    int pulse;

    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      complements[chain] = 0;
      first_mismatch[chain] = -1;
      one_seen[chain] = -1;
      zero_seen[chain] = -1;
      last[chain] = 1'bx;
      previous[chain] = 1'bx;
      run[chain] = 0;
      scan_in[CHAIN_IN[chain]] = pattern(chain, 0);
    end

    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      foreach (CHAIN_LENGTH[chain]) begin
        seen = scan_out[CHAIN_OUT[chain]] ^ CHAIN_INVERTS[chain];
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = pattern(chain, cycle - CHAIN_LENGTH[chain]);
          if (seen !== expected) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
            if (seen === ~expected)
              complements[chain]++;
          end
        end

        // walking bits
        pulse = cycle - 1;
        if (last[chain] !== previous[chain] && seen === previous[chain] && run[chain] >= RUN / 2) begin
          if (pulse > walking_one(chain) && pulse < walking_zero(chain) && one_seen[chain] < 0)
            one_seen[chain] = pulse - walking_one(chain);
          if (pulse > walking_zero(chain) && zero_seen[chain] < 0)
            zero_seen[chain] = pulse - walking_zero(chain);
        end
        run[chain] = (last[chain] === previous[chain]) ? run[chain] + 1 : 1;
        previous[chain] = last[chain];
        last[chain] = seen;

        scan_in[CHAIN_IN[chain]] = pattern(chain, cycle);
      end
    end

    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    int cells = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      cells += CHAIN_LENGTH[chain];
      if (mismatches[chain] == 0 && one_seen[chain] == CHAIN_LENGTH[chain] && zero_seen[chain] == CHAIN_LENGTH[chain])
        $display("scan_shift chain %0d: PASS length %0d, %s, walking one and zero out after %0d shifts",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting", one_seen[chain]);
      else begin
        failed++;
        $display("scan_shift chain %0d: FAIL length %0d, %s, %0d of %0d bits wrong (%0d inverted, first at cycle %0d), walking one out after %0d shifts, walking zero after %0d",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
                 mismatches[chain], CYCLES - CHAIN_LENGTH[chain], complements[chain], first_mismatch[chain],
                 one_seen[chain], zero_seen[chain]);
      end
    end
    $display("scan_shift total: %0d chains, %0d cells, %0d cycles", CHAINS, cells, CYCLES);
    if (failed > 0)
      $error("scan_shift: %0d chains failed", failed);
  endtask

endmodule

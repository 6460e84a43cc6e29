// Control outputs of the netlist after reset, from a start where every register is unknown

// the top and its thread width: vxu unless the derivative's make passes vxu_t4 and 2
`ifndef VXU_TOP
`define VXU_TOP vxu
`endif
`ifndef VXU_THREAD_BITS
`define VXU_THREAD_BITS 1
`endif

`timescale 1ns/1ps

module reset_x_tb;

  // Each synchronizer asserts its reset at the second rising edge with the port low, and the
  // registers clear at the third. Outputs are judged from the falling edge after that one.
  localparam int ACTED = 3;
  localparam int RESET_APB_CYCLES = 8;
  localparam int IDLE_APB_CYCLES = 20;

  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg rst_n = 1'b0;
  reg apb_presetn = 1'b0;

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
  wire [8:0] scan_out;

  `VXU_TOP dut (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .apb_presetn     (apb_presetn),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  // clk at 1 GHz, apb_pclk at 100 MHz with an unrelated phase
  always #0.5 clk = ~clk;
  initial begin
    #3.3;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // control outputs, four of clk and two of apb_pclk
  wire [5:0] control = {issue_ready, complete_valid, retry_valid, store_valid, apb_pready, apb_pslverr};
  localparam string NAMES [6] = '{"issue_ready", "complete_valid", "retry_valid", "store_valid",
                                  "apb_pready", "apb_pslverr"};

  int clk_edges = 0;
  int apb_edges = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge apb_pclk) apb_edges++;

  int samples = 0;
  int unknown = 0;
  int unknown_at_start = 0;
  string first = "";

  // Each output is read at every falling edge of clk once its domain's reset has acted.
  always @(negedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (index < 4 ? clk_edges < ACTED : apb_edges < ACTED)
        continue;
      samples++;
      if (control[5 - index] !== 1'b0 && control[5 - index] !== 1'b1) begin
        unknown++;
        if (first == "")
          first = $sformatf("%s is %b at %0.1f ns", NAMES[index], control[5 - index], $realtime);
      end
    end
  end

  initial begin
    #0.25;
    foreach (NAMES[index])
      if (control[5 - index] !== 1'b0 && control[5 - index] !== 1'b1)
        unknown_at_start++;

    repeat (RESET_APB_CYCLES) @(posedge apb_pclk);
    #0.3;
    rst_n = 1'b1;
    repeat (2) @(posedge apb_pclk);
    #2.1;
    apb_presetn = 1'b1;
    repeat (IDLE_APB_CYCLES) @(posedge apb_pclk);
    @(negedge clk);

    // A start that is not unknown would make the check pass without showing anything.
    if (unknown_at_start == 0) begin
      $display("reset_x: FAIL, no control output was unknown before reset, so the start was not unknown");
      $error("reset_x: start not unknown");
    end else if (unknown > 0) begin
      $display("reset_x: FAIL, %0d of %0d samples unknown after reset had acted, first %s", unknown, samples, first);
      $error("reset_x: unknown control output");
    end else
      $display("reset_x: PASS, 6 control outputs known in all %0d samples from the third edge in reset to %0d ns (%0d of 6 unknown at the start)",
               samples, int'($realtime), unknown_at_start);
    $finish;
  end

endmodule

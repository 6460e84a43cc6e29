// Top of the formal runs: the slice after a power-up reset, with every input free

module vxu_formal (
  input          clk,
  input          rst_n,
  input          issue_valid,
  input  [7:0]   issue_opcode,
  input  [`VXU_THREAD_BITS-1:0] issue_thread,
  input  [4:0]   issue_src1,
  input  [4:0]   issue_src2,
  input  [4:0]   issue_src3,
  input  [4:0]   issue_dst,
  input          issue_restart,
  input          load_valid,
  input  [127:0] load_data,
  input  [15:0]  load_parity,
  input          apb_pclk,
  input          apb_presetn,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  input          scan_en,
  input          scan_mode,
  input  [8:0]   scan_in
);

  // power-up reset
  // rst_n is held low for the first three edges, which the synchronizer needs before the
  // registers clear. Afterwards it is free, so a reset may come at any time.
`ifdef NO_POWER_UP_RESET
  wire design_rst_n = rst_n;
`else
  reg [1:0] edges = 2'd0;

  always @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  wire design_rst_n = rst_n & (edges == 2'd3);
`endif

  // the configuration's top
  `VXU_TOP dut (
    .clk             (clk),
    .rst_n           (design_rst_n),
    .issue_valid     (issue_valid),
    .issue_opcode    (issue_opcode),
    .issue_thread    (issue_thread),
    .issue_src1      (issue_src1),
    .issue_src2      (issue_src2),
    .issue_src3      (issue_src3),
    .issue_dst       (issue_dst),
    .issue_restart   (issue_restart),
    .issue_ready     (),
    .complete_valid  (),
    .complete_thread (),
    .complete_status (),
    .retry_valid     (),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .load_parity     (load_parity),
    .store_valid     (),
    .store_data      (),
    .store_parity    (),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        ()
  );

endmodule

// Lousada-VXU, checked 128-bit vector execution slice
// Operations enter at the issue register, read their operands from the
// register file or the working file, run in the permute or the add pipe and
// wait in the working file until their checks pass. Retirement then writes
// them in order into the three register-file copies or onto the store port,
// and a failed check flushes everything in flight and raises retry_valid.
// Both variants share one body, so that their registers and cells keep the
// same names. This is the two-thread block.

module vxu #(
  parameter WF_DEPTH = 16
) (
  input          clk,
  input          rst_n,

  // issue unit
  input          issue_valid,
  input  [7:0]   issue_opcode,
  input          issue_thread,
  input  [4:0]   issue_src1,
  input  [4:0]   issue_src2,
  input  [4:0]   issue_src3,
  input  [4:0]   issue_dst,
  input          issue_restart,
  output         issue_ready,

  // completion and retry
  output         complete_valid,
  output         complete_thread,
  output [3:0]   complete_status,
  output         retry_valid,

  // load-store unit
  input          load_valid,
  input  [127:0] load_data,
  input  [15:0]  load_parity,
  output         store_valid,
  output [127:0] store_data,
  output [15:0]  store_parity,

  // APB
  input          apb_pclk,
  input          apb_presetn,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  // test
  input          scan_en,
  input          scan_mode,
  input  [8:0]   scan_in,
  output [8:0]   scan_out
);

  localparam THREADS = 2;
  localparam THREAD_WIDTH = $clog2(THREADS);
  localparam [31:0] REVISION = 32'h00_01_04_03;
  localparam REVISION_BITS = 24;

`include "vxu_body.vh"

endmodule

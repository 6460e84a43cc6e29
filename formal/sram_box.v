// Register-file macros as black boxes, whose read data the proof leaves free

(* blackbox *)
module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [5:0]  raddr_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule

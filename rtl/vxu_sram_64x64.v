// Two-port 64x64 register-file macro

module vxu_sram_64x64 (
  input         clock,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask
);

  fakeregfile_64x64 u_macro (
    .rclk      (clock),
    .wclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule

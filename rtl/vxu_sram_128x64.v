// Two-port 128x64 register-file macro of the four-thread derivative

module vxu_sram_128x64 (
  input         clock,
  input         test_enable,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask
);

  // The macro takes its clock energy on every edge, enabled or not, so each
  // port is clocked only in the cycles that it is used. Read data hold
  // between reads.
  wire read_clock;
  wire write_clock;

  vxu_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  vxu_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  // The lookup sends a reader of a word that retires at this edge to the
  // working file, so a read never meets a write of the same word.
  assert property (@(posedge clock) !(read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address));

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule

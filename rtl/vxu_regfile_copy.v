// One copy of the register file: data bits 63:0, parity, data bits 127:64

// The design file defines VXU_REGFILE_SRAM, vxu_sram_64x64 for the two-thread block and
// vxu_sram_128x64 for the derivative. A generate block would add its name to every macro's path
// and rename the two-thread block's macros. There is no default, because a 64-word wrapper under
// the derivative would drop thread bit 1 without a warning.

module vxu_regfile_copy #(
  parameter THREADS = 2,
  localparam ADDRESS_WIDTH = $clog2(THREADS) + 5
) (
  input          clock,
  input          test_enable,
  input          read_enable,
  input  [ADDRESS_WIDTH-1:0] read_address,
  output [143:0] read_word,
  input          write_enable,
  input  [ADDRESS_WIDTH-1:0] write_address,
  input  [143:0] write_word
);

  wire [63:0] parity_read_data;

  // low data half
  `VXU_REGFILE_SRAM u_sram_lo (
    .clock         (clock),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[63:0]),
    .write_mask    ({64{1'b1}})
  );

  // Only bits 15:0 of the parity macro hold state. The upper 48 bits are
  // masked off on write and their read data is left open.
  `VXU_REGFILE_SRAM u_sram_par (
    .clock         (clock),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (parity_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({48'd0, write_word[143:128]}),
    .write_mask    ({48'd0, 16'hffff})
  );

  assign read_word[143:128] = parity_read_data[15:0];

  // high data half
  `VXU_REGFILE_SRAM u_sram_hi (
    .clock         (clock),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[127:64]),
    .write_mask    ({64{1'b1}})
  );

endmodule

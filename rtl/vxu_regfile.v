// Register file: three copies, one for each operand port

module vxu_regfile #(
  parameter THREADS = 2,
  localparam ADDRESS_WIDTH = $clog2(THREADS) + 5
) (
  input          clk,
  input          scan_en,
  input          read_enable_a,
  input  [ADDRESS_WIDTH-1:0] read_address_a,
  output [143:0] read_word_a,
  input          read_enable_b,
  input  [ADDRESS_WIDTH-1:0] read_address_b,
  output [143:0] read_word_b,
  input          read_enable_c,
  input  [ADDRESS_WIDTH-1:0] read_address_c,
  output [143:0] read_word_c,
  input          write_enable,
  input  [ADDRESS_WIDTH-1:0] write_address,
  input  [143:0] write_word_a,
  input  [143:0] write_word_b,
  input  [143:0] write_word_c
);

  vxu_regfile_copy #(
    .THREADS (THREADS)
  ) u_copy_a (
    .clock         (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable_a),
    .read_address  (read_address_a),
    .read_word     (read_word_a),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_word    (write_word_a)
  );

  vxu_regfile_copy #(
    .THREADS (THREADS)
  ) u_copy_b (
    .clock         (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable_b),
    .read_address  (read_address_b),
    .read_word     (read_word_b),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_word    (write_word_b)
  );

  vxu_regfile_copy #(
    .THREADS (THREADS)
  ) u_copy_c (
    .clock         (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable_c),
    .read_address  (read_address_c),
    .read_word     (read_word_c),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_word    (write_word_c)
  );

endmodule

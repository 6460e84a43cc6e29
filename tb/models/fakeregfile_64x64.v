// Simulation model of the ASAP7 fakeregfile_64x64 macro, from its Liberty view

module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  // Left uninitialized, so the contents are unknown at power-up (random
  // in a two-state simulator).
  reg [63:0] memory [0:63];

  integer word;

  // read port
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in && ^raddr_in === 1'bx)) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      // A read of the word that is written at the same edge is undefined.
      // With both clocks on one net, wclk is high here exactly then.
      if (wclk && wen_in !== 1'b0 && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // write port, bit-masked
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (word = 0; word < 64; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

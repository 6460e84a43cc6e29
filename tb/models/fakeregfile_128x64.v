// Simulation model of the ASAP7 fakeregfile_128x64 macro, from its Liberty view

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

  // Left uninitialized, so the contents are unknown at power-up (random
  // in a two-state simulator).
  reg [63:0] memory [0:127];

  integer word;

  // A read of the word that is written at the same edge is undefined. Each
  // port has its own clock gate, so at an edge that clocks both ports either
  // process may run first. Each records its edge before it looks at the
  // other's record, so the one that runs second always sees the pair.
  realtime  read_time = -1.0;
  reg [6:0] read_address;
  realtime  write_time = -1.0;
  reg [6:0] write_address;

  // read data, the edge of the read it holds, and the edge of a read that
  // the write port flagged after the read had run
  reg [63:0] read_data;
  realtime   read_data_time = -1.0;
  realtime   collision_time = -2.0;

  assign rdata_out = (read_data_time == collision_time) ? {64{1'bx}} : read_data;

  // read port
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in && ^raddr_in === 1'bx)) begin
      read_data <= {64{1'bx}};
      read_data_time <= $realtime;
    end else if (ren_in) begin
      read_time = $realtime;
      read_address = raddr_in;
      read_data_time <= $realtime;
      if (write_time == $realtime && write_address == raddr_in) begin
        $display("%m: word %0d read and written at the same edge, read data unknown at time %0t", raddr_in, $realtime);
        read_data <= {64{1'bx}};
      end else begin
        read_data <= memory[raddr_in];
      end
    end
  end

  // write port, bit-masked
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      write_time = $realtime;
      write_address = waddr_in;
      if (read_time == $realtime && read_address == waddr_in) begin
        $display("%m: word %0d read and written at the same edge, read data unknown at time %0t", waddr_in, $realtime);
        collision_time <= $realtime;
      end
    end
    if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (word = 0; word < 128; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

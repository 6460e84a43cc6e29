// Reads and writes of the SRAM model at one edge, with each port's process run first

`timescale 1ns/1ps

module sram_model_tb;

  reg         rclk = 1'b0;
  reg         wclk = 1'b0;
  reg         ren_in = 1'b0;
  reg         wen_in = 1'b0;
  reg  [5:0]  raddr_in = 6'd0;
  reg  [5:0]  waddr_in = 6'd0;
  reg  [63:0] wdata_in = 64'd0;
  wire [63:0] rdata_out;

  fakeregfile_64x64 u_macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren_in),
    .wen_in    (wen_in),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata_out)
  );

  logic [63:0] stored [64];
  int reads = 0;
  int shared_edges = 0;
  int wrong = 0;

  task automatic check_read(logic [5:0] address, logic [63:0] expected, realtime edge_time);
    reads++;
    if (rdata_out !== expected) begin
      wrong++;
      $display("sram_model: word %0d read at %0.3f ns gave %h, expected %h", address, edge_time, rdata_out, expected);
    end
  endtask

  task automatic write_only(logic [5:0] address, logic [63:0] data);
    wen_in = 1'b1;
    waddr_in = address;
    wdata_in = data;
    #0.5 wclk = 1'b1;
    stored[address] = data;
    #0.5 wclk = 1'b0;
    wen_in = 1'b0;
  endtask

  task automatic read_only(logic [5:0] address);
    realtime edge_time;
    ren_in = 1'b1;
    raddr_in = address;
    #0.5 rclk = 1'b1;
    edge_time = $realtime;
    #0.5 rclk = 1'b0;
    ren_in = 1'b0;
    check_read(address, stored[address], edge_time);
  endtask

  // One write and one read. The port named first is clocked first and the
  // other follows gap_ns later. With no gap both clocks rise in one time
  // step, and the #0 lets the first port's process run before the second
  // clock rises. The read gives the word as it was before the write unless
  // the write's edge came first.
  task automatic access(bit read_first, realtime gap_ns, logic [5:0] write_address, logic [63:0] data,
                        logic [5:0] read_address);
    logic [63:0] expected;
    realtime edge_time;
    expected = stored[read_address];
    if (!read_first && gap_ns > 0 && read_address == write_address)
      expected = data;
    if (gap_ns == 0)
      shared_edges++;
    wen_in = 1'b1;
    waddr_in = write_address;
    wdata_in = data;
    ren_in = 1'b1;
    raddr_in = read_address;
    #0.5;
    if (read_first) begin
      rclk = 1'b1;
      edge_time = $realtime;
    end else begin
      wclk = 1'b1;
    end
    if (gap_ns > 0)
      #(gap_ns);
    else
      #0;
    if (read_first) begin
      wclk = 1'b1;
    end else begin
      rclk = 1'b1;
      edge_time = $realtime;
    end
    stored[write_address] = data;
    #0.25;
    rclk = 1'b0;
    wclk = 1'b0;
    wen_in = 1'b0;
    ren_in = 1'b0;
    #(0.25 - gap_ns);
    check_read(read_address, expected, edge_time);
  endtask

  initial begin
    // words 5, 6 and 7
    write_only(6'd5, 64'h0505_0505_0505_0505);
    write_only(6'd6, 64'h0606_0606_0606_0606);
    write_only(6'd7, 64'h0707_0707_0707_0707);

    // two words at one edge, each process first
    access(1'b1, 0.0, 6'd6, 64'h6666_0000_6666_0000, 6'd5);
    access(1'b0, 0.0, 6'd5, 64'h5555_0000_5555_0000, 6'd6);

    // one word at edges 0.2 ns apart, each port first
    access(1'b1, 0.2, 6'd7, 64'h7777_0000_7777_0000, 6'd7);
    access(1'b0, 0.2, 6'd7, 64'h7777_1111_7777_1111, 6'd7);

    // every word as last written
    read_only(6'd5);
    read_only(6'd6);
    read_only(6'd7);

    if (wrong == 0)
      $display("sram_model: PASS, %0d reads as stored, %0d of them at an edge that also wrote", reads, shared_edges);
    else
      $display("sram_model: FAIL, %0d of %0d reads wrong", wrong, reads);
    $finish;
  end

endmodule

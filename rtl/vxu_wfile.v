// Working file
// WF_DEPTH entries of one 144-bit result word and a tag, allocated in RF at
// the tail and freed by retirement at the head. Write port 1 takes the
// permute pipe and port 2 the add pipe, each entry's data registers sit
// behind their own clock gate, and a freed entry keeps its word until its
// next owner writes it. Read ports 1 to 3 serve the operands through one-hot
// selects and port 4 serves the retirement register.

module vxu_wfile #(
  parameter WF_DEPTH = 12,
  parameter TAG_WIDTH = 4,
  parameter THREADS = 2,
  localparam THREAD_WIDTH = $clog2(THREADS)
) (
  input                    clk,
  input                    reset,
  input                    flush,
  input                    scan_en,

  // allocation at the end of RF
  input                    allocate_valid,
  input  [WF_DEPTH-1:0]    allocate_select,
  input  [THREAD_WIDTH-1:0] allocate_thread,
  input                    allocate_has_destination,
  input                    allocate_store,
  input                    allocate_reserved,
  input  [4:0]             allocate_register,
  input  [14:0]            allocate_sources,

  // operand origin at the end of OS
  input                    origin_valid,
  input  [WF_DEPTH-1:0]    origin_select,
  input  [2:0]             origin_from_sram,

  // retirement
  input  [WF_DEPTH-1:0]    free_select,

  // write port 1, permute pipe
  input                    write1_valid,
  input  [TAG_WIDTH-1:0]   write1_tag,
  input  [143:0]           write1_word,
  input                    write1_injected,
  input  [2:0]             write1_error_operand,
  input                    write1_error_load,

  // write port 2, add pipe
  input                    write2_valid,
  input  [TAG_WIDTH-1:0]   write2_tag,
  input  [143:0]           write2_word,
  input  [2:0]             write2_status,
  input                    write2_injected,
  input  [1:0]             write2_error_operand,

  // final checks
  input                    check1_valid,
  input  [TAG_WIDTH-1:0]   check1_tag,
  input                    check1_error_predict,
  input                    check2_valid,
  input  [TAG_WIDTH-1:0]   check2_tag,
  input                    check2_error_binary,
  input                    check2_error_decimal,
  input                    check2_error_sign,

  // read ports
  input  [WF_DEPTH-1:0]    read_select_a,
  input  [WF_DEPTH-1:0]    read_select_b,
  input  [WF_DEPTH-1:0]    read_select_c,
  output [143:0]           read_word_a,
  output [143:0]           read_word_b,
  output [143:0]           read_word_c,
  input  [WF_DEPTH-1:0]    retire_select,
  output [143:0]           retire_word,

  // tags
  output [WF_DEPTH-1:0]    entry_allocated,
  output [WF_DEPTH-1:0]    entry_newest,
  output [WF_DEPTH-1:0]    entry_written,
  output [WF_DEPTH-1:0]    entry_checked,
  output [WF_DEPTH-1:0]    entry_has_destination,
  output [WF_DEPTH-1:0]    entry_store,
  output [WF_DEPTH-1:0]    entry_reserved,
  output [THREAD_WIDTH*WF_DEPTH-1:0] entry_thread,
  output [WF_DEPTH-1:0]    entry_injected,
  output [5*WF_DEPTH-1:0]  entry_register,
  output [15*WF_DEPTH-1:0] entry_sources,
  output [3*WF_DEPTH-1:0]  entry_from_sram,
  output [3*WF_DEPTH-1:0]  entry_status,
  output [8*WF_DEPTH-1:0]  entry_error
);

  genvar n;

  // Error bits of an entry: 0 to 2 operand A, B and C parity, 3 load, from
  // the write; 4 parity prediction, 5 binary residue, 6 decimal residue,
  // 7 decimal sign, from the check.

  reg [143:0] read_a;
  reg [143:0] read_b;
  reg [143:0] read_c;
  reg [143:0] read_retire;

  wire [144*WF_DEPTH-1:0] entry_data;

  integer i;

  // Operand origins and check errors are written for one entry at a time
  // behind a gate shared by all entries, whose enable is a valid bit alone.
  wire origin_clock;

  vxu_clock_gate u_origin_gate (
    .clock       (clk),
    .enable      (origin_valid),
    .test_enable (scan_en),
    .gated_clock (origin_clock)
  );

  wire check_clock;

  vxu_clock_gate u_check_gate (
    .clock       (clk),
    .enable      (allocate_valid | check1_valid | check2_valid),
    .test_enable (scan_en),
    .gated_clock (check_clock)
  );

  generate
    for (n = 0; n < WF_DEPTH; n = n + 1) begin : gen_entry
      // port decode
      wire allocate = allocate_valid & allocate_select[n];
      wire write1 = write1_valid & (write1_tag == n);
      wire write2 = write2_valid & (write2_tag == n);
      wire check1 = check1_valid & (check1_tag == n);
      wire check2 = check2_valid & (check2_tag == n);
      wire origin = origin_valid & origin_select[n];

      reg         allocated_q;
      reg         newest_q;
      reg         written_q;
      reg         checked_q;
      reg         has_destination_q;
      reg         store_q;
      reg         reserved_q;
      reg [THREAD_WIDTH-1:0] thread_q;
      reg         injected_q;
      reg [4:0]   register_q;
      reg [14:0]  sources_q;
      reg [2:0]   from_sram_q;
      reg [2:0]   status_q;
      reg [3:0]   write_error_q;
      reg [3:0]   check_error_q;
      reg [143:0] data_q;

      // An older producer of the allocating operation's destination stops
      // being the newest at the same edge.
      wire same_destination = thread_q == allocate_thread && register_q == allocate_register;
      wire superseded = allocate_valid & allocate_has_destination & same_destination;

      // allocation and freeing
      always @(posedge clk) begin
        if (reset | flush) begin
          allocated_q <= 1'b0;
        end else if (allocate) begin
          allocated_q <= 1'b1;
        end else if (free_select[n]) begin
          allocated_q <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (allocate) begin
          newest_q <= allocate_has_destination;
        end else if (superseded) begin
          newest_q <= 1'b0;
        end
      end

      wire allocate_clock;

      vxu_clock_gate u_allocate_gate (
        .clock       (clk),
        .enable      (allocate),
        .test_enable (scan_en),
        .gated_clock (allocate_clock)
      );

      always @(posedge allocate_clock) begin
        has_destination_q <= allocate_has_destination;
        store_q <= allocate_store;
        reserved_q <= allocate_reserved;
        thread_q <= allocate_thread;
        register_q <= allocate_register;
        sources_q <= allocate_sources;
      end

      always @(posedge origin_clock) begin
        if (origin) begin
          from_sram_q <= origin_from_sram;
        end
      end

      // write
      always @(posedge clk) begin
        if (allocate) begin
          written_q <= 1'b0;
        end else if (write1 | write2) begin
          written_q <= 1'b1;
        end
      end

      // the result's tags share the data gate
      wire data_clock;

      vxu_clock_gate u_data_gate (
        .clock       (clk),
        .enable      (write1 | write2),
        .test_enable (scan_en),
        .gated_clock (data_clock)
      );

      always @(posedge data_clock) begin
        if (write2) begin
          status_q <= write2_status;
          write_error_q <= {1'b0, 1'b0, write2_error_operand};
          injected_q <= write2_injected;
        end else begin
          status_q <= 3'd0;
          write_error_q <= {write1_error_load, write1_error_operand};
          injected_q <= write1_injected;
        end
      end

      // check
      always @(posedge clk) begin
        if (allocate) begin
          checked_q <= 1'b0;
        end else if (check1 | check2) begin
          checked_q <= 1'b1;
        end
      end

      wire [3:0] check2_error = {check2_error_sign, check2_error_decimal, check2_error_binary, 1'b0};
      wire [3:0] check_error = check2 ? check2_error : {3'd0, check1_error_predict};

      // Check errors are read before the check when the entry is staged, so
      // a new owner starts with none.
      always @(posedge check_clock) begin
        if (allocate) begin
          check_error_q <= 4'd0;
        end else if (check1 | check2) begin
          check_error_q <= check_error;
        end
      end

      always @(posedge data_clock) begin
        data_q <= write2 ? write2_word : write1_word;
      end

      assign entry_data[144*n +: 144] = data_q;

      // tag outputs
      // The check result is passed on in the cycle it arrives, because the
      // retirement register may take the entry in that same cycle.
      assign entry_allocated[n] = allocated_q;
      assign entry_newest[n] = newest_q;
      assign entry_written[n] = written_q;
      assign entry_checked[n] = checked_q | check1 | check2;
      assign entry_has_destination[n] = has_destination_q;
      assign entry_store[n] = store_q;
      assign entry_reserved[n] = reserved_q;
      assign entry_thread[THREAD_WIDTH*n +: THREAD_WIDTH] = thread_q;
      assign entry_injected[n] = injected_q;
      assign entry_register[5*n +: 5] = register_q;
      assign entry_sources[15*n +: 15] = sources_q;
      assign entry_from_sram[3*n +: 3] = from_sram_q;
      assign entry_status[3*n +: 3] = status_q;
      assign entry_error[8*n +: 8] = {(check1 | check2) ? check_error : check_error_q, write_error_q};

      // the ports never meet on one entry, and only its owner writes it
      assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write1 & write2));
      assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write1 | write2) | (allocated_q & ~written_q));
      assert property (@(posedge clk) disable iff (reset !== 1'b0) !(check1 | check2) | (allocated_q & written_q));
    end
  endgenerate

  // read ports
  always @* begin
    read_a = 144'd0;
    read_b = 144'd0;
    read_c = 144'd0;
    read_retire = 144'd0;
    for (i = 0; i < WF_DEPTH; i = i + 1) begin
      read_a = read_a | (entry_data[144*i +: 144] & {144{read_select_a[i]}});
      read_b = read_b | (entry_data[144*i +: 144] & {144{read_select_b[i]}});
      read_c = read_c | (entry_data[144*i +: 144] & {144{read_select_c[i]}});
      read_retire = read_retire | (entry_data[144*i +: 144] & {144{retire_select[i]}});
    end
  end

  assign read_word_a = read_a;
  assign read_word_b = read_b;
  assign read_word_c = read_c;
  assign retire_word = read_retire;

endmodule

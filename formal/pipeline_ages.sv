// Invariants of the working file and the pipes, which make the check2_tag proof inductive

module pipeline_ages (
  input         clk,
  input         reset,

  // allocation in RF
  input         allocate_valid,
  input  [15:0] allocate_select,
  input         allocate_add,

  // working-file tags
  input  [15:0] allocated,
  input  [15:0] written,
  input  [15:0] checked,

  // issue and operand stages
  input  [15:0] tail,
  input         os_valid,
  input  [15:0] os_entry,
  input         os_add,
  input         operand_permute_valid,
  input         operand_add_valid,
  input  [3:0]  operand_tag,

  // permute pipe
  input         p2_valid,
  input  [3:0]  p2_tag,
  input         p3_valid,
  input  [3:0]  p3_tag,
  input         permute_check_valid,
  input  [3:0]  permute_check_tag,
  input         check1_valid,
  input  [3:0]  check1_tag,

  // add pipe
  input         a2_valid,
  input  [3:0]  a2_tag,
  input         a3_valid,
  input  [3:0]  a3_tag,
  input         a4_valid,
  input  [3:0]  a4_tag,
  input         add_check_valid,
  input  [3:0]  add_check_tag,
  input         check2_valid,
  input  [3:0]  check2_tag,

  // retirement register
  input  [15:0] head,
  input         staged,
  input  [3:0]  staged_tag,
  input         staged_checked
);

  // from the first reset on
  reg started = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      started <= 1'b1;
    end
  end

  // Each entry's operation is given its age in cycles since its issue transfer (2 in OS) and
  // its pipe. Neither exists in the design.
  reg [3:0]  age [0:15];
  reg [15:0] add;

  genvar e;

  generate
    for (e = 0; e < 16; e = e + 1) begin : gen_age
      always @(posedge clk) begin
        if (allocate_valid & allocate_select[e]) begin
          age[e] <= 4'd2;
          add[e] <= allocate_add;
        end else if (age[e] != 4'd15) begin
          age[e] <= age[e] + 4'd1;
        end
      end
    end
  endgenerate

  function automatic [3:0] index(input [15:0] one_hot);
    integer i;
    begin
      index = 4'd0;
      for (i = 0; i < 16; i = i + 1) begin
        if (one_hot[i]) begin
          index = i[3:0];
        end
      end
    end
  endfunction

  function automatic one_hot(input [15:0] vector);
    one_hot = vector != 16'd0 && (vector & (vector - 16'd1)) == 16'd0;
  endfunction

  wire [3:0] head_index = index(head);
  wire [3:0] tail_index = index(tail);
  wire [3:0] youngest = tail_index - 4'd1;

  // pointers and the retirement register
  always @* begin
    if (started) begin
      assert (one_hot(head) && one_hot(tail));
      assert (!os_valid || one_hot(os_entry));
      assert ((|allocated) ? (allocated[head_index] && allocated[youngest] && !allocated[tail_index]) : tail == head);
      assert (!staged || (allocated[head_index] && written[head_index] && staged_tag == head_index));
      assert (!staged || staged_checked == checked[head_index]);
      assert (!check2_valid || (staged && check2_tag == staged_tag));
    end
  end

  // every operation in a stage owns an allocated entry
  always @* begin
    if (started) begin
      assert (!os_valid || ((|(os_entry & allocated)) && os_add == add[index(os_entry)]));
      assert (!(operand_permute_valid && operand_add_valid));
      assert (!(operand_permute_valid || operand_add_valid) || allocated[operand_tag]);
      assert (!p2_valid || allocated[p2_tag]);
      assert (!p3_valid || allocated[p3_tag]);
      assert (!permute_check_valid || allocated[permute_check_tag]);
      assert (!check1_valid || allocated[check1_tag]);
      assert (!a2_valid || allocated[a2_tag]);
      assert (!a3_valid || allocated[a3_tag]);
      assert (!a4_valid || allocated[a4_tag]);
      assert (!add_check_valid || allocated[add_check_tag]);
      assert (!check2_valid || allocated[check2_tag]);
    end
  end

  // Each allocated entry is at most 8 cycles old, and older than the entry behind it.
  // Its written and checked bits and the stage that holds it follow from its age.
  generate
    for (e = 0; e < 16; e = e + 1) begin : gen_entry
      wire [3:0] ahead = e - 1;
      wire       permute = !add[e];

      always @* begin
        if (started && allocated[e]) begin
          assert (age[e] >= 4'd2 && age[e] <= 4'd8);
          assert (e == head_index || (allocated[ahead] && age[ahead] > age[e]));
          assert (written[e] == (age[e] >= (permute ? 4'd6 : 4'd7)));
          assert (checked[e] == (permute && age[e] == 4'd8));
          assert (!(e == head_index && !staged) || age[e] <= (permute ? 4'd6 : 4'd7));
          assert (!(e == head_index && staged) || age[e] >= (permute ? 4'd7 : 4'd8));
          assert ((age[e] == 4'd2) == (os_valid && os_entry[e]));
          assert ((age[e] == 4'd3 && permute) == (operand_permute_valid && operand_tag == e));
          assert ((age[e] == 4'd4 && permute) == (p2_valid && p2_tag == e));
          assert ((age[e] == 4'd5 && permute) == (p3_valid && p3_tag == e));
          assert ((age[e] == 4'd6 && permute) == (permute_check_valid && permute_check_tag == e));
          assert ((age[e] == 4'd7 && permute) == (check1_valid && check1_tag == e));
          assert ((age[e] == 4'd3 && !permute) == (operand_add_valid && operand_tag == e));
          assert ((age[e] == 4'd4 && !permute) == (a2_valid && a2_tag == e));
          assert ((age[e] == 4'd5 && !permute) == (a3_valid && a3_tag == e));
          assert ((age[e] == 4'd6 && !permute) == (a4_valid && a4_tag == e));
          assert ((age[e] == 4'd7 && !permute) == (add_check_valid && add_check_tag == e));
          assert ((age[e] == 4'd8 && !permute) == (check2_valid && check2_tag == e));
        end
      end
    end
  endgenerate

endmodule

bind `VXU_TOP pipeline_ages u_pipeline_ages (
  .clk                   (clk),
  .reset                 (reset),
  .allocate_valid        (allocate_valid),
  .allocate_select       (allocate_select),
  .allocate_add          (u_operand.add_pipe),
  .allocated             (entry_allocated),
  .written               (entry_written),
  .checked               ({u_wfile.gen_entry[15].checked_q,
                      u_wfile.gen_entry[14].checked_q,
                      u_wfile.gen_entry[13].checked_q,
                      u_wfile.gen_entry[12].checked_q,
                      u_wfile.gen_entry[11].checked_q,
                      u_wfile.gen_entry[10].checked_q,
                      u_wfile.gen_entry[9].checked_q,
                      u_wfile.gen_entry[8].checked_q,
                      u_wfile.gen_entry[7].checked_q,
                      u_wfile.gen_entry[6].checked_q,
                      u_wfile.gen_entry[5].checked_q,
                      u_wfile.gen_entry[4].checked_q,
                      u_wfile.gen_entry[3].checked_q,
                      u_wfile.gen_entry[2].checked_q,
                      u_wfile.gen_entry[1].checked_q,
                      u_wfile.gen_entry[0].checked_q}),
  .tail                  (u_operand.tail_q),
  .os_valid              (u_operand.os_valid_q),
  .os_entry              (u_operand.os_entry_q),
  .os_add                (u_operand.os_add_q),
  .operand_permute_valid (u_operand.permute_valid_q),
  .operand_add_valid     (u_operand.adder_valid_q),
  .operand_tag           (u_operand.tag_q),
  .p2_valid              (u_permute.p2_valid),
  .p2_tag                (u_permute.p2_tag),
  .p3_valid              (u_permute.p3_valid),
  .p3_tag                (u_permute.p3_tag),
  .permute_check_valid   (u_permute.check_valid),
  .permute_check_tag     (u_permute.check_tag),
  .check1_valid          (u_permute.ck_valid_q),
  .check1_tag            (u_permute.ck_tag_q),
  .a2_valid              (u_adder.a2_valid),
  .a2_tag                (u_adder.a2_tag),
  .a3_valid              (u_adder.a3_valid),
  .a3_tag                (u_adder.a3_tag),
  .a4_valid              (u_adder.a4_valid),
  .a4_tag                (u_adder.a4_tag),
  .add_check_valid       (u_adder.check_valid),
  .add_check_tag         (u_adder.check_tag),
  .check2_valid          (u_adder.ck_valid_q),
  .check2_tag            (u_adder.ck_tag_q),
  .head                  (u_retire.head_q),
  .staged                (u_retire.staged_q),
  .staged_tag            (u_retire.tag_q),
  .staged_checked        (u_retire.checked_q)
);

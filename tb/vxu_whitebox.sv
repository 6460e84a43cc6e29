// White-box checks on the working file and the retirement register, bound into the RTL modules

`timescale 1ns/1ps

// Each entry's stored check state follows its own check. The stored checked
// bit is clear from allocation until the check arrives and set from the edge
// after it, and the stored check errors are none until then and the errors
// that the check delivered afterwards. Both are judged only while the entry
// is allocated.
module vxu_wfile_checks #(
  parameter WF_DEPTH = 12,
  parameter TAG_WIDTH = 4
) (
  input                  clk,
  input                  reset,
  input                  allocate_valid,
  input [WF_DEPTH-1:0]   allocate_select,
  input                  check1_valid,
  input [TAG_WIDTH-1:0]  check1_tag,
  input                  check1_error_predict,
  input                  check2_valid,
  input [TAG_WIDTH-1:0]  check2_tag,
  input                  check2_error_binary,
  input                  check2_error_decimal,
  input                  check2_error_sign
);

  genvar n;

  generate
    for (n = 0; n < WF_DEPTH; n = n + 1) begin : gen_check
      bit       known = 0;
      bit       checked = 0;
      bit [3:0] errors = 0;

      wire own_check1 = check1_valid === 1'b1 && check1_tag == n;
      wire own_check2 = check2_valid === 1'b1 && check2_tag == n;

      always @(posedge clk) begin
        if (reset === 1'b0 && known && vxu_wfile.gen_entry[n].allocated_q === 1'b1) begin
          assert (vxu_wfile.gen_entry[n].checked_q === checked)
            else $error("working-file entry %0d: stored checked bit %b, its check %s", n,
                        vxu_wfile.gen_entry[n].checked_q, checked ? "has arrived" : "has not arrived");
          assert (vxu_wfile.gen_entry[n].check_error_q === errors)
            else $error("working-file entry %0d: stored check errors %b, its check gave %b", n,
                        vxu_wfile.gen_entry[n].check_error_q, errors);
        end

        if (allocate_valid === 1'b1 && allocate_select[n] === 1'b1) begin
          known <= 1;
          checked <= 0;
          errors <= 0;
        end else if (own_check2) begin
          checked <= 1;
          errors <= {check2_error_sign, check2_error_decimal, check2_error_binary, 1'b0};
        end else if (own_check1) begin
          checked <= 1;
          errors <= {3'd0, check1_error_predict};
        end
      end
    end
  endgenerate

endmodule

// The retirement register's checked flag is a copy of the staged entry's
// checked bit in the working file, and the two must agree while the entry is
// staged. An entry may be staged one cycle before its check arrives, and the
// check must then arrive at the next edge, through the check ports.
module vxu_retire_checks #(
  parameter WF_DEPTH = 12,
  parameter TAG_WIDTH = 4
) (
  input                 clk,
  input                 reset,
  input                 staged_q,
  input [TAG_WIDTH-1:0] tag_q,
  input                 checked_q,
  input                 check1_hit,
  input                 check2_hit
);

  genvar n;

  // u_wfile is found upwards, in the top that holds this vxu_retire, so the
  // checks serve both tops (vxu and vxu_t4).
  generate
    for (n = 0; n < WF_DEPTH; n = n + 1) begin : gen_check
      always @(posedge clk)
        if (reset === 1'b0 && staged_q === 1'b1 && tag_q == n)
          assert (checked_q === u_wfile.gen_entry[n].checked_q)
            else $error("retirement register: checked flag %b for entry %0d, whose stored checked bit is %b",
                        checked_q, n, u_wfile.gen_entry[n].checked_q);
    end
  endgenerate

  always @(posedge clk)
    if (reset === 1'b0 && staged_q === 1'b1 && checked_q === 1'b0)
      assert (check1_hit === 1'b1 || check2_hit === 1'b1)
        else $error("retirement register: entry %0d staged a cycle ago and its check has not arrived", tag_q);

endmodule

// This file is compiled with the bench on the RTL only, outside the sign-off
// bench, whose design check refuses a bench that reaches inside the design.
// A netlist has neither module, and Verilator then ignores the binds.
bind vxu_wfile vxu_wfile_checks #(.WF_DEPTH(WF_DEPTH), .TAG_WIDTH(TAG_WIDTH)) u_whitebox (.*);
bind vxu_retire vxu_retire_checks #(.WF_DEPTH(WF_DEPTH), .TAG_WIDTH(TAG_WIDTH)) u_whitebox (.*);

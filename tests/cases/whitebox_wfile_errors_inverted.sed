# file: vxu_wfile.v
# An entry's stored check errors load on the inverted condition (a surviving mutant).
/check_error_q <= 4'd0;/,/check_error_q <= check_error;/s/end else if (check1 | check2) begin/end else if (!(check1 | check2)) begin/

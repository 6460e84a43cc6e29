# file: vxu_wfile.v
# An entry's stored checked bit never sets (a surviving mutant of the mutation check).
s/^          checked_q <= 1'b1;$/          checked_q <= 1'b0;/

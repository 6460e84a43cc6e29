# expect: issue inputs setup
# input: --sdc @TOP@_func.sdc
# the maximum delays counted from the FF insertion of clk
s/\$clk_insertion_ss}/$clk_insertion_ff}/

# expect: issue inputs setup
# input: --sdc @TOP@_func.sdc
# the issue inputs given 350 ps outside the block in place of 450
s/-max \[expr {450 + \$clk_insertion_ss}\] \$issue_inputs/-max [expr {350 + $clk_insertion_ss}] $issue_inputs/

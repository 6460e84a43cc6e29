# expect: issue_ready setup
# input: --model-ss @TOP@_ff.lib
# the FF model named as the SS one
# The issue inputs' worst path ends on a clock gate's enable and loses about as much clock
# insertion as data delay at FF, so the case is judged on issue_ready, which it moves by 318 ps.
s/^library (\(.*\)_ff)/library (\1_ss)/

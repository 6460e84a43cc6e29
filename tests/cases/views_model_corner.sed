# expect: issue inputs setup
# input: --model-ss vxu_ff.lib
# the FF model named as the SS one
s/^library (vxu_ff)/library (vxu_ss)/

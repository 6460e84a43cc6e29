# file: vxu_retire.v
# run: repair
# The repair merge takes a byte from copy B when copy B's byte is bad.
s/end else if (good_b) begin/end else if (!(good_b)) begin/

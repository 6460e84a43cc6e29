# The read at the edge whose read process runs first takes the word that the same edge writes
# expect: word 6 read and written at the same edge
s/access(1'b1, 0\.0, 6'd6, \(64'h[0-9a-f_]*\), 6'd5);/access(1'b1, 0.0, 6'd6, \1, 6'd6);/

# The read at the edge whose write process runs first takes the word that the same edge writes
# expect: word 5 read and written at the same edge
s/access(1'b0, 0\.0, 6'd5, \(64'h[0-9a-f_]*\), 6'd6);/access(1'b0, 0.0, 6'd5, \1, 6'd5);/

# the permute pipe's P3 data registers clocked straight from the port, past their gate
# expect: u_permute.p3_data
/\\u_permute\.p3_data\[[0-9]*\]\$/,/;/s/\.CLK([^)]*)/.CLK(clk)/

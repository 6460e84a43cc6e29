# load_data[5] moved 100 um east on the south edge
/^  PIN load_data\[5\]$/,/^  END load_data\[5\]$/ s/RECT  \([0-9]\)/RECT  1\1/

# every LVT cell of the netlist taken as its SLVT twin
s/^\( *[A-Za-z0-9_]*_ASAP7_75t_\)L /\1SL /

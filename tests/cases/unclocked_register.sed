# Take the first framer register off its clock net
0,/ ( u_framer\.[^ ]* CLK )/s///

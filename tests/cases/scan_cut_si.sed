# ties the netlist's first scan input low, which breaks that chain
0,/\.SI([^)]*)/s//.SI(1'b0)/

# puts an inverter in front of the netlist's first scan input, so that chain
# keeps its length and inverts the wrong way
0,/\.SI(\([^)]*\))/s//.SI(scan_inverted)); INVx1_ASAP7_75t_L scan_inverter (.A(\1), .Y(scan_inverted)/

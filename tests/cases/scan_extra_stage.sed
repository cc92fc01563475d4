# puts a flop without scan in front of the netlist's first scan input, as a
# synchronizer stage left on a chain would, so that chain is one stage longer
0,/\.SI(\([^)]*\))/s//.SI(scan_stage)); DFFHQNx1_ASAP7_75t_L scan_extra (.CLK(clk_core), .D(\1), .QN(scan_stage)/

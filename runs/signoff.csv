name,figure,value
sxt_tile,cell_area_um2,6609.52
sxt_tile,core_area_um2,24984.3
sxt_tile,die_area_um2,25672
sxt_tile,excepted_endpoints,0
sxt_tile,exceptions,1
sxt_tile,hold_slack_ns,0.00315
sxt_tile,period_ns,0.943
sxt_tile,power_mw,81.3418
sxt_tile,setup_slack_ns,0.009459
sxt_tile,synth_cells,43274
sxt_tile,timed_endpoints,39409
sxt_tile,wire_length_um,348507
sxt_top,bench_residues_per_kcycle,1000
sxt_top,cell_area_um2,3254.34
sxt_top,core_area_um2,239822
sxt_top,die_area_um2,243369
sxt_top,excepted_endpoints,11534
sxt_top,exceptions,9
sxt_top,hold_slack_ns,0.006118
sxt_top,max_delays_ns,12.193
sxt_top,period_ns,0.943
sxt_top,power_mw,661.802
sxt_top,setup_slack_ns,0.01771
sxt_top,synth_cells,16599
sxt_top,timed_endpoints,19805
sxt_top,wire_length_um,388052

name,figure,value
sxt_tile,cell_area_um2,6602.71
sxt_tile,core_area_um2,24424.4
sxt_tile,die_area_um2,25104.7
sxt_tile,excepted_endpoints,0
sxt_tile,exceptions,1
sxt_tile,hold_slack_ns,-0.004823
sxt_tile,period_ns,0.943
sxt_tile,power_mw,82.3497
sxt_tile,setup_slack_ns,-0.020368
sxt_tile,synth_cells,42221
sxt_tile,timed_endpoints,31270
sxt_tile,wire_length_um,372044

# scan shift at 100 MHz on both clocks, read ahead of sxt_top.sdc
# scan_en is left free, so that it is timed to every SE pin at the shift
# clocks and the clock gates pass the clock to their registers
set core_period 10000
set fabric_period 10000
set test_case {test_mode 1}

# scan shift at 100 MHz, read ahead of sxt_tile.sdc
# scan_en is left free, so that it is timed to every SE pin at the shift
# clock and the clock gates pass the clock to their registers
set core_period 10000
set test_case {test_mode 1}

# scan shift at 100 MHz on both clocks, read ahead of sxt_top.sdc
set core_period 10000
set fabric_period 10000
set test_case {scan_en 1 test_mode 1}

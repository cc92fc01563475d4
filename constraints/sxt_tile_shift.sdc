# scan shift at 100 MHz, read ahead of sxt_tile.sdc
set core_period 10000
set test_case {scan_en 1 test_mode 1}

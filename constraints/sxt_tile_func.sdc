# functional mode, read ahead of sxt_tile.sdc
set test_case {scan_en 0 test_mode 0}

# functional mode, read ahead of sxt_top.sdc
set test_case {scan_en 0 test_mode 0}

# clock tree
# SRAM clock pins leave the tree builder's macro tree and join the register
# tree afterwards. Timing is repaired in the hook, against the SDC read again
# with the tree built, so the flow's own repair after the tree is skipped.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_macro_clocks.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# repair margins
# Flat timing at the top reads a tile's inner hold a few ps worse than the
# tile alone, so the tile keeps 10 ps of hold margin.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

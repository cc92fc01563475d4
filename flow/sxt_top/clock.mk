# clock tree
# The tree builder balances each tile's clk_core pin against the top's own
# registers with the insertion delay that the tile's Liberty gives
# (max_clock_tree_path), so the spine trunk arrives early at the tiles by
# their own tree's latency. Timing is repaired in the hook, against the SDC
# read again with the tree built.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_macro_clocks.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# repair margins
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

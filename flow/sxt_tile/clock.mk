# clock tree
# SRAM clock pins leave the tree builder's macro tree, and they and the clock
# gates join the register tree afterwards. Timing is repaired in the hook,
# against the SDC read again with the tree built, so the flow's own repair
# after the tree is skipped.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_macro_clocks.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# tree builder options
# CTS_ARGS replaces the flow's own flags, so all of them are listed. Clusters
# of at most 16 registers within 24 um keep each leaf among its registers.
# The builder's own choice of 20 within 50 um left leaves up to 100 um from
# a register.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 16 -sink_clustering_max_diameter 24 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30

# repair margins
# Flat timing at the top reads a tile's inner hold a few ps worse than the
# tile alone, so the tile keeps 10 ps of hold margin.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# leaves whose port registers miss the registers' mean arrival by more than
# this on average are hung on another tap (cts_repair.tcl); a third of
# sign-off's 47 ps bound
export PORT_LEAF_ERROR = 15

# registers clocked EARLY_CLOCK_LEAD ps ahead of the registers' mean arrival
# on a leaf of their own (cts_repair.tcl): the query length register fans out
# to the four extension units and the element mask, and once routed its leaf
# lay 54 ps behind the port registers' mean in r37's second tile, on
# sign-off's worst setup path (-7.0 ps)
export EARLY_CLOCK_REGISTERS = u_config/query_length*
export EARLY_CLOCK_LEAD = 40

# the platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl

# typical corner, read only for the top's timing views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/sxt_tile_typical.lib \
                           $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# the tiles' layout
export ADDITIONAL_GDS += $(PROJECT_ROOT)/build/flow/sxt_tile/eco/results/6_final.gds

# the ECO round balances the clock taps again on the routed parasitics,
# ahead of its repair, and routes again with the global route's layer
# choice by resistance
export ECO_CLOCK_TCL = $(FLOW_SCRIPTS)/eco_top.tcl

# flat timing read scan_in[2] into tile 0 17.7 ps worse at FF than the tile's
# view (r24), so the round leaves 25 ps of hold at the tiles' inputs
export ECO_BLOCK_INPUT_HOLD_MARGIN = 25

# a tile input that needs delay cells, or whose transition is over 85 ps
# (the views give 100 ps), is driven by a buffer at the pin (eco_repair.tcl)
export ECO_BLOCK_INPUT_SLEW = 85
export ECO_BLOCK_INPUT_BUFFER = BUFx4_ASAP7_75t_L
# setup left at such a pin after its cells (eco_repair.tcl)
export ECO_BLOCK_INPUT_SETUP_MARGIN = 10

# r28's round left the broadcast into tile 7 at +12.6 ps on its estimate, and
# sign-off read -9.0 ps on the rerouted wires, so setup keeps 25 ps here
export ECO_SETUP_SLACK_MARGIN = 25

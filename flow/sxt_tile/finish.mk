# typical corner, read only for the tile's timing views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# the ECO round puts delay cells ahead of each scan input's first register,
# while its setup allows, until the input asks the top for at most 163 ps of
# hold at FF in the round's own timing (eco_repair.tcl): the top's window for
# a scan input is 10% of the period
export ECO_INPUT_HOLD_PORTS = scan_in*
export ECO_INPUT_HOLD_LIMIT = 163

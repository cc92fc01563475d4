# typical corner, read only for the tile's timing views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# the ECO round keeps the scan inputs' paths inside the tile long enough
# that none asks the top for more than 163 ps of hold at FF, the SDC's 8 ps of
# hold uncertainty included, so about 155 ps in the view (eco_repair.tcl):
# the top's window for a scan input is 10% of the period
export ECO_INPUT_HOLD_PORTS = scan_in*
export ECO_INPUT_HOLD_LIMIT = 163

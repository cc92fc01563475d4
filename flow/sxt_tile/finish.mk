# typical corner, read only for the tile's timing views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

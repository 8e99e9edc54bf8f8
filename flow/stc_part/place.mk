# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk {0 1}
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/tie_padding.tcl

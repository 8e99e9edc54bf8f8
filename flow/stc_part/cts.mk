# Clock tree
# Timing repair after the tree runs in the post-tree hook, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/tie_padding.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

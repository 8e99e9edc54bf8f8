# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/tie_padding.tcl

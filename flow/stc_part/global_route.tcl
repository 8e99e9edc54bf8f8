# Before global routing
source $::env(PROJECT_DIR)/flow/common/tie_padding.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/stc_part/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/stc_part/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/stc_part/pdn.tcl

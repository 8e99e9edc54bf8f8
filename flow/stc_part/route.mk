# Global routing
# Antennas are repaired in our own hook with a margin on the ratio, in place of the flow's pass
# without one.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/stc_part/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

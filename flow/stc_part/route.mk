# Global routing
# Antennas are repaired in our own hook with a margin on the ratio, in place of the flow's pass
# without one.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/stc_part/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# Nets that detailed routing left over a limit are repaired on their extracted wires, with a
# tenth of each limit in hand, and routed again (flow/common/route_repair.tcl). A hold buffer of
# the smallest drive once reached a load 135 um away at 0.79 ns of slew.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/route_repair.tcl
export ROUTE_REPAIR_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ROUTE_REPAIR_MARGIN = 10

# Power recovery on the extracted wires, in the first round of route repair. Hold is repaired
# there only below 0.05 ns. A repair to the tree's 0.1 ns, started by a worst hold slack of
# 0.098 ns, added 236 hold buffers, and two of them left an obj_data output 0.12 ns short of
# its budget at sign-off.
export POWER_RECOVERY_ROUTE_MARGIN = 0.3
export POWER_RECOVERY_ROUTE_HOLD_MARGIN = 0.05

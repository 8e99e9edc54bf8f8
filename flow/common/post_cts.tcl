# Port budgets follow the built tree, then timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
set ::power_recovery_margin $::env(POWER_RECOVERY_CTS_MARGIN)
set ::power_recovery_hold_margin $::env(POWER_RECOVERY_HOLD_MARGIN)
source $::env(PROJECT_DIR)/flow/common/power_recovery.tcl
detailed_placement
check_placement -verbose

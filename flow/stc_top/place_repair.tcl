source $::env(PROJECT_DIR)/flow/common/spares_fixed.tcl

# Repair on the placement
# Long paths of the top cross the south band and the macro field, and legalisation moves
# cells after the placer's own sizing. Setup, then slew and load, are repaired on the
# placement estimate, before the clock tree, and the cells are legalised again.
estimate_parasitics -placement
repair_timing_helper -setup
repair_design_helper
detailed_placement
check_placement -verbose

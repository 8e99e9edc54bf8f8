# Port budgets follow the built tree, then timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

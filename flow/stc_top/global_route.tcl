# Antennas, then slew and load once more
# Antenna repair puts buffers on long nets, and the hold repair of this stage adds small ones,
# after the stage's own repair of slew and load. Both then drive the rest of a long net, so
# the nets are repaired again on their global routes and routed again.
source $::env(PROJECT_DIR)/flow/common/antennas.tcl
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
check_placement -verbose

# Constraints of one mode, written out from a routed block
# The port budgets count from the register nearest the mean clock arrival, which the sourced
# procedures find on the tree with the hand-off parasitics, which are sign-off's. Writing the constraints back out names that register
# as the reference pin, so the file reads without the procedures or the project's tree.
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_FILE)

# Timing model of a block at one corner
# A placed block is timed on estimated wires with ideal clocks. A routed one (VIEW_RULES names
# the corner's extraction rules) is extracted first and timed through its tree, so that the
# reference pins of the port budgets are chosen on the real clock arrivals.
read_liberty $::env(VIEW_LIBERTY)
read_db $::env(VIEW_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

if {[info exists ::env(VIEW_RULES)]} {
  extract_parasitics -for_timing -ext_model_file $::env(VIEW_RULES)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_FILE)

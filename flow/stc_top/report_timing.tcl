# Timing of a saved top layout in one mode at one corner
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
foreach liberty $::env(TIMING_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_wns -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

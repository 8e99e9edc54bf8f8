# Setup of a saved top layout in one mode at one corner, with every failing endpoint
if {![file readable $::env(CENSUS_DB)]} {
  puts stderr "census timing: cannot read the database $::env(CENSUS_DB)"
  exit 1
}
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
foreach liberty $::env(CENSUS_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CENSUS_DB)
read_sdc $::env(CENSUS_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Parasitics of the routed stage, else the placement estimate
set out $::env(CENSUS_OUT)
file mkdir $out
set summary [open $out/timing.txt w]
if {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""} {
  read_spef $::env(CENSUS_SPEF)
  puts $summary "parasitics $::env(CENSUS_SPEF)"
} else {
  estimate_parasitics -placement
  puts $summary "parasitics placement estimate"
}
close $summary

report_worst_slack -max -digits 3 >> $out/timing.txt
report_tns -digits 3 >> $out/timing.txt
report_worst_slack -min -digits 3 >> $out/timing.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format summary -digits 3 > $out/failing_setup.rpt
puts "census timing: [file tail $::env(CENSUS_DB)] written to $out"

# Congestion estimate of a placed top: a global route on a copy in memory
read_db $::env(CONGESTION_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met5 -clock met3-met5
source $::env(PROJECT_DIR)/flow/stc_top/pre_global_route.tcl
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose

# Timing model of the placed block at one corner
read_liberty $::env(VIEW_LIBERTY)
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_FILE)

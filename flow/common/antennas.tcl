# Antennas after global routing
# The margin covers the wire that detailed routing adds beyond the guides, so that the routed
# nets need no second repair.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

set core_period 40.0
source constraints/stc_part/clocks.sdc

# Shift: scan_en selects the scan input of every flop and test_mode holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/stc_part/drivers.sdc
source constraints/stc_part/ports.sdc

set core_period 12.5
source constraints/stc_part/clocks.sdc

# Test inputs are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/stc_part/drivers.sdc
source constraints/stc_part/ports.sdc

set core_period 12.5
set ahb_period 20.0
source constraints/stc_top/clocks.sdc

# Test inputs are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/stc_top/drivers.sdc
source constraints/stc_top/ports.sdc
source constraints/stc_top/crossings.sdc

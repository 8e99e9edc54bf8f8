set core_period 40.0
set ahb_period 40.0
source constraints/stc_top/clocks.sdc

# Shift: scan_en selects the scan input of every flop, and test_mode holds every clock gate
# open and bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/stc_top/drivers.sdc
source constraints/stc_top/ports.sdc
source constraints/stc_top/crossings.sdc

# Layout runs at the functional clocks with scan_en left free, so that the scan enable gets a
# buffer tree and the shift paths get hold repair. The mode files hold it and test_mode.
set core_period 12.5
set ahb_period 20.0
source constraints/stc_top/clocks.sdc
source constraints/stc_top/drivers.sdc
source constraints/stc_top/ports.sdc
source constraints/stc_top/crossings.sdc

# Scan enable into the AHB slave
# Here scan_en is free, and it also reaches the hclk registers. The tester holds it steady
# while either clock runs, so these paths are bounded by one core period and have no capture
# check.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]

# test_mode as a static input
# Both mode files hold test_mode constant, so no path from it is timed at sign-off. Timed here
# with an input delay, it drew timing repair, which fed copy 0's pin 1,300 um round through an
# inverter pair beside copy 1. Its tree is built for slew and load alone.
set_false_path -from [get_ports test_mode]

# scan_en at the tester's period
# Both mode files also hold scan_en constant, and the tester changes it only between shift and
# capture, at its 40 ns period. Timed here at 12.5 ns over 4,691 loads, it drew timing repair,
# which strung copy 0's pin 2,100 um round through inverters across the die. Its paths into
# core_clk registers get three functional cycles here, within the tester's period.
set_multicycle_path -setup 3 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold 2 -from [get_ports scan_en] -to [get_clocks core_clk]

# Layout runs at the functional clocks with scan_en and test_mode left free, so that the
# scan enable gets a buffer tree and the shift paths get hold repair. The mode files hold both.
set core_period 12.5
set ahb_period 20.0
source constraints/stc_top/clocks.sdc
source constraints/stc_top/drivers.sdc
source constraints/stc_top/ports.sdc
source constraints/stc_top/crossings.sdc

# Test inputs into the AHB slave
# Here scan_en and test_mode are free, and they also reach the hclk registers (scan enable,
# reset bypass). The tester holds them steady while either clock runs, so these paths are
# bounded by one core period and have no capture check.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]

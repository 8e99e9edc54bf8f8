# Timing views keep the shift paths for the chip's scan mode, and leave the drivers to the chip.
set core_period 12.5
set ahb_period 20.0
source constraints/stc_top/clocks.sdc

# The chip derates the block's arcs as it does its own cells, so the views are written without
# the on-chip variation, which would otherwise count twice. The SRAMs keep their 10%, because
# it stands in for the slow and fast views that they lack.
unset_timing_derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Slew
set_max_transition 0.75 [current_design]

source constraints/stc_top/ports.sdc
source constraints/stc_top/crossings.sdc

# Test inputs into the AHB slave
# With scan_en and test_mode free they also reach the hclk registers, as core_rst_n does round
# the slave's synchroniser in test mode. The tester holds them steady while either clock runs,
# so these paths are bounded by one core period and have no capture check.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports {scan_en test_mode core_rst_n}] -to [get_clocks hclk]
set_false_path -hold -from [get_ports {scan_en test_mode core_rst_n}] -to [get_clocks hclk]

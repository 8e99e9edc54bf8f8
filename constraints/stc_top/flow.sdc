# Layout runs at the functional clocks with scan_en and test_mode left free, so that the scan
# enable gets a buffer tree and the shift paths get hold repair. The mode files hold both.
set core_period 12.5
set ahb_period 20.0
source constraints/stc_top/clocks.sdc
source constraints/stc_top/drivers.sdc
source constraints/stc_top/ports.sdc
source constraints/stc_top/crossings.sdc

# Test inputs into the AHB slave
# Here scan_en and test_mode are free, and they also reach the hclk registers (scan enable,
# reset bypass), as core_rst_n does round the slave's synchroniser in test mode. The tester
# holds them steady while either clock runs, so these paths are bounded by one core period and
# have no capture check.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports {scan_en test_mode core_rst_n}] -to [get_clocks hclk]
set_false_path -hold -from [get_ports {scan_en test_mode core_rst_n}] -to [get_clocks hclk]

# core_rst_n into the partitions in test mode
# In test mode the port reaches the partitions' synchronous resets round the synchronisers,
# within the 10 ns of crossings.sdc. The timing views credit that unclocked path with the
# partition's own clock insertion, 1.6 ns at ss, which flat timing does not, and a layout with
# 0.59 ns to spare here missed by 1.10 ns flat. The layout holds it to 8 ns.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports core_rst_n] -to [get_pins {g_part[*].u_part/core_rst_n}]

# scan_en at the tester's period
# Both mode files hold scan_en constant, and the tester changes it only between shift and
# capture, at its 40 ns period. Timed here at 12.5 ns over 4,691 loads, it drew timing repair,
# which strung copy 0's pin 2,100 um round through inverters across the die. Its paths into
# core_clk registers get three functional cycles here, within the tester's period.
set_multicycle_path -setup 3 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold 2 -from [get_ports scan_en] -to [get_clocks core_clk]

# Partition outputs at their budgets
# The partitions' timing views give their outputs as they are, about 1.1 ns after the mean
# clock arrival at the partition's registers, while the plan lets an output come 2.6 ns after
# it (obj_data: 12.5 - 9.5 - 0.4 ns). Timed on the views, the top spends that difference, and
# one layout left obj_data[4] of copy 2 with 0.03 ns of its budget. A view's obj_data arc is
# about 3.1 ns from the clock pin (1.6 ns of insertion inside), and 4.2 ns is the budget, so
# the layout times the partitions' data arcs 1.4 times late and repairs the top against the
# budgets. Sign-off and flat timing use the mode files, which hold no such derate.
set_timing_derate -late -cell_delay -data 1.4 [get_cells -filter "ref_name == stc_part" *]

# Core reset
# core_rst_n is asserted without a clock. In the core_clk domain it clears u_reset_sync, which
# releases the domain's reset, and in test mode it drives the domain's resets directly. In the
# hclk domain it is data to the two-flop synchroniser u_ahb_slave.u_core_sync. These paths are
# bounded, not timed against a clock, and have no hold check. Test mode's path round that
# synchroniser is constrained in the files that leave test_mode free.
set core_reset_sample [get_cells {u_ahb_slave?u_core_sync?first_stage*}]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports core_rst_n] -to $core_reset_sample
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sample

# AHB to core
# The request and hresetn cross through two-flop synchronisers, and the address, write flag
# and write data are held stable while the request is up. These paths are bounded by one
# core period and have no capture check. A ? in the names stands for the hierarchy
# separator of the flat netlist.
set ahb_to_core [get_cells {u_ahb_core?u_req_sync?first_stage* u_ahb_core?u_hresetn_sync?first_stage* u_ahb_core?acc_addr* u_ahb_core?acc_write* u_ahb_core?acc_wdata*}]
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks hclk] -to $ahb_to_core
set_false_path -hold -from [get_clocks hclk] -to $ahb_to_core

# Core to AHB
# The acknowledge crosses through a two-flop synchroniser, and the read data and error
# flag are held stable while it is up. The error flag reaches the slave's state register.
set core_to_ahb [get_cells {u_ahb_slave?u_ack_sync?first_stage* u_ahb_slave?hrdata* u_ahb_slave?state*}]
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks core_clk] -to $core_to_ahb
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ahb

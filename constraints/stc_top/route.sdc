# Beat, tap select and density at the partitions
# The partitions time these with 6.5 ns of budget against registers that capture them several
# nanoseconds later, so nothing made repair buffer them for speed, and tap_sel, one register's
# bit across the whole south band, reached copy 3 in 6.28 ns of its budget in one layout. The
# plan has them reach every copy within 3.8 ns of their register's clock. Route repair holds
# them to 4.5 ns. Set from placement on, the bound moved the placement, and that layout's route
# repair did not settle.
set ::route_bounded_pins [get_pins {g_part[*].u_part/beat g_part[*].u_part/tap_sel g_part[*].u_part/density[*]}]
set_max_delay -ignore_clock_latency 4.5 -from [get_clocks core_clk] -to $::route_bounded_pins
